// Top-level testbench of tsa
`timescale 1ns/1ps

// Counts of status_order_check, where it is bound into the design
package status_order;
  bit bound = 0;
  int meetings = 0;
  int sets = 0;
  int clears = 0;
  int failures = 0;
endpackage

module tsa_tb;

  localparam int MAX_SAMPLES = 8 * 16384;

  localparam logic [7:0] ID             = 8'd0;
  localparam logic [7:0] CONTROL        = 8'd1;
  localparam logic [7:0] THRESHOLD      = 8'd2;
  localparam logic [7:0] HANDOFF_RATIO  = 8'd3;
  localparam logic [7:0] SETTLE_TARGET  = 8'd4;
  localparam logic [7:0] SETTLE_WINDOW  = 8'd5;
  localparam logic [7:0] SETTLE_DWELL   = 8'd6;
  localparam logic [7:0] SETTLE_TIMEOUT = 8'd7;
  localparam logic [7:0] POST_TRIGGER   = 8'd8;
  localparam logic [7:0] COMMAND        = 8'd9;
  localparam logic [7:0] STATUS         = 8'd10;
  localparam logic [7:0] DROP_COUNT     = 8'd11;
  localparam logic [7:0] SETTLE_TIME    = 8'd12;

  // ID of the release under test, from the design configuration
  localparam logic [31:0] EXPECTED_ID = `TSA_ID;

  localparam logic [31:0] RESET_VALUE [13] = '{EXPECTED_ID, 32'h0, 32'h400, 32'h40, 32'h0, 32'h40, 32'h8,
                                              32'h400, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] WRITE_MASK [13] = '{32'h0, 32'h1f, 32'hfffff, 32'hff, 32'h3ffff, 32'hffff, 32'hff,
                                             32'hffff, 32'h7f, 32'h0, 32'h0, 32'h0, 32'h0};

  // DUT ports
  logic        clk_smp = 0;
  logic        clk_fab = 0;
  logic        clk_ring = 0;
  logic        rst_smp_n = 0;
  logic        rst_fab_n = 0;
  logic        rst_ring_n = 0;
  logic [11:0] smp_data = '0;
  logic        smp_marker = 0;
  logic [63:0] trc_tdata;
  logic        trc_tvalid;
  logic        trc_tlast;
  logic        trc_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_first;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_first;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // clk_smp rising edges so far
  longint      cycle = 0;

  tsa dut (
    .clk_smp        (clk_smp),
    .clk_fab        (clk_fab),
    .clk_ring       (clk_ring),
    .rst_smp_n      (rst_smp_n),
    .rst_fab_n      (rst_fab_n),
    .rst_ring_n     (rst_ring_n),
    .smp_data       (smp_data),
    .smp_marker     (smp_marker),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  tsa_trace_monitor u_trace (
    .clk_smp   (clk_smp),
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_n),
    .cycle     (cycle),
    .tdata     (trc_tdata),
    .tvalid    (trc_tvalid),
    .tlast     (trc_tlast),
    .tready    (trc_tready)
  );

  // Clocks
  real    period_ns = 0.833;
  real    smp_high_ns;
  real    smp_low_ns;
  real    quarter_ns;
  longint first_edge_ps;
  longint edge_period_ps;
  int     ring_period_ps = 0;
  real    ring_period_ns;

  localparam int RING_PERIOD_PS = 5000;

  // The ring node hands a command to the sample domain on the second
  // clk_ring edge after it takes the last flit. The command acts a fixed
  // number of clk_smp cycles after the first clk_smp edge that follows that
  // clk_ring edge, unless the two edges lie so close that the synchronizer
  // may take either one. We keep 12 ps from every clk_smp edge for that.
  localparam int HANDOVER_EDGES = 2;
  localparam longint EDGE_MARGIN_PS = 12;

  // clk_ring must stay asynchronous to clk_smp at any period. We move it off
  // 5 ns by at most 0.5% to a period that shares no factor with clk_smp's, so
  // its edges pass through every clk_smp phase, and that reaches every
  // position of a frame within 48 of its edges from any start.
  function automatic bit reaches_every_position(int ring_ps, int smp_ps);
    for (longint start = 0; start < 8 * smp_ps; start += 97) begin
      logic [7:0] seen = '0;
      for (int k = 0; k < 48 && seen != 8'hff; k++) begin
        longint at = start + longint'(k) * ring_ps;
        longint edge_index = at / smp_ps + 1;
        longint after = edge_index * smp_ps - at;
        if (after >= EDGE_MARGIN_PS && smp_ps - after >= EDGE_MARGIN_PS)
          seen[int'(edge_index % 8)] = 1;
      end
      if (seen != 8'hff)
        return 0;
    end
    return 1;
  endfunction

  function automatic int common_factor(int a, int b);
    while (b != 0) begin
      int rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  function automatic int ring_period_for(int smp_ps);
    for (int step = 0; step <= RING_PERIOD_PS / 200; step++)
      for (int sign = 1; sign >= -1; sign -= 2) begin
        int ring_ps = RING_PERIOD_PS + sign * step;
        if (common_factor(ring_ps, smp_ps) == 1 && reaches_every_position(ring_ps, smp_ps))
          return ring_ps;
      end
    return 0;
  endfunction

  // clk_fab toggles on every clk_smp rising edge, so it rises on the odd ones
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    smp_high_ns = (period_ps / 2) / 1000.0;
    smp_low_ns = (period_ps - period_ps / 2) / 1000.0;
    quarter_ns = (period_ps / 4) / 1000.0;
    first_edge_ps = period_ps - period_ps / 2;
    edge_period_ps = period_ps;
    u_trace.quarter_ns = quarter_ns;
    u_trace.period_ns = period_ps / 1000.0;
    ring_period_ps = ring_period_for(period_ps);
    if (ring_period_ps == 0) begin
      $display("ERROR: no clk_ring period within 0.5%% of %0d ps for clk_smp at %0d ps", RING_PERIOD_PS, period_ps);
      $display("BENCH FAIL");
      $finish;
    end
    ring_period_ns = ring_period_ps / 1000.0;
    u_ring.quarter_ns = (ring_period_ps / 4) / 1000.0;
    $display("clk_smp period %0d ps, clk_ring period %0d ps", period_ps, ring_period_ps);
    forever begin
      #(smp_low_ns);
      clk_smp = 1;
      clk_fab = !clk_fab;
      cycle++;
      u_trace.edge_time[int'(cycle % 4096)] = $realtime;
      track_smp_reset();
      #(smp_high_ns);
      clk_smp = 0;
    end
  end

  // An odd offset keeps the first clk_ring edges off the others
  initial begin
    wait (ring_period_ps > 0);
    #(1.371);
    forever begin
      clk_ring = 1;
      #((ring_period_ps / 2) / 1000.0);
      clk_ring = 0;
      #((ring_period_ps - ring_period_ps / 2) / 1000.0);
    end
  end

  // Frame numbering after each release of rst_smp_n
  bit     smp_reset_low = 1;
  longint release_edge = -1;
  longint frame0 = -1;

  function automatic void track_smp_reset();
    if (rst_smp_n !== 1'b1) begin
      smp_reset_low = 1;
    end else if (smp_reset_low) begin
      smp_reset_low = 0;
      release_edge = cycle;
      frame0 = cycle + 6 + ((cycle + 6) % 2 == 0);
      u_trace.new_epoch(frame0);
    end
  endfunction

  // Sample player
  logic [12:0] stimulus [MAX_SAMPLES];
  longint      stimulus_start = -1;
  int          stimulus_frames = 0;
  longint      marker_at = -1;
  longint      next_marker_at = -1;
  bit          marked_cycle [longint];

  // Tones at the centres of channels 2 and 5, for runs that need a tracked
  // channel outside a case. Through the boxcar bank of the rounding case
  // both clear the reset THRESHOLD. Channel 5 rises over 32 frames from
  // rise_at on to nearly twice the level of channel 2, slowly enough to keep
  // channel 2 in its hold window, and HANDOFF_RATIO 4 keeps channel 2 held.
  bit     tones_on = 0;
  longint rise_at = -1;

  function automatic logic [11:0] tone_sample(longint n);
    real pi = 3.14159265358979;
    real level = 0.0;
    if (rise_at >= 0 && n > rise_at)
      level = n - rise_at < 256 ? (n - rise_at) / 256.0 : 1.0;
    return 12'(int'(700.0 * $cos(2.0 * pi * (n % 8) / 8.0)
                    + 1300.0 * level * $cos(2.0 * pi * 5.0 * (n % 16) / 16.0 + 0.3)));
  endfunction

  // Tones at the same two centres with levels that the bench moves in
  // ramps of 32 frames
  bit     pair_on = 0;
  real    pair_from [2] = '{0.0, 0.0};
  real    pair_to [2] = '{0.0, 0.0};
  longint pair_ramp_at = 0;

  function automatic real pair_level(int tone, longint n);
    real share = n - pair_ramp_at < 256 ? (n - pair_ramp_at) / 256.0 : 1.0;
    return pair_from[tone] + (pair_to[tone] - pair_from[tone]) * share;
  endfunction

  function automatic logic [11:0] pair_sample(longint n);
    real pi = 3.14159265358979;
    return 12'(int'(pair_level(0, n) * $cos(2.0 * pi * (n % 8) / 8.0)
                    + pair_level(1, n) * $cos(2.0 * pi * 5.0 * (n % 16) / 16.0 + 0.3)));
  endfunction

  // The levels are read before the pattern is assigned, since the
  // simulator clears the array before it evaluates the pattern's elements.
  task automatic ramp_pair(real level2, real level5);
    real now2 = pair_level(0, cycle);
    real now5 = pair_level(1, cycle);
    pair_from = '{now2, now5};
    pair_to = '{level2, level5};
    pair_ramp_at = cycle;
    wait_frames(40);
  endtask

  // Up to three tones at any frequency, given in channels (channel k is
  // centred on k), each with a phase of its own, so a change of frequency
  // keeps the phase continuous
  bit  mix_on = 0;
  real mix_channel [3] = '{0.0, 0.0, 0.0};
  real mix_level [3] = '{0.0, 0.0, 0.0};
  real mix_phase [3] = '{0.0, 0.3, 0.6};

  function automatic logic [11:0] mix_sample();
    real pi = 3.14159265358979;
    real value = 0.0;
    for (int i = 0; i < 3; i++) begin
      value += mix_level[i] * $cos(2.0 * pi * mix_phase[i]);
      mix_phase[i] += mix_channel[i] / 16.0;
      mix_phase[i] -= $floor(mix_phase[i]);
    end
    return 12'(int'(value));
  endfunction

  always @(posedge clk_smp) begin
    #(quarter_ns);
    drive_sample();
  end

  function automatic void drive_sample();
    longint capture = cycle + 1;
    longint offset;
    logic [12:0] word = '0;
    if (frame0 >= 0 && stimulus_start >= 0) begin
      offset = capture - (frame0 + 8 * stimulus_start);
      if (offset >= 0 && offset < 8 * stimulus_frames)
        word = stimulus[int'(offset)];
    end
    if (tones_on)
      word[11:0] = tone_sample(capture);
    if (pair_on)
      word[11:0] = pair_sample(capture);
    if (mix_on)
      word[11:0] = mix_sample();
    if (capture == marker_at || capture == next_marker_at || marked_cycle.exists(capture))
      word[12] = 1;
    smp_data = word[11:0];
    smp_marker = word[12];
    if (word[12] && frame0 >= 0 && capture >= frame0)
      u_trace.note_marker((capture - frame0) >>> 3, int'((capture - frame0) % 8));
  endfunction

  // Reporting
  string test_name = "workload";
  string cases_root = "tests/cases";
  int    errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns ERROR: %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // Timing helpers
  task automatic smp_point();
    @(posedge clk_smp);
    #(quarter_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_smp);
    #(quarter_ns);
  endtask

  // Reset pulses, in clk_ring cycles where ring traffic runs during them
  localparam int RESET_CYCLES = 132;
  localparam int RESET_RING_CYCLES = 22;

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(posedge clk_ring);
  endtask

  task automatic wait_frames(int count);
    wait_cycles(8 * count);
  endtask

  task automatic wait_frame(longint frame);
    while (frame0 < 0 || cycle < frame0 + 8 * frame)
      @(posedge clk_smp);
    #(quarter_ns);
  endtask

  function automatic longint current_frame();
    return (cycle - frame0) >>> 3;
  endfunction

  task automatic set_ready(int percent);
    @(posedge clk_fab);
    u_trace.ready_percent = percent;
  endtask

  // Random instants inside a cycle, away from its edges
  function automatic real fraction(real low, real high);
    return low + (high - low) * $urandom_range(1000) / 1000.0;
  endfunction

  task automatic smp_phase();
    @(posedge clk_smp);
    #(period_ns * fraction(0.15, 0.85));
  endtask

  task automatic fab_phase();
    @(posedge clk_fab);
    #(period_ns * fraction(0.2, 0.9));
  endtask

  task automatic ring_phase();
    @(posedge clk_ring);
    #(ring_period_ns * fraction(0.1, 0.45));
  endtask

  // Ring commands timed to a clk_smp edge. While ring_in_ready stays high, a
  // packet offered at a drive point has its last flit taken a known number
  // of clk_ring edges later.

  function automatic longint smp_edge_after(realtime at);
    longint at_ps = longint'(at * 1000.0);
    longint smp_edge = (at_ps - first_edge_ps) / edge_period_ps + 2;
    longint after_ps = first_edge_ps + (smp_edge - 1) * edge_period_ps - at_ps;
    if (after_ps < EDGE_MARGIN_PS || edge_period_ps - after_ps < EDGE_MARGIN_PS)
      return -1;
    return smp_edge;
  endfunction

  // Edge for a packet of a number of flits sent after idle clk_ring cycles
  // from the drive point we are at
  function automatic longint planned_edge(int flits, int idle);
    return smp_edge_after(u_ring.drive_time - u_ring.quarter_ns
                          + (idle + flits + HANDOVER_EDGES) * ring_period_ns);
  endfunction

  function automatic longint command_edge();
    return smp_edge_after(u_ring.in_last_time + HANDOVER_EDGES * ring_period_ns);
  endfunction

  // Frame of the command's clk_smp edge, whichever edge the synchronizer
  // takes
  function automatic longint command_frame();
    longint at_ps = longint'((u_ring.in_last_time + HANDOVER_EDGES * ring_period_ns) * 1000.0);
    return ((at_ps - first_edge_ps) / edge_period_ps + 2 - frame0) >>> 3;
  endfunction

  // The first drive point and idle count whose edge lies at or after
  // min_edge, at a given position in its frame (any with residue < 0)
  task automatic plan_send(int flits, int residue, longint min_edge, output int idle, output longint smp_edge);
    idle = -1;
    for (int tries = 0; tries < 500 && idle < 0; tries++) begin
      u_ring.drive_point();
      for (int k = 0; k < 24 && idle < 0; k++) begin
        smp_edge = planned_edge(flits, k);
        if (smp_edge >= min_edge && (residue < 0 || (smp_edge - frame0) % 8 == residue))
          idle = k;
      end
      if (idle < 0)
        u_ring.idle(7);
    end
    if (idle < 0)
      fail($sformatf("no clk_ring edge found for a command at position %0d of a frame", residue));
  endtask

  // Case data from the reference model
  int           case_frames = 0;
  int           case_hist = 0;
  int           taps = 8;
  logic [31:0]  case_regs [8];
  logic [255:0] case_coef [64];
  logic [27:0]  case_stitch [64];
  int           first_marker = -1;
  longint       control_cycle = -1;

  task automatic need_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      fail({"cannot read ", path});
    else
      $fclose(fd);
  endtask

  // TAPS alone, for runs without a case
  task automatic read_taps(string name);
    logic [31:0] info [3];
    string path = {cases_root, "/", name, "/info.hex"};
    int fd = $fopen(path, "r");
    if (fd == 0)
      return;
    $fclose(fd);
    $readmemh(path, info);
    taps = info[2];
    u_trace.taps = taps;
  endtask

  task automatic load_case(string name);
    string directory = {cases_root, "/", name};
    logic [31:0] info [3];
    need_file({directory, "/info.hex"});
    need_file({directory, "/regs.hex"});
    need_file({directory, "/coef.hex"});
    need_file({directory, "/stitch.hex"});
    need_file({directory, "/stimulus.hex"});
    need_file({directory, "/live.hex"});
    need_file({directory, "/hist.hex"});
    if (errors > 0) begin
      finish_run();
    end
    $readmemh({directory, "/info.hex"}, info);
    case_frames = info[0];
    case_hist = info[1];
    taps = info[2];
    if (case_frames <= 0 || 8 * case_frames > MAX_SAMPLES || !(case_hist inside {0, 1024})) begin
      fail($sformatf("case %s: %0d frames, %0d history records", name, case_frames, case_hist));
      finish_run();
    end
    $readmemh({directory, "/regs.hex"}, case_regs);
    $readmemh({directory, "/coef.hex"}, case_coef);
    $readmemh({directory, "/stitch.hex"}, case_stitch);
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, 8 * case_frames - 1);
    u_trace.load_expected(directory, case_frames, case_hist);
    u_trace.taps = taps;
    first_marker = -1;
    for (int i = 0; i < 8 * case_frames && first_marker < 0; i++)
      if (stimulus[i][12])
        first_marker = i / 8;
    $display("case %s: %0d frames, %0d history records, %0d taps, first marker in frame %0d", name, case_frames,
             case_hist, taps, first_marker);
  endtask

  // Bring-up
  task automatic power_up();
    rst_smp_n = 0;
    rst_fab_n = 0;
    rst_ring_n = 0;
    wait_ring_cycles(RESET_RING_CYCLES);
    u_ring.drive_point();
    rst_ring_n = 1;
    @(posedge clk_fab);
    #(quarter_ns);
    rst_fab_n = 1;
    wait_cycles(12);
    rst_smp_n = 1;
    u_ring.idle(10);
    u_ring.monitor_on = 1;
    u_trace.monitor_on = 1;
  endtask

  task automatic start_channelizer(logic [31:0] control);
    u_ring.reg_write(CONTROL, control);
    u_trace.open_live(cycle);
    control_cycle = cycle;
  endtask

  task automatic stop_channelizer(logic [31:0] control);
    u_ring.reg_write(CONTROL, control & ~32'h1);
    u_trace.close_live(cycle);
  endtask

  task automatic write_case_registers();
    for (int r = 2; r <= 8; r++)
      u_ring.reg_write(8'(r), case_regs[r - 1]);
  endtask

  task automatic configure_case();
    int bank = case_regs[0][3:1];
    for (int c = 0; c < 8; c++)
      u_ring.coef_write(6'(8 * bank + c), case_coef[8 * bank + c]);
    write_case_registers();
    for (int a = 0; a < 64; a++)
      u_ring.stitch_write(6'(a), 32'(case_stitch[a]));
    start_channelizer(case_regs[0]);
    if (case_regs[0][4])
      arm_history();
  endtask

  task automatic arm_history();
    wait_frames(2 * taps + 4);
    u_ring.reg_write(COMMAND, 32'h2);
    u_trace.hist_open = 1;
  endtask

  // The stimulus starts on a multiple of 128 frames. When the frozen history
  // reaches back before it, we leave room for those frames to be recorded.
  task automatic play_case(int frames, int compare_hist);
    longint earliest;
    int     lead = 0;
    if (case_hist > 0 && compare_hist > 0 && first_marker >= 0)
      lead = 127 - (first_marker + int'(case_regs[7][6:0]));
    if (lead < 0)
      lead = 0;
    earliest = current_frame() + 4 + lead;
    if (earliest < ((control_cycle - frame0) >>> 3) + 2 * taps + 8)
      earliest = ((control_cycle - frame0) >>> 3) + 2 * taps + 8;
    stimulus_start = ((earliest + 127) / 128) * 128;
    stimulus_frames = frames;
    u_trace.case_start = stimulus_start;
    u_trace.compare_frames = frames;
    u_trace.compare_hist = compare_hist;
    $display("stimulus of %0d frames from frame %0d", frames, stimulus_start);
  endtask

  // Wait for the last compared record and, where asked, the dump
  task automatic wait_case(int frames, bit dump);
    wait_frame(stimulus_start + frames + 16);
    if (dump) begin
      for (int i = 0; i < 1000 && u_trace.dumps == 0; i++)
        wait_frames(4);
      check(u_trace.dumps > 0, "no history dump");
    end
  endtask

  task automatic expect_compared(int frames, int hist_records);
    check(u_trace.compared_live == frames,
          $sformatf("%0d live records compared with the model, expected %0d", u_trace.compared_live, frames));
    check(u_trace.compared_hist == hist_records,
          $sformatf("%0d history records compared with the model, expected %0d", u_trace.compared_hist,
                    hist_records));
  endtask

  // Stop and read the tracker state back from STATUS
  task automatic check_status_after_stop(bit dumped);
    logic [31:0] value;
    logic [63:0] last;
    stop_channelizer(case_regs[0]);
    wait_frames(2 * taps + 8);
    last = u_trace.last_live;
    u_ring.reg_read(STATUS, value);
    check(value[0] == 0, $sformatf("STATUS %h: still running after stop", value));
    check(value[5] == dumped, $sformatf("STATUS %h: dump finished bit, expected %b", value, dumped));
    check(value[4:2] == 0, $sformatf("STATUS %h: history not idle", value));
    check(value[10:6] == {last[51:49], last[47], last[48]},
          $sformatf("STATUS %h disagrees with the last live record %h", value, last));
    check_restarted(value, "after the stop");
  endtask

  // STATUS bit 11 against the flag that the live records give, where they
  // tell it
  function automatic void check_restarted(logic [31:0] status, string what);
    if (u_trace.restarted_known && (u_trace.restarted || !u_trace.marker_unseen()))
      check(status[11] === u_trace.restarted,
            $sformatf("STATUS %h %s: bit 11 is %b, the live records give %b", status, what, status[11],
                      u_trace.restarted));
  endfunction

  // Bit 11 as a step must leave it, read once the records of its markers are
  // in. The records must agree where they tell the flag.
  task automatic expect_restarted(bit expected, string what);
    logic [31:0] value;
    u_ring.reg_read(STATUS, value);
    $display("STATUS %h %s", value, what);
    check(value[11] === expected, $sformatf("STATUS %h %s: bit 11 is %b, expected %b", value, what, value[11],
                                            expected));
    if (u_trace.restarted_known)
      check(u_trace.restarted == expected,
            $sformatf("the live records give bit 11 as %b %s, expected %b", u_trace.restarted, what, expected));
  endtask

  // COMMAND clear with no marker frame near it
  task automatic clear_restarted(string what);
    u_ring.reg_write(COMMAND, 32'h4);
    u_trace.clear_restarted();
    expect_restarted(0, what);
  endtask

  // A marker at a position of a frame, planned ahead of the sample player
  function automatic void mark_frame(longint frame, int position = 3);
    if (frame0 + 8 * frame + position <= cycle + 1)
      fail($sformatf("marker for frame %0d planned too late", frame));
    marked_cycle[frame0 + 8 * frame + position] = 1;
  endfunction

  // Settling reads. The state that a read returns may lag the last live
  // record taken by one frame and lead it by the frames of the record
  // latency.
  function automatic int record_lead();
    return (u_trace.latency + 7) / 8;
  endfunction

  task automatic wait_record(longint frame);
    for (int i = 0; i < 8000 && u_trace.last_frame < frame; i++)
      @(posedge clk_fab);
  endtask

  // SETTLE_TIME and the STATUS flags must read expected while the settling
  // state is that of any frame from first to last (no end when last < 0).
  // The ring runs without gaps or stalls for these reads, so that their
  // length does not depend on the seed.
  task automatic expect_settle(logic [31:0] expected, longint first, longint last, string what);
    logic [31:0] value;
    logic [31:0] status;
    longint      reached;
    int          ready_percent = u_ring.ready_percent;
    int          gap_percent = u_ring.gap_percent;

    wait_record(first + 1);
    if (u_trace.last_frame < first + 1) begin
      fail($sformatf("SETTLE_TIME %s: no live record of frame %0d to read after", what, first + 1));
      return;
    end
    u_ring.ready_percent = 100;
    u_ring.gap_percent = 0;
    u_ring.reg_read(SETTLE_TIME, value);
    u_ring.reg_read(STATUS, status);
    u_ring.ready_percent = ready_percent;
    u_ring.gap_percent = gap_percent;
    reached = u_trace.last_frame + record_lead();
    $display("SETTLE_TIME %h, STATUS %h %s (frames %0d to %0d)", value, status, what, first, reached);
    check(last < 0 || reached <= last,
          $sformatf("SETTLE_TIME %s: read as late as frame %0d, but %h holds only to frame %0d", what, reached,
                    expected, last));
    check(value === expected, $sformatf("SETTLE_TIME reads %h %s, expected %h", value, what, expected));
    check(status[7:6] === expected[17:16],
          $sformatf("STATUS %h %s: timeout and settled %b, expected %b as in SETTLE_TIME", status, what,
                    status[7:6], expected[17:16]));
    check_restarted(status, what);
  endtask

  // SETTLE_TIME over a case. Its value after each frame follows from the
  // model's records. A stretch runs from a marker or a change of the value
  // to the next, and each one of at least SETTLE_STRETCH frames is read once.
  localparam int SETTLE_STRETCH = 40;

  task automatic case_settle_reads();
    logic [31:0] value [$];
    logic [63:0] record;
    int          marker = -1;
    int          time_frames = 0;
    int          from = 0;

    for (int f = 0; f < case_frames; f++) begin
      record = u_trace.expect_live[f];
      if (record[55]) begin
        marker = f;
        time_frames = 0;
      end
      if (record[48] && marker >= 0 && (record[55] || !u_trace.expect_live[f - 1][48]))
        time_frames = f - marker;
      value.push_back({14'd0, record[47], record[48], 16'(time_frames)});
    end

    for (int f = 1; f <= case_frames; f++) begin
      if (f < case_frames && value[f] == value[from] && !u_trace.expect_live[f][55])
        continue;
      if (f - from >= SETTLE_STRETCH)
        expect_settle(value[from], stimulus_start + from, stimulus_start + f - 1,
                      $sformatf("in case frames %0d to %0d", from, f - 1));
      from = f;
    end
  endtask

  task automatic run_finish_checks();
    u_ring.expect_quiet(20, "end of run");
  endtask

  task automatic finish_run();
    int total;
    run_finish_checks();
    total = errors + u_ring.errors + u_trace.errors + status_order::failures;
    $display("live records %0d (compared %0d, dropped flags %0d, frames missing %0d), history records %0d (compared %0d, dumps %0d)",
             u_trace.live_count, u_trace.compared_live, u_trace.dropped_records, u_trace.missing_frames,
             u_trace.hist_count, u_trace.compared_hist, u_trace.dumps);
    $display("latency %0d cycles (largest %0d), handoffs %0d, ring flits %0d in %0d out", u_trace.latency,
             u_trace.max_latency, u_trace.handoffs, u_ring.flits_sent, u_ring.flits_received);
    $display("errors: testbench %0d, ring %0d, trace %0d", errors, u_ring.errors, u_trace.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Runs
  task automatic run_model_case(string name);
    power_up();
    load_case(name);
    configure_case();
    play_case(case_frames, case_hist > 0);
    fork
      wait_case(case_frames, case_hist > 0);
      case_settle_reads();
    join
    expect_compared(case_frames, case_hist);
    u_ring.reg_expect(DROP_COUNT, 0);
    check_status_after_stop(case_hist > 0);
    u_ring.reg_expect(SETTLE_TIME, u_trace.settle_register(), "after the stop, from the live records");
  endtask

  task automatic run_workload();
    real per_record;
    run_model_case("workload");
    per_record = (u_trace.last_live_edge - u_trace.first_live_edge) / real'(u_trace.live_count - 1);
    $display("FIGURE cycles_per_record %.2f", per_record);
    $display("FIGURE record_latency_cycles %0d", u_trace.max_latency);
    check(per_record <= 8.0, $sformatf("%.3f cycles per record", per_record));
    check(u_trace.max_latency <= 96, $sformatf("largest latency %0d cycles", u_trace.max_latency));
  endtask

  task automatic run_stall();
    logic [31:0] value;
    int          missing;
    power_up();
    load_case("workload");
    configure_case();
    play_case(case_frames, case_hist > 0);
    if (case_hist > 0 && case_regs[0][4] && case_regs[7][6:0] > 8)
      fork
        begin
          wait_frame(stimulus_start + first_marker + case_regs[7][6:0] / 2);
          expect_history_status(4'b0011, "during the post-trigger frames");
        end
      join_none

    // Stalls within the buffer depth while the model is compared, then
    // stalls during the dump. They never overlap, to stay within 128 records.
    wait_frame(stimulus_start + 20);
    set_ready(0);
    wait_frames(30);
    set_ready(100);
    wait_frames(20);
    set_ready(0);
    wait_frames(100);
    set_ready(100);
    wait_frames(40);
    set_ready(50);
    wait_frames(60);
    set_ready(100);
    if (case_hist > 0) begin
      while (u_trace.hist_count < 300 && u_trace.dumps == 0)
        wait_cycles(16);
      set_ready(0);
      wait_frames(40);
      set_ready(100);
      wait_frames(40);
      while (u_trace.hist_count < 500 && u_trace.dumps == 0)
        wait_cycles(16);
      u_ring.reg_write(COMMAND, 32'h2);
      while (u_trace.hist_count < 700 && u_trace.dumps == 0)
        wait_cycles(16);
      set_ready(0);
      fork
        wait_frames(90);
        expect_history_status(4'b0100, "while a dump waits for the trace port");
      join
      set_ready(100);
    end
    wait_case(case_frames, case_hist > 0);
    expect_compared(case_frames, case_hist);
    u_ring.reg_expect(DROP_COUNT, 0, "after stalls within the buffer");
    if (case_hist > 0) begin
      u_ring.reg_read(STATUS, value);
      check(value[5:2] == 4'b1000, $sformatf("STATUS %h: arming during the dump was not ignored", value));
    end
    check(u_trace.dropped_records == 0, "dropped flag after stalls within the buffer");

    stall_below_full();

    // A stall longer than the buffer loses records
    set_ready(0);
    wait_frames(150);
    set_ready(100);
    wait_frames(80);
    check(u_trace.dropped_records == 1, $sformatf("%0d records with the dropped flag", u_trace.dropped_records));
    check(u_trace.missing_frames > 0, "no frame lost in a stall of 150 frames");
    u_ring.reg_expect(DROP_COUNT, u_trace.missing_frames, "after a stall of 150 frames");
    u_ring.reg_write(COMMAND, 32'h4);
    u_ring.reg_expect(DROP_COUNT, 0, "after COMMAND clear");
    check(u_trace.last_live_edge - (frame0 + 8 * u_trace.last_frame) == u_trace.latency,
          "latency did not return to its constant after the stall");

    // A shorter loss, counted from zero, then cleared by rst_smp_n
    missing = u_trace.missing_frames;
    set_ready(0);
    wait_frames(139);
    set_ready(100);
    wait_frames(80);
    missing = u_trace.missing_frames - missing;
    check(missing > 0, "no frame lost in a stall of 139 frames");
    u_ring.reg_expect(DROP_COUNT, missing, "after a stall of 139 frames");
    u_ring.reg_expect(SETTLE_TIME, u_trace.settle_register(), "after lost records");
    smp_phase();
    rst_smp_n = 0;
    frame0 = -1;
    wait_cycles(4);
    u_trace.smp_reset_seen();
    wait_cycles(RESET_CYCLES);
    smp_point();
    rst_smp_n = 1;
    u_ring.reg_expect(DROP_COUNT, 0, "after rst_smp_n");
    u_ring.reg_expect(STATUS, 0, "after rst_smp_n");
    u_ring.reg_expect(SETTLE_TIME, 0, "after rst_smp_n");

    dump_order();
  endtask

  // rst_smp_n alone, released once on each clk_fab edge parity
  task automatic run_smp_reset();
    logic [31:0] value;
    logic [31:0] dwell;
    logic [31:0] target;
    int          prefix;
    longint      marker;
    realtime     released;

    power_up();
    load_case("workload");
    configure_case();
    play_case(case_frames, 0);
    wait_frame(stimulus_start + 48);
    u_trace.compare_frames = 48;
    wait_frames(8);
    check(u_trace.compared_live == 48, $sformatf("%0d records compared before the reset", u_trace.compared_live));
    u_trace.compared_live = 0;

    for (int round = 0; round < 2; round++) begin
      dwell = round ? 32'h13 : 32'h21;
      target = round ? 32'h2345 : 32'h1234;
      prefix = round ? 24 : 40;

      // This write is the last one before the reset, and must not come back
      u_ring.reg_write(POST_TRIGGER, 32'h23);

      // One record waits at the output through the reset
      set_ready(0);
      wait_frames(3);
      check(u_trace.pending, "no record waiting at the output before the reset");
      smp_phase();
      rst_smp_n = 0;
      frame0 = -1;
      stimulus_start = -1;
      wait_cycles(4);
      u_trace.smp_reset_seen();

      fork
        begin
          wait_ring_cycles(6);
          u_ring.reg_write(SETTLE_DWELL, dwell);
        end
        begin
          wait_ring_cycles(RESET_RING_CYCLES);
          @(posedge clk_smp);
          while ((cycle + 1) % 2 != (round ? 0 : 1))
            @(posedge clk_smp);
          marker_at = cycle + 1;
          #(quarter_ns);
          rst_smp_n = 1;
          u_ring.drive_point();
          u_ring.reg_write(SETTLE_TARGET, target);
          u_ring.reg_read(POST_TRIGGER, value);
        end
      join
      check(release_edge % 2 == (round ? 0 : 1), "release edge parity");
      check(value == RESET_VALUE[POST_TRIGGER], $sformatf("POST_TRIGGER reads %h after the reset", value));

      // The held record leaves, then nothing until the restart
      wait_cycles(20);
      check(u_trace.held_pending, "the record offered before the reset was not kept");
      set_ready(100);
      wait_frames(30);
      check(!u_trace.held_pending, "the record offered before the reset was not taken");

      u_ring.reg_expect(ID, RESET_VALUE[ID]);
      for (int r = 1; r <= 12; r++) begin
        if (r == SETTLE_DWELL)
          u_ring.reg_expect(8'(r), dwell, "written during the reset");
        else if (r == SETTLE_TARGET)
          u_ring.reg_expect(8'(r), target, "written as the reset ended");
        else
          u_ring.reg_expect(8'(r), RESET_VALUE[r], "after rst_smp_n");
      end

      // Restart and compare a prefix of the case again
      write_case_registers();
      start_channelizer(case_regs[0]);
      play_case(prefix, 0);
      wait_case(prefix, 0);
      check(u_trace.compared_live == prefix,
            $sformatf("%0d records compared after reset %0d, expected %0d", u_trace.compared_live, round, prefix));
      u_trace.compared_live = 0;
    end

    // Bit 11 set by markers in consecutive frames, then rst_smp_n alone. A
    // STATUS read sent during the reset waits in the sample domain and acts
    // in the first cycles after the release, where bit 11 must read 0.
    marker = current_frame() + 4;
    mark_frame(marker);
    mark_frame(marker + 1, 6);
    wait_record(marker + 2);
    expect_restarted(1, "before rst_smp_n");
    smp_phase();
    rst_smp_n = 0;
    frame0 = -1;
    stimulus_start = -1;
    wait_cycles(4);
    u_trace.smp_reset_seen();
    fork
      u_ring.reg_read(STATUS, value);
      begin
        wait_ring_cycles(RESET_RING_CYCLES);
        smp_point();
        rst_smp_n = 1;
        released = $realtime;
      end
    join
    check(u_ring.in_last_time + 4 * ring_period_ns < released, "the STATUS read was not taken on ring_in before the reset ended");
    check(value === 0, $sformatf("STATUS reads %h in the first command after rst_smp_n, expected 0", value));
    u_ring.reg_expect(STATUS, 0, "in the second command after rst_smp_n");
  endtask

  // rst_fab_n alone during a stall
  task automatic run_fab_reset();
    logic [31:0] value;
    longint      assert_edge;
    longint      release_fab;
    int          lost_low;
    longint      trigger_from;
    longint      trigger_to;

    power_up();
    load_case("workload");
    configure_case();
    play_case(case_frames, 0);
    if (case_hist > 0 && case_regs[0][4]) begin
      while (u_trace.hist_count < 200)
        wait_cycles(16);
    end else begin
      wait_frame(stimulus_start + 40);
    end

    set_ready(0);
    wait_frames(4);
    fab_phase();
    rst_fab_n = 0;
    assert_edge = cycle;
    wait_cycles(RESET_CYCLES);
    @(posedge clk_fab);
    u_trace.ready_percent = 100;
    #(quarter_ns);
    rst_fab_n = 1;
    release_fab = cycle;

    wait_case(case_frames, 0);
    check(u_trace.dropped_records == 1, $sformatf("%0d records with the dropped flag", u_trace.dropped_records));
    expect_compared(case_frames - u_trace.missing_frames, 0);
    lost_low = int'((release_fab - assert_edge - 16) / 8) - 1;
    u_ring.reg_read(DROP_COUNT, value);
    $display("fabric reset: %0d frames missing, DROP_COUNT %0d", u_trace.missing_frames, value);
    check(value >= lost_low && value <= u_trace.missing_frames,
          $sformatf("DROP_COUNT %0d, expected %0d to %0d", value, lost_low, u_trace.missing_frames));
    u_ring.reg_read(STATUS, value);
    check(value[4:2] == 0, $sformatf("STATUS %h: history not idle after the fabric reset", value));

    // A trigger is ignored until the history is armed again
    u_ring.reg_write(COMMAND, 32'h1);
    wait_frames(8);
    u_ring.reg_write(POST_TRIGGER, 32'h0);
    u_ring.reg_write(COMMAND, 32'h2);
    u_trace.hist_open = 1;
    wait_frames(4);
    u_ring.reg_read(STATUS, value);
    check(value[5:2] == 4'b0001, $sformatf("STATUS %h: history not armed again", value));

    // Trigger from COMMAND with no post-trigger frames, so the trigger frame
    // is the newest one in the dump
    wait_frames(132);
    trigger_from = current_frame();
    u_ring.reg_write(COMMAND, 32'h1);
    trigger_to = current_frame() + 4;
    for (int i = 0; i < 200 && u_trace.dumps == 0; i++)
      wait_frames(4);
    check(u_trace.dumps == 1, "no dump after COMMAND trigger");
    check(u_trace.dump_base + 127 >= trigger_from && u_trace.dump_base + 127 <= trigger_to,
          $sformatf("dump ends with frame %0d, trigger written in frames %0d to %0d", u_trace.dump_base + 127,
                    trigger_from, trigger_to));
    wait_frames(4);
    u_ring.reg_read(STATUS, value);
    check(value[5:2] == 4'b1000, $sformatf("STATUS %h after the dump", value));
    history_trigger_checks();
  endtask

  // rst_ring_n alone in mid-traffic and in mid-packet
  int transfers = 0;

  task automatic read_with_parity(bit odd);
    logic [31:0] value;
    if ((transfers % 2 == 1) == odd) begin
      u_ring.reg_read(THRESHOLD, value);
      transfers++;
    end
    u_ring.reg_read(HANDOFF_RATIO, value);
    transfers++;
    check(value == case_regs[2], $sformatf("HANDOFF_RATIO reads %h", value));
  endtask

  task automatic check_case_registers(string what);
    for (int r = 1; r <= 8; r++)
      u_ring.reg_expect(8'(r), case_regs[r - 1] & WRITE_MASK[r], what);
  endtask

  task automatic ring_reset_pulse();
    ring_phase();
    rst_ring_n = 0;
    u_ring.abort = 1;
    wait_ring_cycles(RESET_RING_CYCLES);
    u_ring.abort = 0;
  endtask

  task automatic run_ring_reset();
    logic [7:0]  packet [$];
    logic [7:0]  forwarded [$];
    logic [31:0] value;
    int          sent_before;

    power_up();
    load_case("workload");
    configure_case();
    transfers = 8 + 7 + 64 + 1 + (case_regs[0][4] ? 1 : 0);
    play_case(case_frames, case_hist > 0);

    // A trigger while the history already counts its post-trigger frames
    // must leave the dump as the model has it
    if (case_hist > 0 && case_regs[0][4] && case_regs[7][6:0] > 8) begin
      wait_frame(stimulus_start + first_marker + 4);
      u_ring.reg_write(COMMAND, 32'h1);
      transfers++;
      check(current_frame() < stimulus_start + first_marker + case_regs[7][6:0],
            "COMMAND trigger came after the post-trigger frames");
    end
    wait_frame(stimulus_start + 8);

    // A forwarded packet that completes before the reset
    u_ring.write_packet(packet, 2, 8'h01, 8'h05, 32'h0badcafe);
    forwarded = packet;
    forwarded[0] = 8'h01;
    u_ring.send_packet(packet);
    u_ring.expect_packet(forwarded, "forwarded before the reset");
    u_ring.stitch_write(0, 32'h0123456);
    transfers++;
    read_with_parity(1);

    // Reset in the middle of an own command
    sent_before = u_ring.flits_sent;
    fork
      begin
        u_ring.write_packet(packet, 0, 8'h05, 8'h00, 32'h0fedcba);
        u_ring.send_packet(packet);
      end
      begin
        while (u_ring.flits_sent < sent_before + 4)
          u_ring.drive_point();
        ring_reset_pulse();
      end
    join
    u_ring.drive_point();
    rst_ring_n = 1;
    packet = {8'h00, 8'h01, THRESHOLD, 8'h11, 8'h22, 8'h33, 8'h00};
    send_leftover(packet);
    u_ring.stitch_read(0, value);
    transfers++;
    check(value == 32'h0123456, $sformatf("stitching entry 0 reads %h after a cut write", value));
    u_ring.expect_quiet(60, "after the first ring reset");
    check_case_registers("after the first ring reset");
    transfers += 8;

    // Reset with a response and a forwarded packet stuck in the node
    read_with_parity(0);
    u_ring.ready_percent = 0;
    fork
      begin
        u_ring.command(packet, 0, 8'h02, THRESHOLD);
        u_ring.send_packet(packet);
        transfers++;
        u_ring.coef_packet(packet, 3, 8'h11, {8{32'h5a5aa5a5}});
        u_ring.send_packet(packet);
      end
      begin
        u_ring.idle(60);
        ring_reset_pulse();
      end
    join
    u_ring.drive_point();
    u_ring.ready_percent = 100;
    rst_ring_n = 1;
    packet = {8'h5a, 8'h5a, 8'h5a};
    send_leftover(packet);
    u_ring.reg_read(SETTLE_WINDOW, value);
    check(value == (case_regs[4] & WRITE_MASK[SETTLE_WINDOW]), $sformatf("SETTLE_WINDOW reads %h", value));
    u_ring.expect_quiet(60, "after the second ring reset");

    // Forwarding still works
    u_ring.write_packet(packet, 1, 8'h01, 8'h02, 32'h00012345);
    forwarded = packet;
    forwarded[0] = 8'h00;
    u_ring.send_packet(packet);
    u_ring.expect_packet(forwarded, "forwarded after the reset");
    check_case_registers("after the second ring reset");

    wait_case(case_frames, case_hist > 0);
    expect_compared(case_frames, case_hist);
  endtask

  // Registers, memories and packets, with traffic of zero samples
  task automatic run_config();
    logic [31:0]  value;
    logic [255:0] coef [64];
    logic [255:0] word;
    logic [7:0]   status;
    logic [7:0]   packet [$];
    logic [7:0]   expected [$];
    logic [31:0]  stitch [64];
    int           words [$];
    logic [7:0]   unknown [4] = '{8'h00, 8'h07, 8'h80, 8'hff};
    logic [7:0]   stray [$];
    logic [7:0]   stream_bytes [$];
    logic [7:0]   first_forward [$];
    logic [7:0]   second_forward [$];

    power_up();
    read_taps("workload");

    // Reset values and undefined registers
    for (int r = 0; r <= 12; r++)
      u_ring.reg_expect(8'(r), RESET_VALUE[r], "at reset");
    u_ring.reg_expect(8'd13, 0, "undefined");
    u_ring.reg_expect(8'd127, 0, "undefined");
    u_ring.reg_expect(8'd255, 0, "undefined");

    // Writable bits
    u_ring.reg_write(CONTROL, 32'hfffffffe);
    u_ring.reg_expect(CONTROL, 32'h1e);
    for (int r = 2; r <= 8; r++) begin
      u_ring.reg_write(8'(r), 32'hffffffff);
      u_ring.reg_expect(8'(r), WRITE_MASK[r]);
    end
    for (int r = 1; r <= 8; r++) begin
      value = $urandom() & ~32'h1;
      u_ring.reg_write(8'(r), value);
      u_ring.reg_expect(8'(r), value & WRITE_MASK[r]);
    end
    for (int r = 1; r <= 8; r++)
      u_ring.reg_write(8'(r), RESET_VALUE[r]);
    u_ring.reg_write(ID, 32'h0);
    u_ring.reg_write(COMMAND, 32'hfffffff8);
    u_ring.reg_write(STATUS, 32'hffffffff);
    u_ring.reg_write(DROP_COUNT, 32'hffffffff);
    u_ring.reg_write(SETTLE_TIME, 32'hffffffff);
    u_ring.reg_write(8'd13, 32'hffffffff);
    for (int r = 0; r <= 13; r++)
      u_ring.reg_expect(8'(r), r < 13 ? RESET_VALUE[r] : 0, "after writes to read-only bits");

    // Coefficient banks 2 and 5 while stopped, plus the end words
    words = {0, 63};
    for (int w = 16; w < 24; w++)
      words.push_back(w);
    for (int w = 40; w < 48; w++)
      words.push_back(w);
    foreach (words[i]) begin
      for (int b = 0; b < 8; b++)
        coef[words[i]][32 * b +: 32] = $urandom();
      u_ring.coef_write(6'(words[i]), coef[words[i]]);
    end
    foreach (words[i]) begin
      u_ring.coef_read(6'(words[i]), word, status);
      check(status == 0 && word == coef[words[i]],
            $sformatf("coefficient word %0d reads %h with status %0d", words[i], word, status));
    end

    // Run from bank 2; coefficient accesses are refused
    u_ring.ready_percent = 70;
    start_channelizer(32'h5);
    wait_frames(4);
    u_ring.reg_expect(STATUS, 32'h1, "running");
    u_ring.coef_write(6'd17, ~coef[17]);
    u_ring.reg_expect(STATUS, 32'h3, "after a refused coefficient write");
    u_ring.reg_write(COMMAND, 32'h4);
    u_ring.reg_expect(STATUS, 32'h1, "after COMMAND clear");
    u_ring.coef_read(6'd20, word, status);
    check(status == 1 && word == 0, $sformatf("COEF_READ while running: status %0d data %h", status, word));
    u_ring.reg_expect(STATUS, 32'h3, "after a refused coefficient read");

    // Bank switch while running
    u_ring.reg_write(CONTROL, 32'hb);
    u_ring.reg_expect(CONTROL, 32'hb);
    wait_frames(4);

    // Stitching table, written while running
    for (int a = 0; a < 64; a++) begin
      stitch[a] = $urandom();
      u_ring.stitch_write(6'(a), stitch[a]);
    end
    for (int a = 0; a < 64; a += 3) begin
      u_ring.stitch_read(6'(a), value);
      check(value == (stitch[a] & 32'h0fffffff), $sformatf("stitching entry %0d reads %h", a, value));
    end
    u_ring.stitch_read(6'd63, value);
    check(value == (stitch[63] & 32'h0fffffff), $sformatf("stitching entry 63 reads %h", value));

    // Stop; the refused write left the memory as it was
    stop_channelizer(32'hb);
    wait_frames(4);
    u_ring.reg_expect(STATUS, 32'h2, "stopped, refusal kept");
    foreach (words[i]) begin
      if (i % 3 != 0 && words[i] != 17)
        continue;
      u_ring.coef_read(6'(words[i]), word, status);
      check(status == 0 && word == coef[words[i]],
            $sformatf("coefficient word %0d reads %h with status %0d", words[i], word, status));
    end
    u_ring.reg_write(COMMAND, 32'h4);
    u_ring.reg_expect(STATUS, 32'h0, "after COMMAND clear");

    // Coefficient commands back to back. The read ahead of a write returns the
    // old word and the read behind it the new one.
    coef_back_to_back(6'd18, coef[18], ~coef[18]);
    coef[18] = ~coef[18];
    coef_back_to_back(6'd63, coef[63], {coef[63][127:0], coef[63][255:128]});
    coef[63] = {coef[63][127:0], coef[63][255:128]};

    // A refused read right behind a write while running, then a write and a
    // read after the stop
    start_channelizer(32'h5);
    wait_frames(4);
    refused_back_to_back(6'd19, ~coef[19]);
    stop_channelizer(32'h5);
    wait_frames(4);
    u_ring.reg_expect(STATUS, 32'h2, "after refusals back to back");
    coef_back_to_back(6'd19, coef[19], coef[20]);
    coef[19] = coef[20];
    u_ring.reg_write(COMMAND, 32'h4);

    // Unknown opcodes
    foreach (unknown[i]) begin
      u_ring.command(packet, 0, unknown[i], 8'(8'h30 + i));
      u_ring.send_packet(packet);
      expected = {8'h80, 8'h03, unknown[i], 8'(8'h30 + i)};
      u_ring.expect_packet(expected, "unknown opcode");
    end
    unknown_neighbours();
    u_ring.expect_quiet(30, "after unknown opcodes");

    // Cut packets are abandoned
    packet = {8'h00, 8'h01, THRESHOLD, 8'h11, 8'h22};
    send_cut(packet);
    u_ring.reg_expect(THRESHOLD, RESET_VALUE[THRESHOLD], "after a cut write");
    u_ring.coef_packet(packet, 0, 8'd40, ~coef[40]);
    packet = packet[0:22];
    send_cut(packet);
    u_ring.coef_read(6'd40, word, status);
    check(word == coef[40], "coefficient word 40 changed by a cut write");
    packet = {8'h00, 8'h05, 8'h09, 8'h77};
    send_cut(packet);
    u_ring.stitch_read(6'd9, value);
    check(value == (stitch[9] & 32'h0fffffff), "stitching entry 9 changed by a cut write");

    // Flits past the end of a command and stray flits are dropped
    packet = {8'h00, 8'h02, SETTLE_WINDOW};
    stray = {8'h00, 8'h01, THRESHOLD};
    send_stray(packet, stray);
    expected = {8'h80, 8'h00, 8'h02, SETTLE_WINDOW, 8'h40, 8'h00, 8'h00, 8'h00};
    u_ring.expect_packet(expected, "read with trailing flits");
    packet = {8'h00, 8'h01, SETTLE_DWELL, 8'h09, 8'h00, 8'h00, 8'h00};
    stray = {8'h00, 8'h01, THRESHOLD, 8'h55, 8'h44, 8'h03, 8'h00};
    send_stray(packet, stray);
    u_ring.reg_expect(SETTLE_DWELL, 32'h9, "after a write with trailing flits");
    u_ring.reg_expect(THRESHOLD, RESET_VALUE[THRESHOLD], "after stray flits");
    u_ring.reg_write(SETTLE_DWELL, RESET_VALUE[SETTLE_DWELL]);

    // Forwarding
    u_ring.ready_percent = 100;
    forward_check(1, 8'h01, 8'h02, 4);
    forward_check(5, 8'h03, 8'h21, 32);
    forward_check(127, 8'h02, 8'h05, 0);
    forward_check(3, 8'h44, 8'h06, 2);
    packet = {8'h80, 8'h00, 8'h02, 8'h05, 8'h01, 8'h02, 8'h03, 8'h04};
    u_ring.send_packet(packet);
    u_ring.expect_packet(packet, "forwarded response");
    packet = {8'h80, 8'h03, 8'h09, 8'h05};
    u_ring.send_packet(packet);
    u_ring.expect_packet(packet, "forwarded short response");
    u_ring.reg_expect(THRESHOLD, RESET_VALUE[THRESHOLD], "after forwarded writes");

    // A forwarded packet cut by the next one is passed on cut
    packet = {8'h02, 8'h01, THRESHOLD, 8'h66};
    u_ring.send_packet(packet);
    packet = {8'h01, 8'h02, 8'h07};
    u_ring.send_packet(packet);
    expected = {8'h01, 8'h01, THRESHOLD, 8'h66};
    u_ring.expect_packet(expected, "forwarded cut packet");
    expected = {8'h00, 8'h02, 8'h07};
    u_ring.expect_packet(expected, "packet after a forwarded cut packet");
    u_ring.reg_expect(THRESHOLD, RESET_VALUE[THRESHOLD], "after a forwarded cut packet");

    // Responses go between forwarded packets, in any order but never inside one
    interleave_check();
    u_ring.expect_quiet(30, "after interleaving");
    response_behind_forward();

    // A response that became ready during a forwarded packet goes before the
    // next forwarded packet, whose first flit came later
    u_ring.ready_percent = 50;
    u_ring.command(packet, 0, 8'h02, HANDOFF_RATIO);
    stream_bytes = packet;
    u_ring.coef_packet(packet, 1, 8'h07, {8{32'h3c3c_c3c3}});
    stream_bytes = {stream_bytes, packet};
    packet[0] = 8'h00;
    first_forward = packet;
    u_ring.write_packet(packet, 2, 8'h01, THRESHOLD, 32'h0000_1234);
    stream_bytes = {stream_bytes, packet};
    packet[0] = 8'h01;
    second_forward = packet;
    send_stream(stream_bytes, '{0, 3, 38});
    u_ring.expect_packet(first_forward, "forwarded packet older than the response");
    expected = {8'h80, 8'h00, 8'h02, HANDOFF_RATIO, 8'h40, 8'h00, 8'h00, 8'h00};
    u_ring.expect_packet(expected, "response older than the next forwarded packet");
    u_ring.expect_packet(second_forward, "forwarded packet younger than the response");
    u_ring.gap_percent = 0;
    u_ring.ready_percent = 100;

    clear_meets_restart();
  endtask

  // A marker at position 3 of a frame and a COMMAND clear handed over a
  // chosen number of clk_smp cycles (the offset) after the start of that
  // frame. The first offset in the list that a clk_ring edge allows
  // is taken. The flag is read 12 frames later and cleared again, so it is
  // 0 on return. A clear that was not taken at the planned edge gives no
  // result.
  task automatic clear_probe(int offsets [$], output bit placed, output int offset, output bit flag);
    logic [31:0] value;
    longint      smp_edge;
    longint      start = -1;
    longint      planned = -1;
    int          idle = -1;
    int          rank = offsets.size();

    for (int tries = 0; tries < 500 && idle < 0; tries++) begin
      u_ring.drive_point();
      for (int k = 0; k < 24; k++) begin
        smp_edge = planned_edge(7, k);
        if (smp_edge < 0)
          continue;
        for (int i = 0; i < rank; i++)
          if (smp_edge - offsets[i] > cycle + 16 && (smp_edge - offsets[i] - frame0) % 8 == 0) begin
            rank = i;
            idle = k;
            planned = smp_edge;
            start = smp_edge - offsets[i];
          end
      end
      if (idle < 0)
        u_ring.idle(7);
    end
    placed = 0;
    offset = 0;
    flag = 0;
    if (idle < 0) begin
      fail("no clk_ring edge found for a clear around a restart");
      return;
    end

    mark_frame((start - frame0) >>> 3);
    u_ring.idle(idle);
    u_ring.reg_write(COMMAND, 32'h4);
    placed = command_edge() == planned;
    offset = int'(planned - start);
    wait_frames(12);
    u_ring.reg_read(STATUS, value);
    flag = value[11];
    u_ring.reg_write(COMMAND, 32'h4);
    wait_frames(4);
    u_trace.clear_restarted();
    if (placed)
      $display("clear at offset %0d from the marker frame leaves bit 11 at %b", offset, flag);
  endtask

  // COMMAND clears around a marker that restarts an open check. On zero
  // samples no channel is tracked, and with SETTLE_TIMEOUT 0 no check
  // settles or times out, so every marker sets bit 11. A clear that acts
  // before the set or in its cycle must leave the flag at 1, one that acts
  // later must leave 0. We search for the last offset that leaves 1. At the
  // ports this only shows one step from 1 to 0, since the cycle in which a
  // clear acts is not known there. With the search done, the clear at that
  // offset meets the set in one cycle, and status_order_check judges the
  // order there.
  task automatic clear_meets_restart();
    int offsets [$];
    int offset;
    int low = -32;
    int high = 128;
    bit low_found = 0;
    bit high_found = 0;
    bit flag;
    bit placed;
    int middle;
    int ends [$];

    u_ring.reg_write(SETTLE_TIMEOUT, 32'h0);
    start_channelizer(32'h5);
    wait_frames(2 * taps + 12);
    mark_frame(current_frame() + 2);
    wait_frames(8);
    expect_restarted(0, "after the first marker since the start");

    // A clear well before the set and one well after it, moved further out
    // where the flag says otherwise
    for (int i = 0; i < 24 && !(low_found && high_found); i++) begin
      offsets.delete();
      for (int step = 0; step < 8; step++)
        offsets.push_back(low_found ? high + step : low - step);
      clear_probe(offsets, placed, offset, flag);
      if (!placed)
        continue;
      if (!low_found) begin
        low = flag ? offset : offset - 64;
        low_found = flag;
      end else begin
        high = flag ? offset + 64 : offset;
        high_found = !flag;
      end
    end
    check(low_found && high_found, $sformatf("no clear left bit 11 at 1 from offset %0d, or at 0 from offset %0d",
                                             low, high));

    // Halving between them
    for (int i = 0; i < 40 && low_found && high_found && high - low > 1; i++) begin
      middle = (low + high) / 2;
      offsets.delete();
      for (int distance = 0; distance < high - low; distance++) begin
        if (middle - distance > low)
          offsets.push_back(middle - distance);
        if (middle + distance + 1 < high)
          offsets.push_back(middle + distance + 1);
      end
      clear_probe(offsets, placed, offset, flag);
      if (!placed)
        continue;
      if (flag)
        low = offset;
      else
        high = offset;
    end
    check(high - low == 1, $sformatf("clears did not close on the set: 1 at offset %0d, 0 at %0d", low, high));
    $display("bit 11 survives a clear at offset %0d and not one at offset %0d", low, high);

    // The same offsets again, and one on each side
    ends = '{low - 1, low, high, high + 1};
    for (int i = 0; i < 16 && high - low == 1 && ends.size() > 0; i++) begin
      clear_probe(ends, placed, offset, flag);
      if (!placed)
        continue;
      check(flag == (offset <= low), $sformatf("a clear at offset %0d leaves bit 11 at %b, expected %b", offset,
                                               flag, offset <= low));
      foreach (ends[j])
        if (ends[j] == offset) begin
          ends.delete(j);
          break;
        end
    end
    check(ends.size() == 0, $sformatf("%0d clears around the set not placed", ends.size()));

    if (status_order::bound) begin
      $display("status order check: %0d cycles with a set and a clear together, %0d sets, %0d clears",
               status_order::meetings, status_order::sets, status_order::clears);
      check(status_order::meetings > 0, "no clear acted in the cycle of a set, so the order was not checked");
    end else begin
      $display("status order check not bound: the order of a set and a clear in one cycle is not checked");
    end

    stop_channelizer(32'h5);
    wait_frames(2 * taps + 8);
    clear_restarted("after the clears around a restart");
  endtask

  // COEF_READ, COEF_WRITE and COEF_READ of one word in a single stream
  task automatic coef_back_to_back(logic [5:0] address, logic [255:0] old_word, logic [255:0] new_word);
    logic [7:0] packet [$];
    logic [7:0] stream_bytes [$];
    logic [7:0] data [$];
    logic [7:0] status;
    logic [255:0] expected [2];
    logic [255:0] word;
    bit ok;

    expected = '{old_word, new_word};

    u_ring.command(packet, 0, 8'h04, {2'b00, address});
    stream_bytes = packet;
    u_ring.coef_packet(packet, 0, {2'b00, address}, new_word);
    stream_bytes = {stream_bytes, packet};
    u_ring.command(packet, 0, 8'h04, {2'b00, address});
    stream_bytes = {stream_bytes, packet};
    send_stream(stream_bytes, '{0, 3, 38});
    for (int i = 0; i < 2; i++) begin
      u_ring.get_response(8'h04, {2'b00, address}, 32, status, data, ok);
      word = 'x;
      if (ok)
        foreach (data[b])
          word[8*b +: 8] = data[b];
      check(status == 0 && word === expected[i],
            $sformatf("coefficient word %0d, read %0d of a stream: status %0d data %h", address, i, status, word));
    end
  endtask

  // COEF_WRITE, COEF_READ and COEF_WRITE of one word while running
  task automatic refused_back_to_back(logic [5:0] address, logic [255:0] new_word);
    logic [7:0] packet [$];
    logic [7:0] stream_bytes [$];
    logic [7:0] data [$];
    logic [7:0] status;
    bit ok;

    u_ring.coef_packet(packet, 0, {2'b00, address}, new_word);
    stream_bytes = packet;
    u_ring.command(packet, 0, 8'h04, {2'b00, address});
    stream_bytes = {stream_bytes, packet};
    u_ring.coef_packet(packet, 0, {2'b00, address}, ~new_word);
    stream_bytes = {stream_bytes, packet};
    send_stream(stream_bytes, '{0, 35, 38});
    u_ring.get_response(8'h04, {2'b00, address}, 32, status, data, ok);
    check(ok && status == 1, $sformatf("COEF_READ between refused writes: status %0d", status));
  endtask

  // Packets back to back, each starting at one of the given offsets
  task automatic send_stream(logic [7:0] bytes [$], int starts [3]);
    logic [8:0] flits [$];
    int         taken;
    foreach (bytes[i])
      flits.push_back({i inside {starts[0], starts[1], starts[2]}, bytes[i]});
    u_ring.send_flits(flits, taken);
  endtask

  task automatic send_cut(logic [7:0] bytes [$]);
    u_ring.send_packet(bytes);
  endtask

  // A packet, then flits without the first bit
  task automatic send_stray(logic [7:0] bytes [$], logic [7:0] stray [$]);
    logic [8:0] flits [$];
    int         taken;
    foreach (bytes[i])
      flits.push_back({i == 0, bytes[i]});
    foreach (stray[i])
      flits.push_back({1'b0, stray[i]});
    u_ring.send_flits(flits, taken);
  endtask

  task automatic forward_check(logic [6:0] hop, logic [7:0] opcode, logic [7:0] address, int data_flits);
    logic [7:0] packet [$];
    u_ring.command(packet, hop, opcode, address);
    for (int i = 0; i < data_flits; i++)
      packet.push_back(8'($urandom()));
    u_ring.send_packet(packet);
    packet[0] = {1'b0, hop - 7'd1};
    u_ring.expect_packet(packet, $sformatf("forwarded packet with hop count %0d", hop));
  endtask

  task automatic interleave_check();
    logic [7:0] stream [$][$];
    logic [7:0] forwarded [$][$];
    logic [7:0] responses [$][$];
    logic [7:0] packet [$];
    logic [8:0] flit;
    bit         ok;
    int         received_packets;

    u_ring.ready_percent = 40;
    u_ring.gap_percent = 30;
    for (int i = 0; i < 6; i++) begin
      u_ring.coef_packet(packet, 7'(1 + i), 8'(i), {8{$urandom()}});
      if (i % 2)
        packet = packet[0:6];
      stream.push_back(packet);
      packet[0] = packet[0] - 1;
      forwarded.push_back(packet);
      u_ring.command(packet, 0, 8'h02, 8'(i % 2 ? SETTLE_TIMEOUT : HANDOFF_RATIO));
      stream.push_back(packet);
      packet = {8'h80, 8'h00, 8'h02, 8'(i % 2 ? SETTLE_TIMEOUT : HANDOFF_RATIO), 8'h00, 8'h00, 8'h00, 8'h00};
      packet[4] = i % 2 ? 8'h00 : 8'h40;
      packet[5] = i % 2 ? 8'h04 : 8'h00;
      responses.push_back(packet);
    end

    fork
      foreach (stream[i])
        u_ring.send_packet(stream[i]);
      begin
        received_packets = 0;
        while (forwarded.size() + responses.size() > 0) begin
          u_ring.get_flit(flit, ok);
          if (!ok) begin
            fail($sformatf("interleaving: %0d forwarded and %0d responses missing", forwarded.size(),
                           responses.size()));
            break;
          end
          u_ring.received.push_front(flit);
          if (flit[7] ? responses.size() == 0 : forwarded.size() == 0) begin
            fail($sformatf("interleaving: unexpected packet starting with %h", flit));
            break;
          end
          if (flit[7])
            u_ring.expect_packet(responses.pop_front(), "response among forwarded packets");
          else
            u_ring.expect_packet(forwarded.pop_front(), "forwarded packet among responses");
          received_packets++;
        end
      end
    join
  endtask

  // Config run: opcodes one bit away from a known one. The node must treat
  // each as unknown, answering its own with status 3 and passing others on
  // whole, up to the next first flit.
  task automatic unknown_neighbours();
    logic [7:0] packet [$];
    logic [7:0] expected [$];
    logic [7:0] opcode;
    logic [7:0] address;
    bit         sent [256];

    for (int known = 1; known <= 6; known++)
      for (int b = 0; b < 8; b++) begin
        opcode = 8'(known) ^ (8'd1 << b);
        address = 8'(8 * known + b);
        if (opcode inside {[8'd1 : 8'd6]} || sent[opcode])
          continue;
        sent[opcode] = 1;
        u_ring.command(packet, 0, opcode, address);
        u_ring.send_packet(packet);
        expected = {8'h80, 8'h03, opcode, address};
        u_ring.expect_packet(expected, $sformatf("unknown opcode %h", opcode));
        forward_check(2, opcode, address, 4);
      end
  endtask

  // Config run: a response waits behind a forwarded packet whose first flit
  // was already waiting when the response became ready, and goes before one
  // that arrives later. With ring_out_ready low, a packet of one flit fills
  // the output register and a read for this node follows it, so the next
  // forwarded packet's first flit waits at the head.
  task automatic response_behind_forward();
    logic [7:0] packet [$];
    logic [7:0] stream_bytes [$];
    logic [7:0] expected [$];
    logic [7:0] forwarded [$];
    int         ready_percent = u_ring.ready_percent;
    int         gap_percent = u_ring.gap_percent;

    u_ring.gap_percent = 0;
    u_ring.ready_percent = 0;
    u_ring.idle(2);
    stream_bytes = {8'h02};
    u_ring.command(packet, 0, 8'h02, HANDOFF_RATIO);
    stream_bytes = {stream_bytes, packet};
    u_ring.write_packet(packet, 2, 8'h01, THRESHOLD, 32'h0000_5678);
    stream_bytes = {stream_bytes, packet};
    forwarded = packet;
    forwarded[0] = 8'h01;
    fork
      send_stream(stream_bytes, '{0, 1, 4});
      begin
        u_ring.idle(60);
        u_ring.ready_percent = 100;
      end
    join
    expected = {8'h01};
    u_ring.expect_packet(expected, "packet of one flit ahead of a read");
    u_ring.expect_packet(forwarded, "forwarded packet that waited while the read was answered");
    expected = {8'h80, 8'h00, 8'h02, HANDOFF_RATIO, 8'h40, 8'h00, 8'h00, 8'h00};
    u_ring.expect_packet(expected, "response behind a forwarded packet that was waiting");

    // The same with the forwarded packet sent once the response is ready.
    // Its first flit then waits behind the response.
    u_ring.ready_percent = 0;
    u_ring.idle(2);
    stream_bytes = {8'h02};
    u_ring.command(packet, 0, 8'h02, HANDOFF_RATIO);
    stream_bytes = {stream_bytes, packet};
    fork
      begin
        send_stream(stream_bytes, '{0, 1, 1});
        u_ring.idle(40);
        u_ring.send_packet(forwarded);
      end
      begin
        u_ring.idle(80);
        u_ring.ready_percent = 100;
      end
    join
    expected = {8'h01};
    u_ring.expect_packet(expected, "packet of one flit ahead of a read");
    expected = {8'h80, 8'h00, 8'h02, HANDOFF_RATIO, 8'h40, 8'h00, 8'h00, 8'h00};
    u_ring.expect_packet(expected, "response ahead of a forwarded packet that came after it was ready");
    forwarded[0] = 8'h00;
    u_ring.expect_packet(forwarded, "forwarded packet that came after the response was ready");
    u_ring.ready_percent = ready_percent;
    u_ring.gap_percent = gap_percent;
  endtask

  // Ring reset run: flits without a first bit right after a reset are
  // dropped, whatever packet the reset cut
  task automatic send_leftover(logic [7:0] bytes [$]);
    logic [7:0] none [$];
    send_stray(none, bytes);
    u_ring.expect_quiet(40, "after flits left over from a packet cut by the reset");
  endtask

  // All-reset run: an odd number of own commands before the resets, the
  // last a register write, so that both handshake toggles stand at 1.
  // Only their clear in a common reset keeps that write from being carried
  // out again after the reset.
  task automatic odd_commands_before_reset();
    logic [31:0] value;
    int          commands = 8 + 7 + 64 + 1 + (case_regs[0][4] ? 1 : 0);
    if (commands % 2 == 1)
      u_ring.reg_read(THRESHOLD, value);
    u_ring.reg_write(THRESHOLD, case_regs[1]);
    u_ring.idle(20);
  endtask

  // Stall run: history bits of STATUS
  task automatic expect_history_status(logic [3:0] expected, string what);
    logic [31:0] value;
    u_ring.reg_read(STATUS, value);
    check(value[5:2] === expected,
          $sformatf("STATUS %h %s: history bits %b, expected %b", value, what, value[5:2], expected));
  endtask

  // Stall run: a stall that leaves the live buffer just short of full loses
  // nothing. Three records wait outside the buffer (output, skid and read
  // registers), so 118 frames leave 115 in it. We start so that the write
  // pointer has bit 4 clear when the buffer holds 112 records, where a full
  // test that missed that bit would already refuse records.
  task automatic stall_below_full();
    while ((u_trace.live_count + 115) % 32 != 8)
      @(posedge clk_fab);
    set_ready(0);
    wait_frames(118);
    set_ready(100);
    wait_frames(40);
    check(u_trace.dropped_records == 0, "dropped flag after a stall of 118 frames");
    u_ring.reg_expect(DROP_COUNT, 0, "after a stall of 118 frames");
  endtask

  // Fabric reset run: dumps triggered from COMMAND at chosen positions of a
  // frame, and by a marker. A tone at 1.1 channels is tracked in channel 1,
  // and its phase turns from frame to frame, so a word that missed the
  // memory differs from the live record of its frame, which the monitor
  // compares.
  task automatic arm_and_fill(int post_trigger);
    u_ring.reg_write(POST_TRIGGER, post_trigger);
    u_ring.reg_write(COMMAND, 32'h2);
    u_trace.hist_open = 1;
    wait_frames(132);
  endtask

  task automatic wait_new_dump(int dumps_before, string what);
    for (int i = 0; i < 300 && u_trace.dumps == dumps_before; i++)
      wait_frames(4);
    check(u_trace.dumps == dumps_before + 1, {"no dump after ", what});
  endtask

  // A COMMAND trigger handed over at a position of its frame (any with
  // residue < 0). Returns the frames from that frame to the end of the dump,
  // less the post-trigger frames.
  task automatic timed_trigger(int post_trigger, inout int residue, output int lead);
    longint smp_edge;
    int     idle;
    int     dumps_before = u_trace.dumps;
    arm_and_fill(post_trigger);
    plan_send(7, residue, cycle + 16, idle, smp_edge);
    residue = int'((smp_edge - frame0) % 8);
    u_ring.idle(idle);
    u_ring.reg_write(COMMAND, 32'h1);
    check(command_edge() == smp_edge, "COMMAND trigger not taken at the planned clk_ring edge");
    wait_new_dump(dumps_before, $sformatf("a COMMAND trigger at position %0d", residue));
    lead = int'(u_trace.dump_base + 127 - post_trigger - ((smp_edge - frame0) >>> 3));
    $display("COMMAND trigger at position %0d, POST_TRIGGER %0d: the dump ends %0d frames after the command",
             residue, post_trigger, lead + post_trigger);
  endtask

  task automatic history_trigger_checks();
    int          residue = -1;
    int          first_residue;
    int          lead;
    int          first_lead;
    int          dumps_before;
    longint      first;
    longint      switched;

    set_tones(1.1, 1200.0, 0.0, 0.0, 0.0, 0.0);
    mix_on = 1;
    wait_frames(2 * taps + 8);

    // No post-trigger frames, so the trigger meets the last frame's words
    // on their way into the memories, at four positions of a frame
    for (int i = 0; i < 4; i++) begin
      if (i > 0)
        residue = (residue + 2) % 8;
      timed_trigger(0, residue, lead);
      check(lead >= -4 && lead <= 4, $sformatf("COMMAND trigger at position %0d ends the dump %0d frames on",
                                               residue, lead));
      if (i == 0) begin
        first_residue = residue;
        first_lead = lead;
      end
    end
    residue = first_residue;
    timed_trigger(40, residue, lead);
    check(lead == first_lead,
          $sformatf("COMMAND trigger at position %0d: the dump ends %0d frames on with POST_TRIGGER 40, %0d with 0",
                    residue, lead + 40, first_lead));

    // Stopped while armed and triggered while stopped, so the dump ends with
    // the last frame before the stop
    dumps_before = u_trace.dumps;
    arm_and_fill(0);
    stop_channelizer(case_regs[0]);
    wait_frames(2 * taps + 8);
    u_ring.reg_write(COMMAND, 32'h1);
    wait_new_dump(dumps_before, "a trigger while stopped");

    // One CONTROL write changes the bank and enables the marker trigger,
    // with a marker in every frame. Both take effect at the same frame
    // boundary, so the marker of the first frame read with the new bank
    // triggers, and with no post-trigger frames that frame ends the dump.
    for (int c = 8; c < 16; c++)
      u_ring.coef_write(6'(c), case_coef[c]);
    start_channelizer(32'h1);
    dumps_before = u_trace.dumps;
    arm_and_fill(0);
    first = current_frame() + 2;
    for (longint frame = first; frame < first + 16; frame++)
      marked_cycle[frame0 + 8 * frame + 2] = 1;
    wait_frame(first + 2);
    u_ring.reg_write(CONTROL, 32'h13);
    wait_new_dump(dumps_before, "a marker trigger enabled with a bank switch");
    switched = -1;
    for (longint frame = first; frame < first + 16 && switched < 0; frame++)
      if (have_record(frame) && live_record(frame)[10:0] != live_record(first)[10:0])
        switched = frame;
    $display("bank switched in frame %0d, marker trigger in frame %0d", switched, u_trace.dump_base + 127);
    check(switched > first && u_trace.dump_base + 127 == switched,
          $sformatf("the bank changed in frame %0d, but the marker trigger acted in frame %0d", switched,
                    u_trace.dump_base + 127));
    mix_on = 0;
  endtask

  // Tracker checks on tones of the bench's own, after the ratio case. The
  // coefficient banks are those of the case: bank 0 (Kaiser) keeps each
  // tone in its channel, bank 1 (Gaussian) leaks it into the neighbours.
  task automatic ratio_checks();
    u_ring.ready_percent = 100;
    u_ring.gap_percent = 0;
    for (int c = 0; c < 8; c++)
      u_ring.coef_write(6'(c), case_coef[c]);
    for (int from = 2; from <= 5; from++)
      for (int to = 2; to <= 5; to++)
        if (from != to)
          u_ring.stitch_write(6'(8 * from + to), 32'h0);
    mix_on = 1;
    second_best_handoffs();
    hold_window_checks();
    threshold_edge_checks(1000.0);
    threshold_edge_checks(1370.0);
    ratio_edge_checks();
    mix_on = 0;
  endtask

  function automatic bit have_record(longint frame);
    return u_trace.live_table_frame[int'(frame % 4096)] == frame;
  endfunction

  function automatic logic [63:0] live_record(longint frame);
    return u_trace.live_table[int'(frame % 4096)];
  endfunction

  task automatic set_tones(real channel0, real level0, real channel1, real level1, real channel2, real level2);
    mix_channel = '{channel0, channel1, channel2};
    mix_level = '{level0, level1, level2};
  endtask

  // Records from first on must hop between the top channel and the second
  // one in every frame. The second channel's frequency, and its phase where
  // known, are those of its tone. The top channel keeps one phase, as all
  // its records fall on one frame parity.
  task automatic expect_hops(longint first, logic [2:0] top, logic [2:0] second, logic [17:0] second_frequency,
                             logic [15:0] second_phase, bit second_phase_known, string what);
    logic [63:0] record;
    logic [2:0]  previous = 0;
    logic [15:0] top_phase;
    bit          top_seen = 0;
    logic signed [17:0] frequency_error;
    logic signed [15:0] phase_error;

    wait_record(first + 16);
    for (longint frame = first; frame < first + 16; frame++) begin
      record = live_record(frame);
      check(have_record(frame) && (record[51:49] == top || record[51:49] == second) && record[51:49] != previous
            && record[45],
            $sformatf("%s: frame %0d is %h, expected a hop between channels %0d and %0d", what, frame, record,
                      top, second));
      if (!have_record(frame))
        continue;
      previous = record[51:49];
      if (record[51:49] == second) begin
        frequency_error = record[28:11] - second_frequency;
        phase_error = record[44:29] - second_phase;
        check(frequency_error >= -16 && frequency_error <= 16,
              $sformatf("%s: frame %0d in channel %0d reads frequency %h, expected %h", what, frame, second,
                        record[28:11], second_frequency));
        check(!second_phase_known || (phase_error >= -32 && phase_error <= 32),
              $sformatf("%s: frame %0d in channel %0d reads phase %h, expected %h", what, frame, second,
                        record[44:29], second_phase));
      end else if (record[51:49] == top) begin
        if (!top_seen)
          top_phase = record[44:29];
        top_seen = 1;
        phase_error = record[44:29] - top_phase;
        check(phase_error >= -32 && phase_error <= 32,
              $sformatf("%s: frame %0d in channel %0d reads phase %h, and %h earlier", what, frame, top,
                        record[44:29], top_phase));
      end
    end
  endtask

  // Handoffs to the second strongest passing channel. A HANDOFF_RATIO below
  // 16 lets a weaker channel overtake the tracked one, so the tracker hops
  // in every frame. Away from the strongest channel it takes the second
  // entry of the sorted readings. Channel 4 enters that entry directly when
  // channel 2 is the strongest, and a weaker channel 7, sorted after it,
  // must leave it there. Channel 2 is pushed down into it when channel 5 is
  // the strongest. Stitching entries among these channels are 0, so each
  // record shows its channel's own phase.
  task automatic second_best_handoffs();
    logic [63:0] record;
    logic [15:0] phase2;

    u_ring.reg_write(THRESHOLD, 32'h400);
    u_ring.reg_write(HANDOFF_RATIO, 32'h40);
    set_tones(2.0, 900.0, 4.2, 700.0, 7.0, 300.0);
    start_channelizer(32'h1);
    wait_record(u_trace.first_frame_max + 8);
    record = u_trace.last_live;
    check(record[51:49] == 3'd2 && !record[45], $sformatf("channel 2 not held on its own: %h", record));
    phase2 = record[44:29];

    // A setting acts from a frame boundary after the command crosses, well
    // within six frames
    u_ring.reg_write(HANDOFF_RATIO, 32'hb);
    expect_hops(command_frame() + 6, 3'd2, 3'd4, 18'h2199a, 0, 0, "HANDOFF_RATIO 11, channel 2 strongest");

    // Channel 5 strongest, channel 2 second
    u_ring.reg_write(HANDOFF_RATIO, 32'h40);
    set_tones(2.0, 800.0, 4.2, 0.0, 5.0, 1000.0);
    wait_frames(16);
    u_ring.reg_write(HANDOFF_RATIO, 32'h9);
    expect_hops(command_frame() + 6, 3'd5, 3'd2, 18'h10000, phase2, 1, "HANDOFF_RATIO 9, channel 5 strongest");

    u_ring.reg_write(HANDOFF_RATIO, 32'h40);
    stop_channelizer(32'h1);
    wait_frames(2 * taps + 8);
  endtask

  // A held channel must read within 0.75 of a channel spacing from its
  // centre, which the monitor checks on every held record. With
  // HANDOFF_RATIO 0 no channel overtakes another, and through the Gaussian
  // bank a tone far from a centre still clears THRESHOLD, so the hold window
  // alone ends each hold. The tone moves from channel 2 down to 1.15, where
  // channel 1 must have taken over, and then up to 2.85, through channel 2
  // into channel 3.
  task automatic sweep_tone(real to, int frames);
    real from = mix_channel[0];
    for (int i = 1; i <= frames; i++) begin
      mix_channel[0] = from + (to - from) * i / frames;
      wait_frames(1);
    end
  endtask

  task automatic hold_window_checks();
    u_ring.reg_write(THRESHOLD, 32'h20);
    u_ring.reg_write(HANDOFF_RATIO, 32'h0);
    set_tones(2.0, 1500.0, 0.0, 0.0, 0.0, 0.0);
    start_channelizer(32'h3);
    wait_record(u_trace.first_frame_max + 8);
    check(u_trace.last_live[51:49] == 3'd2, $sformatf("tone in channel 2 not tracked: %h", u_trace.last_live));
    sweep_tone(1.15, 68);
    wait_frames(12);
    check(u_trace.last_live[51:49] == 3'd1,
          $sformatf("tone at 1.15 channels tracked in channel %0d", u_trace.last_live[51:49]));
    sweep_tone(2.85, 136);
    wait_frames(12);
    check(u_trace.last_live[51:49] == 3'd3,
          $sformatf("tone at 2.85 channels tracked in channel %0d", u_trace.last_live[51:49]));
    u_ring.reg_write(HANDOFF_RATIO, 32'h40);
    stop_channelizer(32'h3);
    wait_frames(2 * taps + 8);
  endtask

  // THRESHOLD at the edge of a tracked magnitude. The arbiter passes a
  // channel whose magnitude reaches THRESHOLD, and the tracker holds one by
  // the same rule, so a tone alone in channel 2 must stay tracked with
  // THRESHOLD at its magnitude and be lost one above. We first find the
  // magnitude by acquisitions from an empty track, which the arbiter's test
  // alone decides.
  task automatic threshold_result(logic [19:0] value, output longint from, output int tracked, output int lost);
    u_ring.reg_write(THRESHOLD, {12'd0, value});
    from = current_frame() + 4;
    wait_record(from + 12);
    tracked = 0;
    lost = 0;
    for (longint frame = from; frame <= from + 12; frame++)
      if (have_record(frame) && live_record(frame)[51:49] == 3'd2)
        tracked++;
      else
        lost++;
  endtask

  // A THRESHOLD write whose last flit lands at a chosen position of its
  // frame (any with residue < 0), and the first frame after it that is
  // tracked in channel
  task automatic timed_threshold(logic [19:0] value, logic [2:0] channel, inout int residue, output int lead);
    longint smp_edge;
    longint frame;
    int     idle;
    plan_send(7, residue, cycle + 16, idle, smp_edge);
    residue = int'((smp_edge - frame0) % 8);
    u_ring.idle(idle);
    u_ring.reg_write(THRESHOLD, {12'd0, value});
    check(command_edge() == smp_edge, "THRESHOLD write not taken at the planned clk_ring edge");
    frame = (smp_edge - frame0) >>> 3;
    wait_record(frame + 12);
    lead = -1;
    for (int k = 0; k <= 12 && lead < 0; k++)
      if (have_record(frame + k) && live_record(frame + k)[51:49] == channel)
        lead = k;
  endtask

  task automatic threshold_edge_checks(real level);
    logic [19:0] low;
    logic [19:0] high;
    logic [19:0] middle;
    logic [19:0] magnitude;
    longint      from;
    int          tracked;
    int          lost;
    int          residue = -1;
    int          acquire_lead;
    int          lose_lead;

    u_ring.reg_write(THRESHOLD, 32'h400);
    set_tones(2.0, level, 0.0, 0.0, 0.0, 0.0);
    start_channelizer(32'h1);
    wait_record(u_trace.first_frame_max + 8);
    check(u_trace.last_live[51:49] == 3'd2, $sformatf("tone in channel 2 not tracked: %h", u_trace.last_live));
    low = {u_trace.last_live[10:0], 9'd0};
    high = low + 20'd512;
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      threshold_result(20'hfffff, from, tracked, lost);
      check(tracked == 0, $sformatf("channel 2 tracked in %0d frames with THRESHOLD 0xfffff", tracked));
      threshold_result(middle, from, tracked, lost);
      if (tracked > 0)
        low = middle;
      else
        high = middle;
    end
    magnitude = low;
    $display("tone of level %0.0f: magnitude %h in channel 2", level, magnitude);

    for (int step = -1; step <= 1; step++) begin
      threshold_result(magnitude + 20'(step), from, tracked, lost);
      check(step > 0 ? tracked == 0 : lost == 0,
            $sformatf("magnitude %h with THRESHOLD %h: channel 2 tracked in %0d and lost in %0d frames from %0d",
                      magnitude, magnitude + 20'(step), tracked, lost, from));
    end

    // Both settings act at the same frame boundary. A write at a given
    // position of its frame starts the acquisition, seen by the arbiter
    // alone, and the loss, which needs the tracker too, the same number of
    // frames after it. We try every other position to keep the run short.
    for (int i = 0; i < 4; i++) begin
      if (i > 0)
        residue = (residue + 2) % 8;
      timed_threshold(magnitude, 3'd2, residue, acquire_lead);
      timed_threshold(magnitude + 20'd1, 3'd0, residue, lose_lead);
      $display("THRESHOLD written at position %0d of a frame: acquired %0d and lost %0d frames later", residue,
               acquire_lead, lose_lead);
      check(acquire_lead >= 1 && acquire_lead == lose_lead,
            $sformatf("THRESHOLD written at position %0d of a frame: acquired %0d but lost %0d frames later",
                      residue, acquire_lead, lose_lead));
    end
    stop_channelizer(32'h1);
    wait_frames(2 * taps + 8);
  endtask

  // All three resets at arbitrary phases in mid-traffic
  task automatic run_all_reset();
    logic [31:0] value;
    power_up();
    load_case("workload");
    configure_case();
    play_case(case_frames, 0);
    wait_frame(stimulus_start + 32);
    u_trace.compare_frames = 32;
    odd_commands_before_reset();

    fork
      begin
        smp_phase();
        rst_smp_n = 0;
      end
      begin
        fab_phase();
        rst_fab_n = 0;
      end
      begin
        ring_phase();
        rst_ring_n = 0;
      end
    join
    frame0 = -1;
    stimulus_start = -1;
    wait_cycles(4);
    u_trace.smp_reset_seen();
    u_trace.held_pending = 0;
    wait_ring_cycles(RESET_RING_CYCLES);
    u_ring.drive_point();
    rst_ring_n = 1;
    @(posedge clk_fab);
    #(quarter_ns);
    rst_fab_n = 1;
    wait_cycles(16);
    rst_smp_n = 1;
    u_ring.idle(4);

    for (int r = 0; r <= 12; r++)
      u_ring.reg_expect(8'(r), RESET_VALUE[r], "after all resets");
    write_case_registers();
    start_channelizer(case_regs[0]);
    play_case(48, 0);
    u_trace.compared_live = 0;
    wait_case(48, 0);
    check(u_trace.compared_live == 48, $sformatf("%0d records compared after the resets", u_trace.compared_live));

    // Reset pairs, with the channelizer stopped and its records out
    stop_channelizer(case_regs[0]);
    wait_frames(40);
    stimulus_start = -1;
    reset_pairs();
  endtask

  // The rounding case, then rst_smp_n at every position of a frame while a
  // second channel passes beside the tracked one
  task automatic run_rounding();
    logic [31:0] value;
    logic [31:0] control;

    u_ring.ready_percent = 60;
    u_ring.gap_percent = 10;
    run_model_case("rounding");
    u_ring.ready_percent = 100;
    u_ring.gap_percent = 0;

    control = 32'(case_regs[0][3:1]) << 1 | 32'h1;
    tones_on = 1;
    for (int position = 0; position < 8; position++) begin
      // Channel 2 acquired alone, then held beside a stronger channel 5
      rise_at = -1;
      start_channelizer(control);
      wait_frames(2 * taps + 8);
      rise_at = cycle;
      wait_frames(40);
      u_ring.reg_read(STATUS, value);
      check(value[10:8] == 3'd2, $sformatf("STATUS %h: channel 2 not held before reset %0d", value, position));

      // Reset at this position of a frame
      wait_frame(current_frame() + 1);
      repeat (position)
        @(posedge clk_smp);
      #(period_ns * fraction(0.15, 0.85));
      rst_smp_n = 0;
      frame0 = -1;
      wait_cycles(4);
      u_trace.smp_reset_seen();
      wait_cycles(RESET_CYCLES);
      smp_point();
      rst_smp_n = 1;
      u_ring.reg_expect(STATUS, 0, $sformatf("after rst_smp_n at position %0d", position));
      u_ring.reg_expect(CONTROL, 0, $sformatf("after rst_smp_n at position %0d", position));
    end

    // Dumps that meet new readings. Channel 2 is on its own, so it is tracked
    // again after each restart and its words in the second history memory
    // are checked against the live records.
    rise_at = -1;
    start_channelizer(control);
    wait_frames(2 * taps + 8);
    u_ring.reg_write(POST_TRIGGER, 32'h0);
    u_ring.reg_write(COMMAND, 32'h2);
    u_trace.hist_open = 1;
    wait_frames(132);

    // Trigger while running, then a stop and a restart during the dump
    u_ring.reg_write(COMMAND, 32'h1);
    wait_frames(8);
    stop_channelizer(control);
    wait_frames(4);
    start_channelizer(control);
    wait_dump("trigger while running");

    // Stopped while armed, triggered, and restarted at once
    u_ring.reg_write(COMMAND, 32'h2);
    u_trace.hist_open = 1;
    wait_frames(132);
    stop_channelizer(control);
    wait_frames(6);
    u_ring.reg_write(COMMAND, 32'h1);
    start_channelizer(control);
    wait_dump("trigger while stopped");
    tones_on = 0;
  endtask

  // The dump under way when called must finish
  task automatic wait_dump(string what);
    logic [31:0] value;
    int          dumps_before = u_trace.dumps;
    for (int i = 0; i < 200 && u_trace.dumps == dumps_before; i++)
      wait_frames(4);
    check(u_trace.dumps == dumps_before + 1, {"no dump after a ", what});
    wait_frames(4);
    u_ring.reg_read(STATUS, value);
    check(value[5:0] == 6'b100001 && value[10:8] == 3'd2,
          $sformatf("STATUS %h after the dump (%s)", value, what));
  endtask

  // The handoff case again, with entry (2, 5) rewritten while its loops hand
  // off through it every 36 frames. The ring times of the write's first flit
  // and of the read response's first flit go to the monitor as they happen.
  localparam logic [5:0] MET_ENTRY = 6'd21;

  int stitch_watch = 0;

  always @(u_ring.in_first_time)
    if (stitch_watch == 1)
      u_trace.write_time = u_ring.in_first_time;

  always @(u_ring.out_first_time)
    if (stitch_watch == 2)
      u_trace.answer_time = u_ring.out_first_time;

  task automatic stitch_meeting();
    logic [27:0] new_value = case_stitch[MET_ENTRY] ^ 28'ha5c3e1f;
    logic [31:0] value;

    u_trace.stitch_table = case_stitch;
    start_channelizer(case_regs[0]);
    play_case(case_frames, 0);
    u_trace.compared_live = 0;
    u_trace.stitch_start(MET_ENTRY, case_stitch[MET_ENTRY], new_value);

    wait_frame(stimulus_start + 694);
    stitch_watch = 1;
    u_ring.stitch_write(MET_ENTRY, {4'hf, new_value});
    stitch_watch = 2;
    u_ring.stitch_read(MET_ENTRY, value);
    stitch_watch = 0;
    check(value == {4'h0, new_value}, $sformatf("stitching entry %0d reads %h after the write", MET_ENTRY, value));

    wait_case(case_frames, 0);
    expect_compared(case_frames, 0);
    $display("entry %0d: %0d handoffs on the old entry and %0d on the new one where due, %0d old and %0d new in between, %0d frames with the new offset",
             MET_ENTRY, u_trace.meetings_old, u_trace.meetings_new, u_trace.meetings_either_old,
             u_trace.meetings_either_new, u_trace.offset_frames);
    check(u_trace.meetings_old >= 2 && u_trace.meetings_new >= 4,
          "too few handoffs through the rewritten entry on either side of the write");
    u_trace.stitch_on = 0;
  endtask

  // A restart must acquire afresh. The reference records come from a start
  // on steady tones in channels 2 and 5. The same tones return after channel
  // 5 hands off to 2 and channel 2 is held with the offset of entry (5, 2),
  // and each restart must give the reference records again.
  logic [63:0] reference [2];

  task automatic tracked_with_offset(string what);
    logic [31:0] value;
    int          handoffs_before = u_trace.handoffs;
    u_ring.reg_write(HANDOFF_RATIO, 32'h10);
    ramp_pair(1100.0, 900.0);
    check(u_trace.handoffs > handoffs_before, {"no handoff to channel 2 before the ", what});
    u_ring.reg_write(HANDOFF_RATIO, 32'h0);
    ramp_pair(700.0, 900.0);
    u_ring.reg_read(STATUS, value);
    check(value[10:8] == 3'd2, $sformatf("STATUS %h: channel 2 not held before the %s", value, what));
  endtask

  task automatic expect_reference(string what);
    longint      first = u_trace.first_frame_min;
    int          seen = 0;
    logic [63:0] record;
    wait_frames(2 * taps + 24);
    for (longint frame = first; frame <= u_trace.last_frame; frame++) begin
      if (u_trace.live_table_frame[int'(frame % 4096)] != frame)
        continue;
      record = u_trace.live_table[int'(frame % 4096)];
      check(record[51:49] == reference[frame % 2][51:49] && record[45] == 0
            && record[44:0] == reference[frame % 2][44:0],
            $sformatf("after the %s, frame %0d is %h, expected %h", what, frame, record, reference[frame % 2]));
      seen++;
    end
    check(seen >= 8, $sformatf("%0d records after the %s", seen, what));
  endtask

  task automatic run_restart();
    logic [31:0] control;
    logic [31:0] value;
    longint      old_frame0;
    longint      marker;

    power_up();
    load_case("rounding");
    control = 32'(case_regs[0][3:1]) << 1 | 32'h1;
    for (int c = 0; c < 8; c++)
      u_ring.coef_write(6'(8 * case_regs[0][3:1] + c), case_coef[8 * case_regs[0][3:1] + c]);
    for (int a = 0; a < 64; a++)
      u_ring.stitch_write(6'(a), 32'(case_stitch[a]));
    u_ring.reg_write(HANDOFF_RATIO, 32'h0);

    // Reference
    pair_on = 1;
    pair_from = '{700.0, 900.0};
    pair_to = '{700.0, 900.0};
    start_channelizer(control);
    wait_frames(2 * taps + 14);
    for (int i = 0; i < 2; i++)
      reference[(u_trace.last_frame - i) % 2] = u_trace.live_table[int'((u_trace.last_frame - i) % 4096)];
    check(reference[0][51:49] == 3'd5 && reference[1][51:49] == 3'd5 && u_trace.handoffs == 0,
          $sformatf("reference records %h %h", reference[0], reference[1]));

    // Stop and start
    tracked_with_offset("stop");
    stop_channelizer(control);
    wait_frames(8);
    u_ring.reg_read(STATUS, value);
    check(value[10:8] == 3'd2, $sformatf("STATUS %h: the stop did not keep channel 2", value));
    start_channelizer(control);
    expect_reference("restart");

    // rst_smp_n, released so that the frames meet the tones as before. Bit
    // 11 is set before it, and a check that never settles is left open
    // across it.
    tracked_with_offset("sample reset");
    marker = current_frame() + 4;
    mark_frame(marker);
    mark_frame(marker + 1, 6);
    wait_record(marker + 3);
    check(u_trace.check_open(), "no open settling check before rst_smp_n");
    expect_restarted(1, "after markers in consecutive frames, before rst_smp_n");
    old_frame0 = frame0;
    smp_phase();
    rst_smp_n = 0;
    frame0 = -1;
    wait_cycles(4);
    u_trace.smp_reset_seen();
    wait_cycles(RESET_CYCLES);
    smp_point();
    while ((cycle + 7 + ((cycle + 7) % 2 == 0) - old_frame0) % 16 != 0)
      smp_point();
    rst_smp_n = 1;
    u_ring.reg_expect(STATUS, 0, "after rst_smp_n");
    u_ring.reg_write(HANDOFF_RATIO, 32'h0);
    start_channelizer(control);
    expect_reference("sample reset");
    settling_checks(control);
    restarted_checks();
    restart_frame_checks(control);
    timeout_off_checks();
    unrecorded_marker_checks(control);
    lowered_timeout_checks();
    pair_on = 0;
    settle_read_checks();
  endtask

  // Settling on the steady tone of channel 5, whose readings stay within
  // SETTLE_WINDOW of the channel centre. A check then settles exactly
  // SETTLE_DWELL - 1 frames after its marker.
  localparam logic [31:0] CENTRE_1 = 32'h08000;
  localparam logic [31:0] CENTRE_5 = 32'h28000;
  localparam logic [31:0] WINDOW = 32'h200;

  task automatic settle_registers(logic [31:0] target, logic [31:0] dwell, logic [31:0] timeout);
    u_ring.reg_write(SETTLE_TARGET, target);
    u_ring.reg_write(SETTLE_DWELL, dwell);
    u_ring.reg_write(SETTLE_TIMEOUT, timeout);
    u_ring.reg_expect(SETTLE_TIMEOUT, timeout);
    wait_frames(2);
  endtask

  // A marker in each of count frames from four frames on
  task automatic place_markers(output longint frame, input int count);
    frame = current_frame() + 4;
    marker_at = frame0 + 8 * frame + 3;
    next_marker_at = count > 1 ? frame0 + 8 * (frame + 1) + 6 : -1;
  endtask

  task automatic expect_steady(longint first, longint last);
    logic [63:0] record;
    for (longint frame = first; frame <= last; frame++) begin
      record = u_trace.live_table[int'(frame % 4096)];
      check(u_trace.live_table_frame[int'(frame % 4096)] == frame && record[51:49] == 3'd5
            && record[28:11] + WINDOW >= CENTRE_5 && record[28:11] <= CENTRE_5 + WINDOW,
            $sformatf("frame %0d: record %h is not the steady channel 5 tone", frame, record));
    end
  endtask

  task automatic settling_checks(logic [31:0] control);
    longint marker;
    longint settled;
    logic [15:0] time_frames;

    u_ring.reg_write(SETTLE_WINDOW, WINDOW);

    // One marker, settled after 48 frames in the window
    settle_registers(CENTRE_5, 48, 32'hffff);
    place_markers(marker, 1);
    expect_settle(32'h0, marker, marker + 46, "between a marker and its settle");
    expect_restarted(0, "after the first marker since rst_smp_n, with a check open across the reset");
    expect_settle(32'h1002f, marker + 47, -1, "after a settle");
    check(u_trace.settled_frame == marker + 47,
          $sformatf("marker in frame %0d settled in frame %0d, expected %0d", marker, u_trace.settled_frame,
                    marker + 47));
    expect_steady(marker, marker + 47);

    // Markers in two consecutive frames; the second restarts the check
    place_markers(marker, 2);
    expect_settle(32'h0, marker + 1, marker + 47, "after markers in two consecutive frames");
    expect_restarted(1, "after markers in consecutive frames that do not settle");
    u_ring.reg_write(COMMAND, 32'hfffffff9);
    expect_restarted(1, "after a COMMAND write of every bit but the clear");
    expect_settle(32'h1002f, marker + 48, -1, "after the settle that followed two markers");
    check(u_trace.settled_frame == marker + 48,
          $sformatf("markers in frames %0d and %0d settled in frame %0d, expected %0d", marker, marker + 1,
                    u_trace.settled_frame, marker + 48));
    expect_steady(marker, marker + 48);

    // Settled in the marker frame
    settle_registers(CENTRE_5, 1, 32'hffff);
    place_markers(marker, 1);
    expect_settle(32'h10000, marker, -1, "after a settle in the marker frame");
    check(u_trace.settled_frame == marker,
          $sformatf("marker in frame %0d with SETTLE_DWELL 1 settled in frame %0d", marker, u_trace.settled_frame));
    expect_restarted(1, "after a marker that restarts a settled check, with bit 11 set before");
    clear_restarted("after COMMAND clear");

    // Markers in two consecutive frames, the first settled in its own frame
    place_markers(marker, 2);
    expect_settle(32'h10000, marker + 1, -1, "after two markers that each settle in their frame");
    check(u_trace.live_table[int'(marker % 4096)][48] && u_trace.settled_frame == marker + 1,
          $sformatf("markers in frames %0d and %0d with SETTLE_DWELL 1 settled in frame %0d", marker, marker + 1,
                    u_trace.settled_frame));
    expect_restarted(0, "after consecutive markers, the first settled in its own frame");

    // Timeout far from the tone, then a late settle that keeps the flag
    settle_registers(CENTRE_1, 8, 48);
    place_markers(marker, 1);
    expect_settle(32'h0, marker, marker + 47, "before a timeout");
    expect_settle(32'h20000, marker + 48, -1, "after a timeout");
    check(u_trace.timeout_frame == marker + 48,
          $sformatf("marker in frame %0d timed out in frame %0d, expected %0d", marker, u_trace.timeout_frame,
                    marker + 48));
    expect_restarted(0, "after a marker that restarts a check settled in its own frame");
    u_ring.reg_write(SETTLE_TARGET, CENTRE_5);
    for (int i = 0; i < 40 && u_trace.settled_frame < 0; i++)
      wait_frames(1);
    settled = u_trace.settled_frame;
    time_frames = 16'(settled - marker);
    check(settled > marker + 48, $sformatf("no settle after the timeout of the marker in frame %0d", marker));
    expect_settle({14'd0, 2'b11, time_frames}, settled, -1, "after a settle that followed a timeout");

    // A stop keeps flags and time, and the restart clears the flags alone.
    // The target is moved off the tone and the timeout out of reach, so
    // no flag can rise again before the next marker.
    settle_registers(CENTRE_1, 8, 32'hffff);
    stop_channelizer(control);
    wait_frames(2 * taps + 8);
    u_ring.reg_expect(SETTLE_TIME, {14'd0, 2'b11, time_frames}, "after a stop");
    start_channelizer(control);
    expect_settle({16'd0, time_frames}, u_trace.first_frame_min, -1, "after a restart of the channelizer");
  endtask

  // Bit 11 where a marker restarts a check in the frame in which it would
  // settle or time out, and one frame later. With the target on the tone a
  // check settles SETTLE_DWELL - 1 frames after its marker, and with the
  // target on channel 1 it times out SETTLE_TIMEOUT frames after it.
  task automatic restarted_checks();
    longint marker;

    // Restarted in the frame of its settle, then in the frame after it
    settle_registers(CENTRE_5, 8, 32'hffff);
    marker = current_frame() + 4;
    mark_frame(marker);
    mark_frame(marker + 7);
    wait_record(marker + 9);
    check(!record_of(marker + 6)[48] && !record_of(marker + 7)[48],
          $sformatf("markers in frames %0d and %0d: settled before the second", marker, marker + 7));
    expect_restarted(1, "after a marker in the frame in which the check would settle");
    clear_restarted("after COMMAND clear");

    marker = current_frame() + 4;
    mark_frame(marker);
    mark_frame(marker + 8);
    wait_record(marker + 10);
    check(record_of(marker + 7)[48] && !record_of(marker + 8)[48],
          $sformatf("markers in frames %0d and %0d: no settle in frame %0d", marker, marker + 8, marker + 7));
    expect_restarted(0, "after a marker in the frame after a settle");

    // Restarted in the frame of its timeout, then in the frame after it
    settle_registers(CENTRE_1, 8, 32'h8);
    marker = current_frame() + 4;
    mark_frame(marker);
    mark_frame(marker + 8);
    wait_record(marker + 10);
    check(!record_of(marker + 7)[47] && !record_of(marker + 8)[47],
          $sformatf("markers in frames %0d and %0d: timed out before the second", marker, marker + 8));
    expect_restarted(1, "after a marker in the frame in which the check would time out");
    clear_restarted("after COMMAND clear");

    marker = current_frame() + 4;
    mark_frame(marker);
    mark_frame(marker + 9);
    wait_record(marker + 11);
    check(record_of(marker + 8)[47] && !record_of(marker + 9)[47],
          $sformatf("markers in frames %0d and %0d: no timeout in frame %0d", marker, marker + 9, marker + 8));
    expect_restarted(0, "after a marker in the frame after a timeout");
  endtask

  // The live record of a frame, unknown when it was not taken
  function automatic logic [63:0] record_of(longint frame);
    if (u_trace.live_table_frame[int'(frame % 4096)] != frame)
      return 'x;
    return u_trace.live_table[int'(frame % 4096)];
  endfunction

  // A start whose CONTROL write is handed over at a planned clk_smp edge, at
  // a position in its frame (any with residue < 0). The first
  // record then lies a fixed number of frames after the frame of that edge
  // for every start at the same position.
  task automatic timed_start(logic [31:0] control, int residue, output int placed, output longint write_frame);
    int     idle;
    longint smp_edge;
    plan_send(7, residue, cycle + 16, idle, smp_edge);
    u_ring.idle(idle);
    start_channelizer(control);
    check(command_edge() == smp_edge, "CONTROL write not taken at the planned clk_ring edge");
    placed = int'((smp_edge - frame0) % 8);
    write_frame = (smp_edge - frame0) >>> 3;
  endtask

  // Frame of the first record after the last start
  task automatic first_record(output longint first);
    first = -1;
    wait_record(u_trace.first_frame_max + 2);
    for (longint frame = u_trace.first_frame_max; frame >= u_trace.first_frame_min; frame--)
      if (u_trace.live_table_frame[int'(frame % 4096)] == frame)
        first = frame;
    check(first >= 0, "no record after a start");
  endtask

  // Bit 11 over a restart of the channelizer. SETTLE_TIMEOUT 0 and a target
  // on channel 1 keep every check open, so each marker that finds a check
  // running sets the flag. The channelizer starts at the frame boundary
  // that follows the CONTROL write, and the check restarts 2 x TAPS + 2
  // frames later, in the frame of the first record.
  task automatic restart_frame_checks(logic [31:0] control);
    longint marker;
    longint write_frame;
    longint first;
    longint restart;
    int     residue;
    int     lead;

    // The timeout off keeps a check open, and the next marker restarts it
    settle_registers(CENTRE_1, 8, 32'h0);
    marker = current_frame() + 4;
    mark_frame(marker);
    mark_frame(marker + 40);
    wait_record(marker + 41);
    for (longint frame = marker; frame < marker + 40; frame++)
      check(record_of(frame)[48:47] === 2'b00,
            $sformatf("frame %0d of a check with SETTLE_TIMEOUT 0: record %h", frame, record_of(frame)));
    expect_restarted(1, "after a marker 40 frames on with SETTLE_TIMEOUT 0");

    // Set over a stop and a start. The start gives the lead from the frame
    // of the write to the first record.
    check(u_trace.check_open(), "no open check before the stop");
    stop_channelizer(control);
    wait_frames(2 * taps + 8);
    expect_restarted(1, "after a stop");
    timed_start(control, -1, residue, write_frame);
    first_record(first);
    lead = int'(first - write_frame);
    $display("CONTROL written at position %0d of frame %0d, first record in frame %0d", residue, write_frame,
             first);
    expect_restarted(1, "after a start");
    clear_restarted("after COMMAND clear");

    // First marker after the start, though the check before the stop was
    // left open
    marker = current_frame() + 4;
    mark_frame(marker);
    wait_record(marker + 2);
    expect_restarted(0, "after the first marker since a start");

    // A marker in the frame of the first record. It starts a check that the
    // next marker finds open.
    check(u_trace.check_open(), "no open check before the stop");
    stop_channelizer(control);
    wait_frames(2 * taps + 8);
    timed_start(control, residue, residue, write_frame);
    mark_frame(write_frame + lead);
    first_record(first);
    check(first == write_frame + lead && record_of(first)[55] === 1'b1,
          $sformatf("first record in frame %0d, expected a marked record in frame %0d", first, write_frame + lead));
    expect_restarted(0, "after a marker in the frame of the first record after a start");
    marker = current_frame() + 4;
    mark_frame(marker);
    wait_record(marker + 2);
    expect_restarted(1, "after a marker that restarts the check of the first record's frame");
    clear_restarted("after COMMAND clear");

    // A marker in the frame at whose start the channelizer starts
    check(u_trace.check_open(), "no open check before the stop");
    stop_channelizer(control);
    wait_frames(2 * taps + 8);
    timed_start(control, residue, residue, write_frame);
    restart = write_frame + lead - 2 * taps - 2;
    mark_frame(restart);
    first_record(first);
    check(first == write_frame + lead, $sformatf("first record in frame %0d, expected %0d", first,
                                                 write_frame + lead));
    expect_restarted(0, "after a marker in the frame at whose start the channelizer starts");

    // That marker came before the first record, so it began no check and
    // the next marker finds none running
    marker = current_frame() + 4;
    mark_frame(marker);
    wait_record(marker + 2);
    expect_restarted(0, "after the marker that follows one in the frame at whose start the channelizer starts");
    clear_restarted("after COMMAND clear");
  endtask

  // Frames without a live record do not reach the settling check: those
  // while the channelizer is stopped, and those between a start and its
  // first record. A check that settled 3 frames after its marker reads
  // 0x10003, and the restart in the frame of the first record clears the
  // flags and keeps the time. A marker that began a check would put the
  // time back to 0.
  task automatic unrecorded_marker_checks(logic [31:0] control);
    longint marker;
    longint write_frame;
    longint first;
    int     residue;
    int     lead;
    logic [31:0] value;

    settle_registers(CENTRE_5, 4, 32'h0);
    marker = current_frame() + 4;
    mark_frame(marker);
    expect_settle(32'h10003, marker + 3, -1, "after a settle 3 frames after its marker");
    clear_restarted("after COMMAND clear");
    settle_registers(CENTRE_1, 8, 32'h0);

    // A marker while stopped
    stop_channelizer(control);
    wait_frames(2 * taps + 8);
    mark_frame(current_frame() + 2);
    wait_frames(6);
    u_ring.reg_expect(SETTLE_TIME, 32'h10003, "after a marker while stopped");

    // Until the first record the flags are those of the last check. The
    // read must return before that record is taken.
    timed_start(control, -1, residue, write_frame);
    u_ring.reg_read(STATUS, value);
    $display("STATUS %h after a start, before the first record", value);
    check(u_trace.last_frame < 0, "STATUS read after a start returned only after the first record");
    check(value[0] === 1'b1 && value[7:6] === 2'b01 && value[11] === 1'b0,
          $sformatf("STATUS %h after a start, before the first record: expected running and settled", value));
    first_record(first);
    lead = int'(first - write_frame);
    expect_settle(32'h3, first, -1, "after the first record of a start");

    // Markers while stopped, at the frame boundary where the channelizer
    // starts and in the frame before the first record, none in that record
    stop_channelizer(control);
    wait_frames(2 * taps + 8);
    mark_frame(current_frame() + 2);
    wait_frames(6);
    timed_start(control, residue, residue, write_frame);
    mark_frame(write_frame + lead - 2 * taps - 2);
    mark_frame(write_frame + lead - 1);
    first_record(first);
    check(first == write_frame + lead && record_of(first)[55] === 1'b0,
          $sformatf("first record in frame %0d, expected one without a marker in frame %0d", first,
                    write_frame + lead));
    expect_settle(32'h3, first, -1, "after markers while stopped and before the first record");
    marker = current_frame() + 4;
    mark_frame(marker);
    wait_record(marker + 2);
    expect_restarted(0, "after the first marker since markers before the first record");
    marker = current_frame() + 4;
    mark_frame(marker);
    wait_record(marker + 2);
    expect_restarted(1, "after a marker that restarts the check of the first marker since the start");
    clear_restarted("after COMMAND clear");
  endtask

  // SETTLE_TIMEOUT written below the age of an open check times it out in
  // the first frame that uses it, and a marker then finds no open check
  task automatic lowered_timeout_checks();
    longint marker;
    longint write_frame;
    longint timed_out = -1;

    settle_registers(CENTRE_1, 8, 32'h400);
    marker = current_frame() + 4;
    mark_frame(marker);
    wait_record(marker + 2);
    clear_restarted("after COMMAND clear");
    wait_record(marker + 40);
    u_ring.reg_write(SETTLE_TIMEOUT, 32'd16);
    write_frame = current_frame();
    wait_record(write_frame + 12);
    for (longint frame = marker; frame <= write_frame + 12 && timed_out < 0; frame++)
      if (record_of(frame)[47] === 1'b1)
        timed_out = frame;
    $display("SETTLE_TIMEOUT 16 written in frame %0d, %0d frames after a marker, times out frame %0d",
             write_frame, write_frame - marker, timed_out);
    check(timed_out >= write_frame && timed_out <= write_frame + 5,
          $sformatf("SETTLE_TIMEOUT 16 written in frame %0d: timeout in frame %0d", write_frame, timed_out));
    for (longint frame = marker; frame <= write_frame + 12 && timed_out >= 0; frame++)
      check(record_of(frame)[48:47] === {1'b0, frame >= timed_out},
            $sformatf("SETTLE_TIMEOUT 16 from frame %0d: record %h of frame %0d", timed_out, record_of(frame),
                      frame));
    expect_settle(32'h20000, timed_out, -1, "after SETTLE_TIMEOUT written below the age of a check");
    marker = current_frame() + 4;
    mark_frame(marker);
    wait_record(marker + 2);
    expect_restarted(0, "after a marker that follows a timeout by a lowered SETTLE_TIMEOUT");
  endtask

  // STATUS bit 11 and the settled flag in one read, where a marker restarts
  // an open check and the new check settles in its own frame. The stimulus
  // is silence with bursts of the channel 5 tone, which through the boxcar
  // bank reaches the window a fixed number of frames after a burst starts.
  // With SETTLE_DWELL 1 that frame settles, and a marker there finds open
  // the check of a marker before the burst.
  int     burst_settle = -1;
  longint burst_end = -1;

  function automatic void play_burst(longint start, int frames);
    for (int i = 0; i < 8 * frames; i++)
      stimulus[i] = {1'b0, 12'(int'(900.0 * $cos(2.0 * 3.14159265358979 * 5.0 * (i % 16) / 16.0 + 0.3)))};
    stimulus_start = start;
    stimulus_frames = frames;
    burst_end = start + frames;
  endfunction

  // Bursts start on even frames, so that each meets the same frame parity
  task automatic burst_calibrate();
    longint start = current_frame() + 6;
    start += start % 2;
    play_burst(start, 8);
    mark_frame(start - 1);
    wait_record(start + 10);
    burst_settle = int'(u_trace.settled_frame - start);
    $display("a burst from frame %0d reaches the window in frame %0d", start, u_trace.settled_frame);
    check(u_trace.settled_frame >= start && burst_settle <= 4,
          $sformatf("burst from frame %0d: settled in frame %0d", start, u_trace.settled_frame));
  endtask

  // A STATUS read whose last flit is taken a chosen number of clk_smp cycles
  // (the offset) after the start of the frame that settles. The first
  // offset in the list that a clk_ring edge allows is taken. The flag is
  // cleared afterwards.
  task automatic settle_read_probe(int offsets [$], output bit placed, output int offset,
                                   output logic [31:0] value);
    longint smp_edge;
    longint candidate;
    longint frame;
    longint start = -1;
    longint planned = -1;
    int     idle = -1;
    int     rank = offsets.size();

    for (int tries = 0; tries < 500 && idle < 0; tries++) begin
      u_ring.drive_point();
      for (int k = 0; k < 48; k++) begin
        smp_edge = planned_edge(3, k);
        if (smp_edge < 0)
          continue;
        for (int i = 0; i < rank; i++) begin
          candidate = smp_edge - offsets[i];
          frame = (candidate - frame0) >>> 3;
          if ((candidate - frame0) % 8 == 0 && (frame - burst_settle) % 2 == 0
              && frame - burst_settle - 8 > current_frame() + 2 && frame - burst_settle >= burst_end + 8) begin
            rank = i;
            idle = k;
            planned = smp_edge;
            start = candidate;
          end
        end
      end
      if (idle < 0)
        u_ring.idle(7);
    end
    placed = 0;
    offset = 0;
    value = 'x;
    if (idle < 0) begin
      fail("no clk_ring edge found for a STATUS read around a settle");
      return;
    end

    frame = (start - frame0) >>> 3;
    play_burst(frame - burst_settle, burst_settle + 2);
    mark_frame(frame - burst_settle - 8);
    mark_frame(frame);
    u_ring.idle(idle);
    u_ring.reg_read(STATUS, value);
    placed = command_edge() == planned;
    offset = int'(planned - start);
    wait_record(frame + 1);
    check(record_of(frame)[55] === 1'b1 && record_of(frame)[48:47] === 2'b10
          && record_of(frame - 1)[48:47] === 2'b00,
          $sformatf("marker frame %0d: records %h %h, expected an open check and then a settle", frame,
                    record_of(frame - 1), record_of(frame)));
    if (placed) begin
      $display("STATUS %h read at offset %0d from the marker frame", value, offset);
      check(value[11] === value[6] && value[7] === 1'b0,
            $sformatf("STATUS %h read at offset %0d from a marker frame that restarts an open check and settles",
                      value, offset));
    end
    u_ring.reg_write(COMMAND, 32'h4);
    wait_frames(4);
    u_trace.clear_restarted();
  endtask

  // Reads before and after the settle, then halving until the step of the
  // settled flag lies between adjacent offsets. Each read must show bit 11
  // equal to the settled flag.
  task automatic settle_read_checks();
    int offsets [$];
    int offset;
    int low = 0;
    int high = 48;
    int middle;
    bit low_found = 0;
    bit high_found = 0;
    bit placed;
    logic [31:0] value;

    settle_registers(CENTRE_5, 1, 32'h0);
    burst_calibrate();
    clear_restarted("before the reads around a settle");

    for (int i = 0; i < 16 && !(low_found && high_found); i++) begin
      offsets.delete();
      for (int step = 0; step < 8; step++)
        offsets.push_back(low_found ? high + step : low - step);
      settle_read_probe(offsets, placed, offset, value);
      if (!placed)
        continue;
      if (!low_found) begin
        low = offset;
        low_found = 1;
        check(value[6] === 1'b0, $sformatf("STATUS %h read at offset %0d: settled already", value, offset));
      end else begin
        high = offset;
        high_found = 1;
        check(value[6] === 1'b1, $sformatf("STATUS %h read at offset %0d: not settled yet", value, offset));
      end
    end
    check(low_found && high_found, "no STATUS reads placed before and after a settle");

    for (int i = 0; i < 40 && low_found && high_found && high - low > 1; i++) begin
      middle = (low + high) / 2;
      offsets.delete();
      for (int distance = 0; distance < high - low; distance++) begin
        if (middle - distance > low)
          offsets.push_back(middle - distance);
        if (middle + distance + 1 < high)
          offsets.push_back(middle + distance + 1);
      end
      settle_read_probe(offsets, placed, offset, value);
      if (!placed)
        continue;
      if (value[6])
        high = offset;
      else
        low = offset;
    end
    check(high - low == 1, $sformatf("STATUS reads did not close on the settle: 0 at offset %0d, 1 at %0d", low,
                                     high));
    $display("settled and bit 11 read 0 at offset %0d and 1 at offset %0d", low, high);
    stimulus_start = -1;
  endtask

  // SETTLE_TIMEOUT 0 turns the timeout off. A check that never settles runs
  // on without a timeout until it settles.
  task automatic timeout_off_checks();
    longint long_check;
    longint settled;

    // Over 2000 frames with no settle and no timeout, then a settle that
    // counts from the marker
    settle_registers(CENTRE_1, 8, 32'h0);
    long_check = current_frame() + 4;
    mark_frame(long_check);
    for (int i = 1; i <= 5; i++)
      expect_settle(32'h0, long_check + 400 * i, -1, $sformatf("%0d frames after a marker with SETTLE_TIMEOUT 0",
                                                               400 * i));
    for (longint frame = long_check; frame <= long_check + 2000; frame++)
      check(u_trace.live_table_frame[int'(frame % 4096)] == frame
            && u_trace.live_table[int'(frame % 4096)][48:47] == 2'b00,
            $sformatf("frame %0d of a check with SETTLE_TIMEOUT 0: record %h", frame,
                      u_trace.live_table[int'(frame % 4096)]));
    u_ring.reg_write(SETTLE_TARGET, CENTRE_5);
    for (int i = 0; i < 40 && u_trace.settled_frame < 0; i++)
      wait_frames(1);
    settled = u_trace.settled_frame;
    check(settled > long_check + 2000, $sformatf("check of frame %0d settled in frame %0d", long_check, settled));
    expect_settle({14'd0, 2'b01, 16'(settled - long_check)}, settled, -1, "after a settle 2000 frames on");

    timeout_write_checks();
  endtask

  // SETTLE_TIMEOUT written during a check acts from the next frame boundary
  // on. A first write of 1, while the timeout is off, times out the check in
  // the first frame that uses it, which gives the lead from the write's last
  // flit to that frame. Writes of 0 timed to the same position in their
  // frame then land one frame before a timeout is due, or in the frame in
  // which it is due.
  task automatic timeout_write_checks();
    longint marker;
    longint smp_edge;
    longint boundary;
    int     idle;
    int     residue;
    int     lead;
    logic [63:0] record;
    logic [31:0] value;

    settle_registers(CENTRE_1, 8, 32'h0);
    place_markers(marker, 1);
    wait_record(marker + 8);
    plan_send(7, -1, cycle + 16, idle, smp_edge);
    residue = int'((smp_edge - frame0) % 8);
    u_ring.idle(idle);
    u_ring.reg_write(SETTLE_TIMEOUT, 32'h1);
    check(command_edge() == smp_edge, "SETTLE_TIMEOUT write not taken at the planned clk_ring edge");
    wait_record(((smp_edge - frame0) >>> 3) + 12);
    boundary = -1;
    for (longint frame = (smp_edge - frame0) >>> 3; frame < ((smp_edge - frame0) >>> 3) + 12 && boundary < 0;
         frame++)
      if (u_trace.live_table[int'(frame % 4096)][47])
        boundary = frame;
    lead = int'(boundary - ((smp_edge - frame0) >>> 3));
    $display("SETTLE_TIMEOUT written at position %0d of frame %0d acts from frame %0d", residue,
             (smp_edge - frame0) >>> 3, boundary);
    check(boundary > 0 && lead >= 1 && lead <= 5,
          $sformatf("SETTLE_TIMEOUT 1 written in frame %0d: timeout in frame %0d", (smp_edge - frame0) >>> 3,
                    boundary));

    for (int late = 0; late < 2; late++) begin
      u_ring.reg_write(SETTLE_TIMEOUT, 32'h2);
      wait_frames(8);
      plan_send(7, residue, cycle + 48, idle, smp_edge);
      boundary = ((smp_edge - frame0) >>> 3) + lead;
      marker = boundary - 2 - late;
      check(frame0 + 8 * marker > cycle + 4, "marker for a timed write lies in the past");
      marker_at = frame0 + 8 * marker + 3;
      next_marker_at = -1;
      u_ring.idle(idle);
      u_ring.reg_write(SETTLE_TIMEOUT, 32'h0);
      check(command_edge() == smp_edge, "SETTLE_TIMEOUT write not taken at the planned clk_ring edge");
      wait_record(boundary + 24);
      for (longint frame = marker; frame <= boundary + 24; frame++) begin
        record = u_trace.live_table[int'(frame % 4096)];
        check(u_trace.live_table_frame[int'(frame % 4096)] == frame && record[47] == (late && frame >= marker + 2),
              $sformatf("SETTLE_TIMEOUT 2, marker in frame %0d, 0 from frame %0d: record %h of frame %0d", marker,
                        boundary, record, frame));
      end
    end
    u_ring.reg_read(STATUS, value);
    check_restarted(value, "after the SETTLE_TIMEOUT writes");
  endtask

  // Words of the last history dump, in dump order, taken where the monitor
  // takes them
  logic [63:0] dump_word [1024];
  int          dump_words = 0;

  always @(negedge clk_smp)
    if (clk_fab == 1'b0 && trc_tvalid === 1'b1 && trc_tready && trc_tdata[63:62] == 2'd1) begin
      dump_word[dump_words % 1024] = trc_tdata;
      dump_words++;
    end

  // Ratio run: the tracker's decision in each frame of a dump, from the
  // channel words of the frame and the channel of the live record before it.
  // The tracked channel is held while it reaches THRESHOLD, reads within its
  // hold window and no other passing channel has 16 times its magnitude
  // above HANDOFF_RATIO times the tracked one's. Otherwise the strongest
  // other passing channel takes over. The words give every magnitude without
  // bit 0, so a frame is judged only where both values of that bit give one
  // outcome. Returns the frames held and handed off, and the held frames in
  // which the nearest passing channel came within 256 of the ratio product.
  task automatic judge_dump_decisions(logic [19:0] threshold, logic [7:0] ratio, output int held,
                                      output int released, output int near);
    held = 0;
    released = 0;
    near = 0;
    for (int index = 1; index < 128; index++) begin
      longint      frame;
      logic [2:0]  tracked;
      logic [2:0]  channel;
      logic [63:0] word;
      logic [19:0] low [8];
      logic        passing [8];
      logic signed [15:0] difference;
      bit          in_window;
      longint      product_low;
      longint      product_high;
      longint      margin;
      bit          overtaken_sure;
      bit          overtaken_maybe;
      logic [2:0]  strongest;
      bit          tie;

      frame = u_trace.dump_base + index;
      if (!have_record(frame - 1) || !have_record(frame))
        continue;
      tracked = live_record(frame - 1)[51:49];
      channel = live_record(frame)[51:49];
      if (tracked == 0)
        continue;

      // Readings of the frame, bit 0 of each magnitude cleared
      for (int k = 1; k <= 7; k++) begin
        word = dump_word[8 * index + k];
        low[k] = {word[18:0], 1'b0};
        passing[k] = word[51];
      end
      word = dump_word[8 * index + tracked];
      difference = word[34:19];
      in_window = difference >= -16'sd24576 && difference < 16'sd24576;
      product_low = longint'(ratio) * low[tracked];
      product_high = longint'(ratio) * (low[tracked] + 1);

      // Ratio test against every other passing channel
      margin = 1 << 30;
      overtaken_sure = 0;
      overtaken_maybe = 0;
      strongest = 0;
      tie = 0;
      for (int k = 1; k <= 7; k++) begin
        if (k == tracked || !passing[k])
          continue;
        if (ratio != 0 && 16 * longint'(low[k]) > product_high)
          overtaken_sure = 1;
        if (ratio != 0 && 16 * (longint'(low[k]) + 1) > product_low)
          overtaken_maybe = 1;
        if (product_low - 16 * (longint'(low[k]) + 1) < margin)
          margin = product_low - 16 * (longint'(low[k]) + 1);
        if (strongest == 0 || low[k] > low[strongest]) begin
          strongest = 3'(k);
          tie = 0;
        end else if (low[k] == low[strongest]) begin
          tie = 1;
        end
      end

      if (low[tracked] >= threshold && in_window && !overtaken_maybe) begin
        held++;
        if (ratio != 0 && margin < 256)
          near++;
        check(channel == tracked,
              $sformatf("frame %0d: channel %0d must be held at HANDOFF_RATIO %0d (magnitudes %p, bit 0 cleared), record %h",
                        frame, tracked, ratio, low, live_record(frame)));
      end else if (low[tracked] + 1 < threshold || !in_window || overtaken_sure) begin
        released++;
        check(tie || channel == strongest,
              $sformatf("frame %0d: channel %0d must hand off to channel %0d at HANDOFF_RATIO %0d (magnitudes %p, bit 0 cleared), record %h",
                        frame, tracked, strongest, ratio, low, live_record(frame)));
      end
    end
  endtask

  // Ratio run: HANDOFF_RATIO 9 at the edge of the ratio test. Tones at the
  // centres of channels 2 and 4 give the same readings in every frame.
  // Channel 2 is the stronger and tracked, and channel 4 rises slowly until
  // 16 times its magnitude passes 9 times that of channel 2, from where the
  // tracker hops in every frame. The frames before are held with the two
  // sides less than 256 apart, so an error of 256 in the product moves the
  // first handoff.
  task automatic ratio_edge_checks();
    int  held;
    int  released;
    int  near;
    int  dumps_before;
    real from;

    u_ring.reg_write(THRESHOLD, 32'h400);
    u_ring.reg_write(HANDOFF_RATIO, 32'h40);
    set_tones(2.0, 1195.5, 4.0, 666.0, 0.0, 0.0);
    start_channelizer(32'h1);
    wait_record(u_trace.first_frame_max + 8);
    check(u_trace.last_live[51:49] == 3'd2, $sformatf("channel 2 not tracked: %h", u_trace.last_live));

    // Armed with the ratio in place, then the sweep and a trigger
    u_ring.reg_write(HANDOFF_RATIO, 32'h9);
    u_ring.reg_write(POST_TRIGGER, 32'h0);
    dumps_before = u_trace.dumps;
    u_ring.reg_write(COMMAND, 32'h2);
    u_trace.hist_open = 1;
    dump_words = 0;
    wait_frames(10);
    from = mix_level[1];
    for (int i = 1; i <= 112; i++) begin
      mix_level[1] = from + 12.0 * i / 112;
      wait_frames(1);
    end
    wait_frames(12);
    u_ring.reg_write(COMMAND, 32'h1);
    wait_new_dump(dumps_before, "a trigger at the ratio edge");

    judge_dump_decisions(20'h400, 8'd9, held, released, near);
    $display("HANDOFF_RATIO 9 at its edge: %0d frames held, %0d handed off, %0d held within 256 of the product",
             held, released, near);
    check(near >= 4 && released >= 4,
          $sformatf("the dump reaches the ratio edge in %0d held frames and %0d handoffs", near, released));

    u_ring.reg_write(HANDOFF_RATIO, 32'h40);
    stop_channelizer(32'h1);
    wait_frames(2 * taps + 8);
  endtask

  // Reset pairs: rst_ring_n and rst_smp_n one after the other, after an
  // odd or an even number of commands since a common reset. The last
  // command is a write of a stitching entry, a coefficient word or
  // THRESHOLD. The memories must keep the written value and THRESHOLD must
  // read its reset value, and no command may be carried out twice.
  localparam logic [5:0] PAIR_ENTRY = 6'd5;
  localparam logic [5:0] PAIR_WORD = 6'd3;
  localparam int PAIR_STEP_PS = 500;
  localparam int PAIR_LAST_PS = 20000;

  // The first reset rises 0.85 of a clk_ring cycle after an edge. Where
  // rst_ring_n follows rst_smp_n after a gap, the two meet in the
  // synchronizers only when rst_ring_n falls before the next clk_ring edge,
  // so this phase leaves 0.75 ns to meet in, two steps wide. Earlier phases
  // leave less.
  localparam real PAIR_PHASE = 0.85;

  logic [31:0]  pair_entry;
  logic [255:0] pair_word;
  string        pair_targets [3] = '{"stitching entry 5", "coefficient word 3", "THRESHOLD"};

  // All three resets at once, which clears the handshake of the crossing
  task automatic common_reset();
    ring_phase();
    rst_smp_n = 0;
    rst_fab_n = 0;
    rst_ring_n = 0;
    frame0 = -1;
    u_trace.smp_reset_seen();
    wait_ring_cycles(RESET_RING_CYCLES);
    u_ring.drive_point();
    rst_ring_n = 1;
    @(posedge clk_fab);
    #(quarter_ns);
    rst_fab_n = 1;
    wait_cycles(12);
    rst_smp_n = 1;
    u_ring.idle(4);
  endtask

  function automatic void set_domain_reset(bit ring, logic level);
    if (ring) begin
      rst_ring_n = level;
    end else begin
      rst_smp_n = level;
      if (!level) begin
        frame0 = -1;
        u_trace.smp_reset_seen();
      end
    end
  endfunction

  // Both resets held for RESET_RING_CYCLES of clk_ring. The first rises at
  // the given fraction of a clk_ring cycle, and the second falls step_ps
  // before that (overlap) or after it (gap).
  task automatic reset_pair(bit ring_first, bit overlap, int step_ps, real phase);
    realtime hold = RESET_RING_CYCLES * ring_period_ns;
    realtime second = overlap ? hold - step_ps / 1000.0 : hold + step_ps / 1000.0;
    @(posedge clk_ring);
    #(ring_period_ns * phase);
    fork
      begin
        set_domain_reset(ring_first, 0);
        #(hold);
        set_domain_reset(ring_first, 1);
      end
      begin
        #(second);
        set_domain_reset(!ring_first, 0);
        #(hold);
        set_domain_reset(!ring_first, 1);
      end
    join
  endtask

  task automatic pair_write(int target);
    logic [31:0] value;
    case (target)
      0: begin
        do
          value = pair_entry ^ $urandom();
        while (value[27:0] == pair_entry[27:0] || value[27:0] == 0);
        pair_entry = value;
        u_ring.stitch_write(PAIR_ENTRY, pair_entry);
      end
      1: begin
        for (int i = 0; i < 8; i++)
          pair_word[32 * i +: 32] = $urandom();
        u_ring.coef_write(PAIR_WORD, pair_word);
      end
      default: u_ring.reg_write(THRESHOLD, 32'h800 | ($urandom() & 32'hfffff));
    endcase
  endtask

  task automatic pair_read(int target, string what);
    logic [31:0]  value;
    logic [255:0] word;
    logic [7:0]   status;
    case (target)
      0: begin
        u_ring.stitch_read(PAIR_ENTRY, value);
        check(value === {4'h0, pair_entry[27:0]},
              $sformatf("stitching entry 5 reads %h %s, expected %h", value, what, {4'h0, pair_entry[27:0]}));
      end
      1: begin
        u_ring.coef_read(PAIR_WORD, word, status);
        check(status === 0 && word === pair_word,
              $sformatf("coefficient word 3 reads %h with status %0d %s, expected %h", word, status, what,
                        pair_word));
      end
      default: u_ring.reg_expect(THRESHOLD, RESET_VALUE[THRESHOLD], what);
    endcase
  endtask

  // Reset pairs in four orders: rst_ring_n first or rst_smp_n first, the
  // other falling before the first one rises (overlap) or after it (gap)
  string pair_first [4] = '{"rst_ring_n", "rst_ring_n", "rst_smp_n", "rst_smp_n"};
  string pair_second [4] = '{"rst_smp_n", "rst_smp_n", "rst_ring_n", "rst_ring_n"};
  string pair_side [4] = '{"before", "after", "before", "after"};
  string pair_kind [4] = '{"overlapping", "after a gap", "overlapping", "after a gap"};
  string parity_name [2] = '{"an even", "an odd"};

  task automatic pair_trial(int target, bit odd, int order, int step_ps, output bit passed);
    int    errors_before = errors + u_ring.errors;
    string what;

    what = $sformatf("after %s falls %0.1f ns %s %s rises, %s number of commands since a common reset",
                     pair_second[order], step_ps / 1000.0, pair_side[order], pair_first[order], parity_name[odd]);
    common_reset();
    if (!odd)
      pair_read(target, "before the last write");
    pair_write(target);
    u_ring.idle(20);
    reset_pair(order < 2, order % 2 == 0, step_ps, PAIR_PHASE);
    u_ring.drive_point();
    u_ring.expect_quiet(10, what);
    pair_read(target, what);
    u_ring.expect_quiet(8, what);
    passed = errors + u_ring.errors == errors_before;
  endtask

  task automatic reset_pairs();
    int failed [2];
    int steps = PAIR_LAST_PS / PAIR_STEP_PS + 1;
    bit passed;

    pair_entry = 32'h0abcdef1;
    u_ring.stitch_write(PAIR_ENTRY, pair_entry);
    for (int i = 0; i < 8; i++)
      pair_word[32 * i +: 32] = $urandom();
    u_ring.coef_write(PAIR_WORD, pair_word);

    for (int target = 0; target < 3; target++)
      for (int order = 0; order < 4; order++) begin
        failed = '{0, 0};
        for (int odd = 1; odd >= 0; odd--)
          for (int step_ps = 0; step_ps <= PAIR_LAST_PS; step_ps += PAIR_STEP_PS) begin
            pair_trial(target, odd, order, step_ps, passed);
            if (!passed)
              failed[odd]++;
          end
        $display("%s last, %s then %s %s: %0d of %0d odd and %0d of %0d even trials failed", pair_targets[target],
                 pair_first[order], pair_second[order], pair_kind[order], failed[1], steps, failed[0], steps);
      end
  endtask

  // Dump order: with trc_tready random during a dump, live records back
  // up behind it, and each must go out before the next history record is
  // offered. The monitor checks that at every live record.
  task automatic dump_with_ready(int percent, string what);
    int hist_before = u_trace.hist_count;
    int dumps_before = u_trace.dumps;
    int waited_before = u_trace.waited_live;
    int waited;

    for (int i = 0; i < 4000 && u_trace.hist_count == hist_before; i++)
      wait_frames(1);
    check(u_trace.hist_count > hist_before, {"no dump began ", what});
    set_ready(percent);
    for (int i = 0; i < 2000 && u_trace.dumps == dumps_before; i++)
      wait_frames(4);
    set_ready(100);
    check(u_trace.dumps == dumps_before + 1, {"the dump did not end ", what});
    waited = u_trace.waited_live - waited_before;
    $display("%0d live records waited during the dump %s", waited, what);
    check(waited >= 100, $sformatf("only %0d live records waited during the dump %s", waited, what));
  endtask

  task automatic dump_order();
    int bank;
    stimulus_start = -1;
    bank = case_regs[0][3:1];
    for (int c = 0; c < 8; c++)
      u_ring.coef_write(6'(8 * bank + c), case_coef[8 * bank + c]);
    for (int a = 0; a < 64; a++)
      u_ring.stitch_write(6'(a), 32'(case_stitch[a]));
    set_tones(5.0, 1200.0, 0.0, 0.0, 0.0, 0.0);
    mix_on = 1;

    // Marker trigger 150 frames after the arm, with the reset POST_TRIGGER
    start_channelizer(32'(bank) << 1 | 32'h11);
    arm_history();
    wait_frames(150);
    mark_frame(current_frame() + 2);
    dump_with_ready(33, "after a marker trigger");

    // COMMAND trigger with no post-trigger frames
    u_ring.reg_write(POST_TRIGGER, 32'h0);
    u_ring.reg_write(COMMAND, 32'h2);
    u_trace.hist_open = 1;
    wait_frames(132);
    u_ring.reg_write(COMMAND, 32'h1);
    dump_with_ready(50, "after a COMMAND trigger");
    mix_on = 0;
  endtask

  // Watchdog, in clk_smp cycles. The reset pairs make all_reset far longer
  // than any other run, so it has a limit of its own.
  int limit_cycles = 120000;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "all_reset")
      limit_cycles = 2400000;
    void'($value$plusargs("watchdog_cycles=%d", limit_cycles));
    repeat (limit_cycles)
      @(posedge clk_smp);
    $display("ERROR: watchdog after %0d clk_smp cycles", limit_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    $display("test %s", test_name);
    case (test_name)
      "workload":    run_workload();
      "stall":       run_stall();
      "smp_reset":   run_smp_reset();
      "fab_reset":   run_fab_reset();
      "ring_reset":  run_ring_reset();
      "all_reset":   run_all_reset();
      "config":      run_config();
      "rounding":    run_rounding();
      "restart":     run_restart();
      "handoff", "crossover", "ratio": begin
        u_ring.ready_percent = 60;
        u_ring.gap_percent = 10;
        run_model_case(test_name);
        if (test_name == "handoff")
          stitch_meeting();
        if (test_name == "ratio")
          ratio_checks();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
