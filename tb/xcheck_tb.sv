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
    .ring_in_data   (8'd0),
    .ring_in_first  (1'b0),
    .ring_in_valid  (1'b0),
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
    #(400);

    // Each reset alone, released again
    rst_smp_n = 0;
    #(110);
    rst_smp_n = 1;
    #(100);
    rst_fab_n = 0;
    #(110);
    rst_fab_n = 1;
    #(100);
    rst_ring_n = 0;
    #(110);
    rst_ring_n = 1;
    #(300);

    if (unknown == 0) begin
      $display("XCHECK PASS: control outputs known in %0d samples", samples);
      $finish;
    end
    $display("XCHECK FAIL: control outputs unknown in %0d of %0d samples", unknown, samples);
    $fatal(1);
  end

endmodule
