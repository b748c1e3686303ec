// POST_TRIGGER writes each followed back to back by a COMMAND trigger
`timescale 1ns/1ps

module history_setting_tb;

  localparam logic [7:0] CONTROL      = 8'd1;
  localparam logic [7:0] POST_TRIGGER = 8'd8;
  localparam logic [7:0] COMMAND      = 8'd9;
  localparam logic [7:0] STATUS       = 8'd10;

  logic        clk_smp = 0;
  logic        clk_fab = 0;
  logic        clk_ring = 0;
  logic        rst_smp_n = 0;
  logic        rst_fab_n = 0;
  logic        rst_ring_n = 0;
  logic [63:0] trc_tdata;
  logic        trc_tvalid;
  logic        trc_tlast;
  logic [7:0]  ring_in_data;
  logic        ring_in_first;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_first;
  logic        ring_out_valid;
  logic        ring_out_ready;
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
    .trc_tready     (1'b1),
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

  tsa_ring_master u_ring (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .in_data    (ring_in_data),
    .in_first   (ring_in_first),
    .in_valid   (ring_in_valid),
    .in_ready   (ring_in_ready),
    .out_data   (ring_out_data),
    .out_first  (ring_out_first),
    .out_valid  (ring_out_valid),
    .out_ready  (ring_out_ready)
  );

  // Clocks
  real period_ns = 0.833;
  localparam int RING_PERIOD_PS = 5020;
  real quarter_ns;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    quarter_ns = (period_ps / 4) / 1000.0;
    u_ring.quarter_ns = (RING_PERIOD_PS / 4) / 1000.0;
    $display("clk_smp period %0d ps, clk_ring period %0d ps", period_ps, RING_PERIOD_PS);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk_smp = 1;
      clk_fab = !clk_fab;
      #((period_ps / 2) / 1000.0);
      clk_smp = 0;
    end
  end

  // An odd offset keeps the first clk_ring edges off the others
  initial begin
    #(1.371);
    forever begin
      clk_ring = 1;
      #((RING_PERIOD_PS / 2) / 1000.0);
      clk_ring = 0;
      #((RING_PERIOD_PS - RING_PERIOD_PS / 2) / 1000.0);
    end
  end

  // Reporting
  int errors = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("%0.1f ns ERROR: %s", $realtime, text);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_smp);
    #(quarter_ns);
  endtask

  // A node that takes the next command before the one ahead of it is
  // carried out answers a read for the write before it, and the negative
  // run uses such a node. We keep 12 clk_ring cycles before every read.
  task automatic read_status(output logic [31:0] value);
    u_ring.idle(12);
    u_ring.reg_read(STATUS, value);
  endtask

  // The dump of a probe has to end before the next arm is taken
  task automatic wait_idle(string what);
    logic [31:0] value;
    value = '1;
    for (int i = 0; i < 100 && value[4:2] != 3'b000; i++) begin
      wait_cycles(256);
      read_status(value);
    end
    check(value[4:2] == 3'b000, $sformatf("STATUS %h: history not idle %s", value, what));
  endtask

  // Probes
  localparam int PROBES = 12;

  initial begin
    logic [31:0] value;
    logic [6:0]  setting;
    bit          stopped;

    repeat (22)
      @(posedge clk_ring);
    u_ring.drive_point();
    rst_ring_n = 1;
    @(posedge clk_fab);
    #(quarter_ns);
    rst_fab_n = 1;
    wait_cycles(12);
    rst_smp_n = 1;
    u_ring.idle(10);
    u_ring.monitor_on = 1;

    // Bank 0 holds zeros, so the channelizer runs on known values
    for (int c = 0; c < 8; c++)
      u_ring.coef_write(6'(c), '0);
    u_ring.reg_write(CONTROL, 32'h1);
    wait_cycles(8 * 30);

    // The setting changes with every probe, between 1 and 6 frames, and the
    // idle clk_ring cycles before it move the write through the frame.
    // While the channelizer runs, the history's copy takes a new setting
    // about 30 cycles after the write. Stopped, the result frame stands a
    // few frames behind the change, and the copy keeps the old setting until
    // the seventh frame start after the write, so every other probe is made
    // while stopped.
    for (int p = 0; p < PROBES; p++) begin
      stopped = p % 2 == 1;
      u_ring.reg_write(COMMAND, 32'h2);
      read_status(value);
      check(value[4:2] == 3'b001, $sformatf("STATUS %h: history not armed in probe %0d", value, p));
      if (stopped) begin
        u_ring.reg_write(CONTROL, 32'h0);
        wait_cycles(8 * 6);
      end

      u_ring.idle(p % 5);
      setting = 7'(1 + p % 6);
      u_ring.reg_write(POST_TRIGGER, 32'(setting));
      u_ring.reg_write(COMMAND, 32'h1);
      read_status(value);
      check(value[4:3] != 2'b00, $sformatf("STATUS %h: history not triggered in probe %0d", value, p));

      if (stopped)
        u_ring.reg_write(CONTROL, 32'h1);
      wait_idle($sformatf("after probe %0d", p));
    end

    u_ring.idle(12);
    u_ring.reg_read(POST_TRIGGER, value);
    check(value == 32'(setting), $sformatf("POST_TRIGGER reads %h, last written %h", value, setting));
    u_ring.expect_quiet(20, "end of run");
    $display("history setting stimulus: %0d probes, errors: bench %0d, ring %0d", PROBES, errors, u_ring.errors);
    if (errors == 0 && u_ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog, in clk_smp cycles
  initial begin
    repeat (200000)
      @(posedge clk_smp);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
