// Four-state check: control outputs are known once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.833;
  localparam real RING_HALF_NS = 2.5;

  logic        clk_smp = 0;
  logic        clk_fab = 0;
  logic        clk_ring = 0;
  logic        rst_smp_n = 0;
  logic        rst_fab_n = 0;
  logic        rst_ring_n = 0;
  logic        trc_tready = 0;
  logic        ring_out_ready = 0;
  logic [7:0]  ring_in_data = 0;
  logic        ring_in_first = 0;
  logic        ring_in_valid = 0;
  logic [63:0] trc_tdata;
  logic        trc_tvalid;
  logic        trc_tlast;
  logic        ring_in_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_first;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  tsa dut (
    .clk_smp        (clk_smp),
    .clk_fab        (clk_fab),
    .clk_ring       (clk_ring),
    .rst_smp_n      (rst_smp_n),
    .rst_fab_n      (rst_fab_n),
    .rst_ring_n     (rst_ring_n),
    .smp_data       (12'd0),
    .smp_marker     (1'b0),
    .trc_tdata      (trc_tdata),
    .trc_tvalid     (trc_tvalid),
    .trc_tlast      (trc_tlast),
    .trc_tready     (trc_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clk_fab rises with every second clk_smp edge
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk_smp = 1;
      clk_fab = !clk_fab;
      #(PERIOD_NS / 2);
      clk_smp = 0;
    end
  end

  initial begin
    #(1.371);
    forever begin
      clk_ring = 1;
      #(RING_HALF_NS);
      clk_ring = 0;
      #(RING_HALF_NS);
    end
  end

  // Idle inputs, with both ready inputs toggling
  always @(posedge clk_fab) begin
    #(PERIOD_NS / 4);
    trc_tready = $urandom_range(1);
  end

  always @(posedge clk_ring) begin
    #(RING_HALF_NS / 2);
    ring_out_ready = $urandom_range(1);
  end

  bit checking = 0;
  int unknown = 0;
  int samples = 0;

  always @(negedge clk_smp) begin
    if (checking) begin
      samples++;
      if ($isunknown({trc_tvalid, trc_tlast, ring_in_ready, ring_out_valid, ring_out_first, scan_out})) begin
        unknown++;
        if (unknown <= 10)
          $display("%0.1f ns: trc_tvalid %b trc_tlast %b ring_in_ready %b ring_out_valid %b ring_out_first %b scan_out %b",
                   $realtime, trc_tvalid, trc_tlast, ring_in_ready, ring_out_valid, ring_out_first, scan_out);
      end
    end
  end

  // STATUS read over the ring after a reset. Bit 11 is a flip-flop whose
  // reset comes through logic, so we read it rather than trust the outputs.
  logic [7:0] response [$];
  int         unknown_status = 0;
  int         status_reads = 0;

  always @(negedge clk_ring)
    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1)
      response.push_back(ring_out_data);

  task automatic send_flit(logic first, logic [7:0] data);
    @(posedge clk_ring);
    #(RING_HALF_NS / 2);
    ring_in_data = data;
    ring_in_first = first;
    ring_in_valid = 1;
    do
      @(negedge clk_ring);
    while (ring_in_ready !== 1'b1);
    @(posedge clk_ring);
    #(RING_HALF_NS / 2);
    ring_in_valid = 0;
  endtask

  task automatic read_status(string what);
    logic [31:0] value;
    response.delete();
    send_flit(1, 8'h00);
    send_flit(0, 8'h02);
    send_flit(0, 8'h0a);
    for (int i = 0; i < 400 && response.size() < 8; i++)
      @(posedge clk_ring);
    value = response.size() == 8 ? {response[7], response[6], response[5], response[4]} : 'x;
    status_reads++;
    $display("%0.1f ns: STATUS %h %s", $realtime, value, what);
    if ($isunknown(value[11]) || value[11] !== 1'b0)
      unknown_status++;
  endtask

  initial begin
    // All three resets from time zero; each has acted after three edges of
    // its own clock, the slowest being clk_ring.
    #(40);
    checking = 1;
    #(80);
    rst_ring_n = 1;
    #(10);
    rst_fab_n = 1;
    #(10);
    rst_smp_n = 1;
    #(100);
    read_status("after all resets");
    #(200);

    // Each reset alone, released again
    rst_smp_n = 0;
    #(110);
    rst_smp_n = 1;
    #(100);
    read_status("after rst_smp_n");
    rst_fab_n = 0;
    #(110);
    rst_fab_n = 1;
    #(100);
    rst_ring_n = 0;
    #(110);
    rst_ring_n = 1;
    #(100);
    read_status("after rst_ring_n");
    #(200);

    if (unknown == 0 && unknown_status == 0) begin
      $display("XCHECK PASS: control outputs known in %0d samples, STATUS bit 11 clear in %0d reads", samples,
               status_reads);
      $finish;
    end
    $display("XCHECK FAIL: control outputs unknown in %0d of %0d samples, %0d of %0d STATUS reads with bit 11 %s",
             unknown, samples, unknown_status, status_reads, "unknown or set");
    $fatal(1);
  end

endmodule
