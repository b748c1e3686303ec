diff --git a/tb/README.rst b/tb/README.rst
index a5a43dd..48d60ab 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -34,6 +34,14 @@ sets the time to 0, and the first settled record after it sets the time to
 its distance from the marker frame, which with the record's flags gives the
 value SETTLE_TIME must read.
 
+It follows STATUS bit 11 (restarted while open) the same way. A marker sets
+the flag when a check is running and the record of the frame before it shows
+neither settled nor timeout. A check runs from a marker until the channelizer
+restarts, and the first record after a start belongs to the restart frame,
+so a marker there sets nothing. ``rst_smp_n`` and a COMMAND clear from the
+bench put the flag back to 0. Where records were lost and a marker fell
+among them, the flag is not checked until the next clear.
+
 Settling reads
 --------------
 
@@ -45,13 +53,51 @@ expected value holds over that whole span, and a read that reaches past it
 fails the run. The two reads span about 35 frames with these margins. The
 ring runs without gaps and with ``ring_out_ready`` high for them whatever the
 run's pattern, so their timing does not depend on the seed. STATUS bits 7:6 must
-equal SETTLE_TIME bits 17:16.
+equal SETTLE_TIME bits 17:16, and bit 11 the flag that the records give. A
+STATUS read after a stop is held to that flag too.
 
 In a model case the expected value after each frame follows from the case's
 records, and one read is placed in every stretch of at least 40 frames that
 starts at a marker or at a change of the value. In the ``crossover`` case, for
 example, the stretches read 0x1000F after the first settle, 0 after the two
-markers in frames 240 and 241, and 0x20000 after the timeout.
+markers in frames 240 and 241, and 0x20000 after the timeout. The marker in
+frame 241 restarts the open check of frame 240, so STATUS bit 11 reads 1 from
+then on. In ``handoff`` the same happens in frame 534.
+
+Commands timed to a cycle
+-------------------------
+
+Some checks need a command to act in a given ``clk_smp`` cycle. While
+``ring_in_ready`` stays high, a packet offered at a drive point has its last
+flit taken a known number of ``clk_ring`` edges later, and the command then
+acts a fixed number of ``clk_smp`` cycles after the first ``clk_smp`` edge
+that follows that ``clk_ring`` edge. The bench plans packets on that edge and
+leaves out any ``clk_ring`` edge within 12 ps of a ``clk_smp`` edge, where the
+synchronizer may take either one. It checks afterwards that the last flit was
+taken where planned. ``clk_ring`` moves against ``clk_smp`` by 2 ps a cycle,
+so the position of that edge in a frame takes one parity of ``clk_smp``
+cycles for about 2 us and then the other.
+
+The constant itself is not known at the ports, so the bench measures each
+timing it needs against the design's own response:
+
+- A COMMAND clear that meets a restart. In ``config``, on zero samples with
+  SETTLE_TIMEOUT 0, every marker restarts an open check and sets the flag.
+  STATUS reads, halving the offset of their last flit from the start of the
+  marker frame, find the first offset R at which the flag can be read. A
+  clear at R - 1 then acts in the cycle that sets the flag (a read there is
+  the last to miss it) and must leave the flag set, a clear at R or R + 1
+  must clear it, and one at R - 2 acts before the set. This rests on a read
+  and a write acting at the same point after their last flit. On the
+  patched RTL, R is 21 cycles.
+- SETTLE_TIMEOUT written during a check. With the timeout off and a check
+  running for some frames, a write of 1 times out the first frame that uses
+  it, which gives the lead from the write's last flit to the frame boundary
+  at which it acts (two frames in ``restart``, for a last flit at position 0
+  of its frame). Writes of 0 at the same
+  position in their frame are then placed so that their boundary falls on
+  the frame in which a timeout of 2 is due, when no timeout may follow, or
+  one frame after it, when the timeout must be flagged and stay.
 
 Runs
 ----
@@ -87,7 +133,10 @@ is 5 ns with an odd phase offset.
        follows until the restart, registers read their reset values, the last
        write before the reset is not repeated, a write during the reset and a
        write and a marker in the first cycle after it are carried out once,
-       and a prefix of the case is compared again with the same latency
+       and a prefix of the case is compared again with the same latency.
+       Then markers in two consecutive frames set STATUS bit 11, and
+       ``rst_smp_n`` alone follows with a STATUS read taken during the reset.
+       The read is carried out as soon as the reset ends and must return 0
    * - ``fab_reset``
      - workload
      - ``rst_fab_n`` alone during a stall and a dump: ``trc_tvalid`` low, the
@@ -119,7 +168,9 @@ is 5 ns with an odd phase offset.
        sent back to back in one stream: a read, a write and a read of one word
        while stopped, where the first read returns the old word and the second
        the new one, and a write, a read and a write while running, all three
-       refused and the word unchanged after the stop
+       refused and the word unchanged after the stop. The run ends with
+       COMMAND clears around a restart of an open check (see *Commands timed
+       to a cycle*)
    * - ``handoff``, ``crossover``, ``ratio``
      - same name
      - the case against the model, with a random ``ring_out_ready`` and gaps
@@ -153,7 +204,8 @@ is 5 ns with an odd phase offset.
        channel 2, and after the start every record must equal the reference
        (channel 5 acquired afresh, no handoff flag, no offset). The same
        follows ``rst_smp_n``, released so that frames meet the tones as
-       before. Settling checks on channel 5 follow (see below)
+       before, after a marker that leaves a check open across the reset.
+       Settling checks on channel 5 follow (see below)
 
 The settling checks at the end of ``restart`` set SETTLE_TARGET to the centre
 of channel 5 (0x28000) and SETTLE_WINDOW to 0x200. The readings of the steady
@@ -184,9 +236,42 @@ frames after its marker, and every record involved must show that.
    * - after the start that follows
      - *s* - *m*, both flags clear
 
+STATUS bit 11 is read after these steps. It must stay 0 after the first
+marker since ``rst_smp_n``, though a check was open across the reset. It must
+read 1 after the two consecutive markers with SETTLE_DWELL 48, keep that over
+a COMMAND write of the trigger and the undefined bits, and return to 0 on a
+COMMAND clear. Markers that restart a settled check leave it at 0, as the two
+consecutive markers with SETTLE_DWELL 1 (the first settles in its own frame)
+and the marker of the timeout step do. A marker that restarts a timed-out
+check is read at the end of the SETTLE_TIMEOUT writes below.
+
+The run then checks the restart frame and SETTLE_TIMEOUT 0, on the same tone:
+
+.. list-table::
+   :header-rows: 1
+
+   * - step
+     - must show
+   * - a check left open (target at channel 1, SETTLE_TIMEOUT 0), a stop, and
+       a start with SETTLE_DWELL 1 and a marker in every frame from two before
+       the earliest first record to two after the latest
+     - the first record carries a marker and settles, and bit 11 stays 0
+   * - SETTLE_TIMEOUT 0 and a target off the tone, markers 40 frames apart
+     - bit 11 set by the second marker
+   * - the last of these checks over 2000 frames, with a read every 400
+     - SETTLE_TIME 0, STATUS bit 7 and every record's flags clear
+   * - the target moved onto the tone
+     - a settle more than 2000 frames after the marker, and SETTLE_TIME
+       0x10000 plus that distance
+   * - SETTLE_TIMEOUT written during a check (see *Commands timed to a
+       cycle*)
+     - a write of 1 flags the first frame at its boundary, a write of 0 at
+       the frame in which a timeout of 2 is due leaves every record clear,
+       and one a frame later leaves the timeout set from the frame it was due
+
 The ``config``, ``smp_reset`` and ``all_reset`` runs read every register's
 reset value, ID among them, so they also check the revision in ID bits 7:0
-(3 for release 1.3), which the tie cells set. Because the revision is set
+(4 for release 1.4), which the tie cells set. Because the revision is set
 in metal, a later metal-only change of it needs ``ID_REVISION`` in
 ``tsa_tb`` changed to match.
 
@@ -262,6 +347,12 @@ registers and memories starting unknown. All three resets are applied with
 the clocks running and released, then each is applied alone, with idle inputs
 and both ready inputs toggling. From 40 ns on, ``trc_tvalid``, ``trc_tlast``,
 ``ring_in_ready``, ``ring_out_valid``, ``ring_out_first`` and ``scan_out`` must
-never be unknown. The script prints ``XCHECK PASS`` or ``XCHECK FAIL`` and
-exits non-zero on failure. It takes the simulator command from
-``FOUR_STATE_SIM``, in the environment or in ``tools/tools.mk``.
+never be unknown. STATUS is read over the ring after all three resets and
+after ``rst_smp_n`` and ``rst_ring_n`` alone, and its bit 11 must read a
+known 0 each time. That bit is a flip-flop whose reset comes through logic,
+so no output shows it. The script prints ``XCHECK PASS`` or ``XCHECK FAIL``
+and exits non-zero on failure. It takes the simulator command from
+``FOUR_STATE_SIM``, in the environment or in ``tools/tools.mk``. It takes
+the bench and the RTL from its own tree, so a patched copy made by
+``eco/source.py`` is checked with the copy's own script, for example
+``BUILD_DIR=$PWD/build/eco-tb bash build/eco-tb/source/scripts/xcheck.sh``.
diff --git a/tb/tsa_ring_master.sv b/tb/tsa_ring_master.sv
index d3a52e9..077da56 100644
--- a/tb/tsa_ring_master.sv
+++ b/tb/tsa_ring_master.sv
@@ -35,6 +35,7 @@ module tsa_ring_master (
   int         flits_received = 0;
   logic [8:0] received [$];
   realtime    in_first_time = -1;
+  realtime    in_last_time = -1;
   realtime    out_first_time = -1;
   bit         out_first_due = 0;
 
@@ -140,6 +141,7 @@ module tsa_ring_master (
     in_valid = 0;
     if (taken) begin
       flits_sent++;
+      in_last_time = drive_time - quarter_ns;
       if (flit[8])
         in_first_time = drive_time - quarter_ns;
       if (debug)
diff --git a/tb/tsa_tb.sv b/tb/tsa_tb.sv
index b09a0d2..3ea609b 100644
--- a/tb/tsa_tb.sv
+++ b/tb/tsa_tb.sv
@@ -21,7 +21,7 @@ module tsa_tb;
 
   // ID bits 7:0, the revision, are set in metal
   localparam logic [23:0] ID_DESIGN   = 24'h545341;
-  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [7:0]  ID_REVISION = 8'h04;
 
   localparam logic [31:0] RESET_VALUE [13] = '{{ID_DESIGN, ID_REVISION}, 32'h0, 32'h400, 32'h40, 32'h0, 32'h40, 32'h8,
                                               32'h400, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0};
@@ -112,6 +112,8 @@ module tsa_tb;
   real    smp_low_ns;
   real    quarter_ns;
   real    ring_half_ns = 2.5;
+  longint first_edge_ps;
+  longint edge_period_ps;
 
   // clk_fab toggles on every clk_smp rising edge, so it rises on the odd ones
   initial begin
@@ -121,6 +123,8 @@ module tsa_tb;
     smp_high_ns = (period_ps / 2) / 1000.0;
     smp_low_ns = (period_ps - period_ps / 2) / 1000.0;
     quarter_ns = (period_ps / 4) / 1000.0;
+    first_edge_ps = period_ps - period_ps / 2;
+    edge_period_ps = period_ps;
     u_trace.quarter_ns = quarter_ns;
     u_trace.period_ns = period_ps / 1000.0;
     forever begin
@@ -168,6 +172,7 @@ module tsa_tb;
   int          stimulus_frames = 0;
   longint      marker_at = -1;
   longint      next_marker_at = -1;
+  bit          marked_cycle [longint];
 
   // Tones at the centres of channels 2 and 5, for runs that need a tracked
   // channel outside a case. Through the boxcar bank of the rounding case
@@ -229,7 +234,7 @@ module tsa_tb;
       word[11:0] = tone_sample(capture);
     if (pair_on)
       word[11:0] = pair_sample(capture);
-    if (capture == marker_at || capture == next_marker_at)
+    if (capture == marker_at || capture == next_marker_at || marked_cycle.exists(capture))
       word[12] = 1;
     smp_data = word[11:0];
     smp_marker = word[12];
@@ -304,6 +309,53 @@ module tsa_tb;
     #(2 * ring_half_ns * fraction(0.1, 0.45));
   endtask
 
+  // Ring commands timed to a clk_smp edge. While ring_in_ready stays high, a
+  // packet offered at a drive point has its last flit taken a known number
+  // of clk_ring edges later. A command acts a fixed number of clk_smp cycles
+  // after the first clk_smp edge that follows that clk_ring edge, unless the
+  // two edges lie so close that the synchronizer may take either one. We
+  // keep 12 ps from every clk_smp edge for that.
+  localparam longint EDGE_MARGIN_PS = 12;
+
+  function automatic longint smp_edge_after(realtime at);
+    longint at_ps = longint'(at * 1000.0);
+    longint smp_edge = (at_ps - first_edge_ps) / edge_period_ps + 2;
+    longint after_ps = first_edge_ps + (smp_edge - 1) * edge_period_ps - at_ps;
+    if (after_ps < EDGE_MARGIN_PS || edge_period_ps - after_ps < EDGE_MARGIN_PS)
+      return -1;
+    return smp_edge;
+  endfunction
+
+  // Edge for a packet of a number of flits sent after idle clk_ring cycles
+  // from the drive point we are at
+  function automatic longint planned_edge(int flits, int idle);
+    return smp_edge_after(u_ring.drive_time - u_ring.quarter_ns + (idle + flits) * 2 * ring_half_ns);
+  endfunction
+
+  function automatic longint last_flit_edge();
+    return smp_edge_after(u_ring.in_last_time);
+  endfunction
+
+  // The first drive point and idle count whose edge lies at or after
+  // min_edge, at a given position in its frame (any with residue < 0).
+  // A position of the other parity waits for the slow drift of clk_ring
+  // against clk_smp, about 2 us.
+  task automatic plan_send(int flits, int residue, longint min_edge, output int idle, output longint smp_edge);
+    idle = -1;
+    for (int tries = 0; tries < 500 && idle < 0; tries++) begin
+      u_ring.drive_point();
+      for (int k = 0; k < 24 && idle < 0; k++) begin
+        smp_edge = planned_edge(flits, k);
+        if (smp_edge >= min_edge && (residue < 0 || (smp_edge - frame0) % 8 == residue))
+          idle = k;
+      end
+      if (idle < 0)
+        u_ring.idle(7);
+    end
+    if (idle < 0)
+      fail($sformatf("no clk_ring edge found for a command at position %0d of a frame", residue));
+  endtask
+
   // Case data from the reference model
   int           case_frames = 0;
   int           case_hist = 0;
@@ -473,6 +525,33 @@ module tsa_tb;
     check(value[4:2] == 0, $sformatf("STATUS %h: history not idle", value));
     check(value[10:6] == {last[51:49], last[47], last[48]},
           $sformatf("STATUS %h disagrees with the last live record %h", value, last));
+    check_restarted(value, "after the stop");
+  endtask
+
+  // STATUS bit 11 against the flag that the live records give
+  function automatic void check_restarted(logic [31:0] status, string what);
+    if (u_trace.restarted_known)
+      check(status[11] === u_trace.restarted,
+            $sformatf("STATUS %h %s: restarted while open %b, the live records give %b", status, what, status[11],
+                      u_trace.restarted));
+  endfunction
+
+  // The flag that a step must leave, read once the records of its markers
+  // are in
+  task automatic expect_restarted(bit expected, string what);
+    logic [31:0] value;
+    check(u_trace.restarted_known && u_trace.restarted == expected,
+          $sformatf("the live records give a restart flag of %b %s, expected %b", u_trace.restarted, what, expected));
+    u_ring.reg_read(STATUS, value);
+    check(value[11] === expected,
+          $sformatf("STATUS %h %s: restarted while open %b, expected %b", value, what, value[11], expected));
+  endtask
+
+  task automatic clear_restarted(string what);
+    u_ring.reg_write(COMMAND, 32'h4);
+    wait_frames(2);
+    u_trace.clear_restarted();
+    expect_restarted(0, what);
   endtask
 
   // Settling reads. The state that a read returns may lag the last live
@@ -518,6 +597,7 @@ module tsa_tb;
     check(status[7:6] === expected[17:16],
           $sformatf("STATUS %h %s: timeout and settled %b, expected %b as in SETTLE_TIME", status, what,
                     status[7:6], expected[17:16]));
+    check_restarted(status, what);
   endtask
 
   // SETTLE_TIME over a case. Its value after each frame follows from the
@@ -689,6 +769,8 @@ module tsa_tb;
     logic [31:0] dwell;
     logic [31:0] target;
     int          prefix;
+    longint      marker;
+    realtime     released;
 
     power_up();
     load_case("workload");
@@ -766,6 +848,32 @@ module tsa_tb;
             $sformatf("%0d records compared after reset %0d, expected %0d", u_trace.compared_live, round, prefix));
       u_trace.compared_live = 0;
     end
+
+    // STATUS bit 11 set in mid-traffic, then rst_smp_n alone. A STATUS read
+    // that reaches the sample domain during the reset waits there and is
+    // carried out as soon as the reset ends, before any other command.
+    place_markers(marker, 2);
+    wait_record(marker + 2);
+    expect_restarted(1, "before rst_smp_n");
+    smp_phase();
+    rst_smp_n = 0;
+    frame0 = -1;
+    stimulus_start = -1;
+    wait_cycles(4);
+    u_trace.smp_reset_seen();
+    fork
+      u_ring.reg_read(STATUS, value);
+      begin
+        #(110);
+        smp_point();
+        rst_smp_n = 1;
+        released = $realtime;
+      end
+    join
+    check(u_ring.in_last_time + 20 < released,
+          "the STATUS read was not taken on ring_in well before the reset ended");
+    check(value === 0, $sformatf("STATUS reads %h in the first command after rst_smp_n, expected 0", value));
+    u_ring.reg_expect(STATUS, 0, "after rst_smp_n with the flag set");
   endtask
 
   // rst_fab_n alone during a stall
@@ -1169,6 +1277,144 @@ module tsa_tb;
     u_ring.expect_packet(second_forward, "forwarded packet younger than the response");
     u_ring.gap_percent = 0;
     u_ring.ready_percent = 100;
+
+    clear_meets_restart();
+  endtask
+
+  // A marker frame that restarts an open check, and a STATUS read or a
+  // COMMAND clear whose last flit lies a chosen number of clk_smp cycles
+  // (the offset) from the start of that frame. On zero samples no channel is
+  // tracked and with SETTLE_TIMEOUT 0 every check stays open, so each marker
+  // sets the flag. The flag is 0 on entry and on return. A probe whose last
+  // flit was taken too close to a clk_smp edge gives no offset.
+  task automatic restart_probe(bit clear, int offsets [$], output bit placed, output int offset, output bit flag);
+    logic [31:0] value;
+    longint      smp_edge;
+    longint      start = -1;
+    int          idle = -1;
+    int          rank = offsets.size();
+
+    for (int tries = 0; tries < 500 && idle < 0; tries++) begin
+      u_ring.drive_point();
+      for (int k = 0; k < 24; k++) begin
+        smp_edge = planned_edge(clear ? 7 : 3, k);
+        if (smp_edge < 0)
+          continue;
+        foreach (offsets[i])
+          if (i < rank && (smp_edge - offsets[i] - frame0) % 8 == 0 && smp_edge - offsets[i] > cycle + 12) begin
+            rank = i;
+            idle = k;
+            start = smp_edge - offsets[i];
+          end
+      end
+      if (idle < 0)
+        u_ring.idle(7);
+    end
+    placed = 0;
+    offset = 0;
+    flag = 0;
+    if (idle < 0) begin
+      fail("no clk_ring edge found for a restart probe");
+      return;
+    end
+
+    marked_cycle[start + 3] = 1;
+    u_ring.idle(idle);
+    if (clear)
+      u_ring.reg_write(COMMAND, 32'h4);
+    else
+      u_ring.reg_read(STATUS, value);
+    placed = last_flit_edge() >= 0;
+    offset = int'(last_flit_edge() - start);
+    if (clear) begin
+      wait_frames(12);
+      u_ring.reg_read(STATUS, value);
+    end
+    flag = value[11];
+    u_ring.reg_write(COMMAND, 32'h4);
+    wait_frames(6);
+  endtask
+
+  // Reads place the first offset R at which the flag can be read. A clear at
+  // R - 1 acts in the cycle in which the flag is set (a read there is the
+  // last to miss it) and must leave it set, one at R must clear it. This
+  // holds if a read and a write act at the same point after their last
+  // flit, which the ring node gives both.
+  task automatic clear_meets_restart();
+    int offsets [$];
+    int offset;
+    bit flag;
+    bit placed;
+    int below = -16;
+    int above = 128;
+    bit low_read = 0;
+    bit bounded = 0;
+    int middle;
+    int left [$];
+
+    u_ring.reg_write(SETTLE_TIMEOUT, 32'h0);
+    start_channelizer(32'h5);
+    wait_frames(2 * taps + 12);
+    marked_cycle[frame0 + 8 * (current_frame() + 2) + 3] = 1;
+    wait_frames(8);
+    u_trace.restarted_known = 0;
+
+    // Reads far before and after the set, then halving
+    for (int i = 0; i < 40 && !(bounded && above - below == 1); i++) begin
+      offsets.delete();
+      if (!bounded) begin
+        for (int o = 0; o < 8; o++)
+          offsets.push_back(low_read ? above + o : below + o);
+      end else begin
+        middle = (below + above) / 2;
+        for (int d = 0; d < above - below; d++) begin
+          if (middle - d > below)
+            offsets.push_back(middle - d);
+          if (middle + d + 1 < above)
+            offsets.push_back(middle + d + 1);
+        end
+      end
+      restart_probe(0, offsets, placed, offset, flag);
+      if (!placed)
+        continue;
+      $display("restart probe: read at offset %0d sees the flag %b", offset, flag);
+      if (!low_read) begin
+        check(!flag, $sformatf("STATUS read %0d cycles before the marker frame's start sees the flag", -offset));
+        below = offset;
+        low_read = 1;
+      end else if (!bounded) begin
+        check(flag, $sformatf("STATUS read %0d cycles after the marker frame's start misses the flag", offset));
+        above = offset;
+        bounded = 1;
+      end else if (flag) begin
+        above = offset;
+      end else begin
+        below = offset;
+      end
+    end
+    check(above - below == 1, $sformatf("reads did not close on the flag: %0d to %0d", below, above));
+
+    // Clears on both sides of the set
+    left = '{above - 2, above - 1, above, above + 1};
+    for (int i = 0; i < 12 && left.size() > 0; i++) begin
+      restart_probe(1, left, placed, offset, flag);
+      if (!placed)
+        continue;
+      $display("restart probe: clear at offset %0d leaves the flag %b", offset, flag);
+      check(flag == (offset < above),
+            $sformatf("COMMAND clear at offset %0d leaves the flag %b, reads see it from offset %0d on%s", offset,
+                      flag, above, offset == above - 1 ? " (clear and set in one cycle)" : ""));
+      foreach (left[j])
+        if (left[j] == offset) begin
+          left.delete(j);
+          break;
+        end
+    end
+    check(left.size() == 0, $sformatf("%0d clears around the set not placed", left.size()));
+
+    stop_channelizer(32'h5);
+    wait_frames(2 * taps + 8);
+    clear_restarted("after the clears around a restart");
   endtask
 
   // COEF_READ, COEF_WRITE and COEF_READ of one word in a single stream
@@ -1522,6 +1768,7 @@ module tsa_tb;
     logic [31:0] control;
     logic [31:0] value;
     longint      old_frame0;
+    longint      marker;
 
     power_up();
     load_case("rounding");
@@ -1552,8 +1799,13 @@ module tsa_tb;
     start_channelizer(control);
     expect_reference("restart");
 
-    // rst_smp_n, released so that the frames meet the tones as before
+    // rst_smp_n, released so that the frames meet the tones as before. A
+    // check that never settles is left open across it.
     tracked_with_offset("sample reset");
+    place_markers(marker, 1);
+    wait_record(marker + 2);
+    check(u_trace.check_running && !u_trace.last_live[48] && !u_trace.last_live[47],
+          "no open settling check before rst_smp_n");
     old_frame0 = frame0;
     smp_phase();
     rst_smp_n = 0;
@@ -1570,6 +1822,8 @@ module tsa_tb;
     start_channelizer(control);
     expect_reference("sample reset");
     settling_checks(control);
+    restart_frame_marker(control);
+    timeout_off_checks();
     pair_on = 0;
   endtask
 
@@ -1616,6 +1870,7 @@ module tsa_tb;
     settle_registers(CENTRE_5, 48, 32'hffff);
     place_markers(marker, 1);
     expect_settle(32'h0, marker, marker + 46, "between a marker and its settle");
+    expect_restarted(0, "after the first marker since rst_smp_n");
     expect_settle(32'h1002f, marker + 47, -1, "after a settle");
     check(u_trace.settled_frame == marker + 47,
           $sformatf("marker in frame %0d settled in frame %0d, expected %0d", marker, u_trace.settled_frame,
@@ -1625,11 +1880,15 @@ module tsa_tb;
     // Markers in two consecutive frames; the second restarts the check
     place_markers(marker, 2);
     expect_settle(32'h0, marker + 1, marker + 47, "after markers in two consecutive frames");
+    expect_restarted(1, "after markers in two consecutive frames");
+    u_ring.reg_write(COMMAND, 32'hfffffff9);
+    expect_restarted(1, "after a COMMAND write without the clear bit");
     expect_settle(32'h1002f, marker + 48, -1, "after the settle that followed two markers");
     check(u_trace.settled_frame == marker + 48,
           $sformatf("markers in frames %0d and %0d settled in frame %0d, expected %0d", marker, marker + 1,
                     u_trace.settled_frame, marker + 48));
     expect_steady(marker, marker + 48);
+    clear_restarted("after COMMAND clear");
 
     // Settled in the marker frame
     settle_registers(CENTRE_5, 1, 32'hffff);
@@ -1638,6 +1897,14 @@ module tsa_tb;
     check(u_trace.settled_frame == marker,
           $sformatf("marker in frame %0d with SETTLE_DWELL 1 settled in frame %0d", marker, u_trace.settled_frame));
 
+    // Markers in two consecutive frames, the first settled in its own frame
+    place_markers(marker, 2);
+    expect_settle(32'h10000, marker + 1, -1, "after two markers that each settle in their frame");
+    check(u_trace.live_table[int'(marker % 4096)][48] && u_trace.settled_frame == marker + 1,
+          $sformatf("markers in frames %0d and %0d with SETTLE_DWELL 1 settled in frame %0d", marker, marker + 1,
+                    u_trace.settled_frame));
+    expect_restarted(0, "after a marker that restarts a settled check");
+
     // Timeout far from the tone, then a late settle that keeps the flag
     settle_registers(CENTRE_1, 8, 48);
     place_markers(marker, 1);
@@ -1646,6 +1913,7 @@ module tsa_tb;
     check(u_trace.timeout_frame == marker + 48,
           $sformatf("marker in frame %0d timed out in frame %0d, expected %0d", marker, u_trace.timeout_frame,
                     marker + 48));
+    expect_restarted(0, "after the marker of the timeout step");
     u_ring.reg_write(SETTLE_TARGET, CENTRE_5);
     for (int i = 0; i < 40 && u_trace.settled_frame < 0; i++)
       wait_frames(1);
@@ -1665,6 +1933,129 @@ module tsa_tb;
     expect_settle({16'd0, time_frames}, u_trace.first_frame_min, -1, "after a restart of the channelizer");
   endtask
 
+  // A marker in the frame in which the channelizer restarts. The check
+  // before the stop is left open, and the restart must end it. Every frame
+  // around the restart carries a marker, and with SETTLE_DWELL 1 each of
+  // them settles in its own frame, so no later marker sets the flag either.
+  task automatic restart_frame_marker(logic [31:0] control);
+    longint marker;
+    longint first = -1;
+
+    settle_registers(CENTRE_1, 8, 32'h0);
+    place_markers(marker, 1);
+    wait_record(marker + 2);
+    check(u_trace.check_running && !u_trace.last_live[48] && !u_trace.last_live[47],
+          "no open settling check before the stop");
+    stop_channelizer(control);
+    wait_frames(2 * taps + 8);
+    settle_registers(CENTRE_5, 1, 32'h0);
+    start_channelizer(control);
+    for (longint frame = u_trace.first_frame_min - 2; frame <= u_trace.first_frame_max + 2; frame++)
+      marked_cycle[frame0 + 8 * frame + 2] = 1;
+    wait_record(u_trace.first_frame_max + 4);
+    for (longint frame = u_trace.first_frame_max; frame >= u_trace.first_frame_min; frame--)
+      if (u_trace.live_table_frame[int'(frame % 4096)] == frame)
+        first = frame;
+    check(first >= 0 && u_trace.live_table[int'(first % 4096)][55] && u_trace.live_table[int'(first % 4096)][48],
+          $sformatf("the first record after the start (frame %0d) has no marker or did not settle", first));
+    expect_restarted(0, "after a marker in the frame in which the channelizer restarts");
+  endtask
+
+  // SETTLE_TIMEOUT 0 turns the timeout off. A check that never settles runs
+  // on, and the next marker restarts it while open.
+  task automatic timeout_off_checks();
+    longint marker;
+    longint settled;
+    longint long_check;
+
+    settle_registers(CENTRE_1, 8, 32'h0);
+    place_markers(marker, 1);
+    wait_record(marker + 40);
+    place_markers(marker, 1);
+    wait_record(marker + 1);
+    expect_restarted(1, "after a marker that restarts a check with SETTLE_TIMEOUT 0");
+    clear_restarted("after COMMAND clear");
+
+    // Over 2000 frames with no settle and no timeout, then a settle that
+    // counts from the marker
+    long_check = marker;
+    for (int i = 1; i <= 5; i++)
+      expect_settle(32'h0, long_check + 400 * i, -1, $sformatf("%0d frames after a marker with SETTLE_TIMEOUT 0",
+                                                               400 * i));
+    for (longint frame = long_check; frame <= long_check + 2000; frame++)
+      check(u_trace.live_table_frame[int'(frame % 4096)] == frame
+            && u_trace.live_table[int'(frame % 4096)][48:47] == 2'b00,
+            $sformatf("frame %0d of a check with SETTLE_TIMEOUT 0: record %h", frame,
+                      u_trace.live_table[int'(frame % 4096)]));
+    u_ring.reg_write(SETTLE_TARGET, CENTRE_5);
+    for (int i = 0; i < 40 && u_trace.settled_frame < 0; i++)
+      wait_frames(1);
+    settled = u_trace.settled_frame;
+    check(settled > long_check + 2000, $sformatf("check of frame %0d settled in frame %0d", long_check, settled));
+    expect_settle({14'd0, 2'b01, 16'(settled - long_check)}, settled, -1, "after a settle 2000 frames on");
+
+    timeout_write_checks();
+  endtask
+
+  // SETTLE_TIMEOUT written during a check acts from the next frame boundary
+  // on. A first write of 1, while the timeout is off, times out the check in
+  // the first frame that uses it, which gives the lead from the write's last
+  // flit to that frame. Writes of 0 timed to the same position in their
+  // frame then land one frame before a timeout is due, or in the frame in
+  // which it is due.
+  task automatic timeout_write_checks();
+    longint marker;
+    longint smp_edge;
+    longint boundary;
+    int     idle;
+    int     residue;
+    int     lead;
+    logic [63:0] record;
+
+    settle_registers(CENTRE_1, 8, 32'h0);
+    place_markers(marker, 1);
+    wait_record(marker + 8);
+    plan_send(7, -1, cycle + 16, idle, smp_edge);
+    residue = int'((smp_edge - frame0) % 8);
+    u_ring.idle(idle);
+    u_ring.reg_write(SETTLE_TIMEOUT, 32'h1);
+    check(last_flit_edge() == smp_edge, "SETTLE_TIMEOUT write not taken at the planned clk_ring edge");
+    wait_record(((smp_edge - frame0) >>> 3) + 12);
+    boundary = -1;
+    for (longint frame = (smp_edge - frame0) >>> 3; frame < ((smp_edge - frame0) >>> 3) + 12 && boundary < 0;
+         frame++)
+      if (u_trace.live_table[int'(frame % 4096)][47])
+        boundary = frame;
+    lead = int'(boundary - ((smp_edge - frame0) >>> 3));
+    $display("SETTLE_TIMEOUT written at position %0d of frame %0d acts from frame %0d", residue,
+             (smp_edge - frame0) >>> 3, boundary);
+    check(boundary > 0 && lead >= 1 && lead <= 5,
+          $sformatf("SETTLE_TIMEOUT 1 written in frame %0d: timeout in frame %0d", (smp_edge - frame0) >>> 3,
+                    boundary));
+
+    for (int late = 0; late < 2; late++) begin
+      u_ring.reg_write(SETTLE_TIMEOUT, 32'h2);
+      wait_frames(8);
+      plan_send(7, residue, cycle + 48, idle, smp_edge);
+      boundary = ((smp_edge - frame0) >>> 3) + lead;
+      marker = boundary - 2 - late;
+      check(frame0 + 8 * marker > cycle + 4, "marker for a timed write lies in the past");
+      marker_at = frame0 + 8 * marker + 3;
+      next_marker_at = -1;
+      u_ring.idle(idle);
+      u_ring.reg_write(SETTLE_TIMEOUT, 32'h0);
+      check(last_flit_edge() == smp_edge, "SETTLE_TIMEOUT write not taken at the planned clk_ring edge");
+      wait_record(boundary + 24);
+      for (longint frame = marker; frame <= boundary + 24; frame++) begin
+        record = u_trace.live_table[int'(frame % 4096)];
+        check(u_trace.live_table_frame[int'(frame % 4096)] == frame && record[47] == (late && frame >= marker + 2),
+              $sformatf("SETTLE_TIMEOUT 2, marker in frame %0d, 0 from frame %0d: record %h of frame %0d", marker,
+                        boundary, record, frame));
+      end
+    end
+    expect_restarted(0, "after checks that timed out");
+  endtask
+
   // Watchdog
   real limit_us = 80;
 
diff --git a/tb/tsa_trace_monitor.sv b/tb/tsa_trace_monitor.sv
index 5580c1a..5b18fe1 100644
--- a/tb/tsa_trace_monitor.sv
+++ b/tb/tsa_trace_monitor.sv
@@ -65,6 +65,11 @@ module tsa_trace_monitor (
   bit          settled_seen = 0;
   bit          timeout_seen = 0;
 
+  // STATUS bit 11 as the live records give it
+  bit          check_running = 0;
+  bit          restarted = 0;
+  bit          restarted_known = 1;
+
   // Held record across a sample-domain reset
   bit          held_pending = 0;
   logic [63:0] held_record;
@@ -143,9 +148,18 @@ module tsa_trace_monitor (
     timeout_frame = -1;
     settled_seen = 0;
     timeout_seen = 0;
+    check_running = 0;
+    restarted = 0;
+    restarted_known = 1;
     clear_tables();
   endfunction
 
+  // COMMAND clear, once it has landed with no marker frame in flight
+  function automatic void clear_restarted();
+    restarted = 0;
+    restarted_known = 1;
+  endfunction
+
   // SETTLE_TIME as the live records so far give it
   function automatic logic [31:0] settle_register();
     return {14'd0, last_live[47], last_live[48], 16'(settle_time)};
@@ -388,6 +402,7 @@ module tsa_trace_monitor (
       handoffs++;
     if (debug && channel != last_live[51:49])
       $display("frame %0d: channel %0d, handoff flag %b, phase %h", frame, channel, record[45], record[44:29]);
+    follow_restarts(frame, marked);
     if (marked) begin
       last_marker_frame = frame;
       settle_time = 0;
@@ -418,6 +433,35 @@ module tsa_trace_monitor (
     end
   endfunction
 
+  // A marker sets STATUS bit 11 when it restarts a check that has neither
+  // settled nor timed out. The first record after a start is the frame in
+  // which the channelizer restarts, and that restart ends any check. Where
+  // records were lost we cannot tell, unless the flag is already set.
+  function automatic void follow_restarts(longint frame, bit marked);
+    bit open_before;
+    bit lost_marker = 0;
+
+    if (last_frame < 0) begin
+      open_before = 0;
+      check_running = 0;
+    end else if (last_frame == frame - 1) begin
+      open_before = check_running && !last_live[48] && !last_live[47];
+    end else begin
+      for (longint lost = last_frame + 1; lost < frame; lost++)
+        if (marker_frame[int'(lost % TABLE)] == lost)
+          lost_marker = 1;
+      if ((lost_marker || marked) && !restarted)
+        restarted_known = 0;
+      open_before = 0;
+      check_running |= lost_marker;
+    end
+    if (marked) begin
+      if (open_before)
+        restarted = 1;
+      check_running = 1;
+    end
+  endfunction
+
   function automatic void take_hist(logic [63:0] record, logic last, longint at_edge);
     int     word = record[61:59];
     int     frame_field = record[58:52];
diff --git a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
index 5c289ad..e36cffb 100644
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -14,6 +14,9 @@ module xcheck_tb;
   logic        rst_ring_n = 0;
   logic        trc_tready = 0;
   logic        ring_out_ready = 0;
+  logic [7:0]  ring_in_data = 0;
+  logic        ring_in_first = 0;
+  logic        ring_in_valid = 0;
   logic [63:0] trc_tdata;
   logic        trc_tvalid;
   logic        trc_tlast;
@@ -36,9 +39,9 @@ module xcheck_tb;
     .trc_tvalid     (trc_tvalid),
     .trc_tlast      (trc_tlast),
     .trc_tready     (trc_tready),
-    .ring_in_data   (8'd0),
-    .ring_in_first  (1'b0),
-    .ring_in_valid  (1'b0),
+    .ring_in_data   (ring_in_data),
+    .ring_in_first  (ring_in_first),
+    .ring_in_valid  (ring_in_valid),
     .ring_in_ready  (ring_in_ready),
     .ring_out_data  (ring_out_data),
     .ring_out_first (ring_out_first),
@@ -97,6 +100,45 @@ module xcheck_tb;
     end
   end
 
+  // STATUS read over the ring after a reset. Bit 11 is a flip-flop whose
+  // reset comes through logic, so we read it rather than trust the outputs.
+  logic [7:0] response [$];
+  int         unknown_status = 0;
+  int         status_reads = 0;
+
+  always @(negedge clk_ring)
+    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1)
+      response.push_back(ring_out_data);
+
+  task automatic send_flit(logic first, logic [7:0] data);
+    @(posedge clk_ring);
+    #(RING_HALF_NS / 2);
+    ring_in_data = data;
+    ring_in_first = first;
+    ring_in_valid = 1;
+    do
+      @(negedge clk_ring);
+    while (ring_in_ready !== 1'b1);
+    @(posedge clk_ring);
+    #(RING_HALF_NS / 2);
+    ring_in_valid = 0;
+  endtask
+
+  task automatic read_status(string what);
+    logic [31:0] value;
+    response.delete();
+    send_flit(1, 8'h00);
+    send_flit(0, 8'h02);
+    send_flit(0, 8'h0a);
+    for (int i = 0; i < 400 && response.size() < 8; i++)
+      @(posedge clk_ring);
+    value = response.size() == 8 ? {response[7], response[6], response[5], response[4]} : 'x;
+    status_reads++;
+    $display("%0.1f ns: STATUS %h %s", $realtime, value, what);
+    if ($isunknown(value[11]) || value[11] !== 1'b0)
+      unknown_status++;
+  endtask
+
   initial begin
     // All three resets from time zero; each has acted after three edges of
     // its own clock, the slowest being clk_ring.
@@ -108,13 +150,16 @@ module xcheck_tb;
     rst_fab_n = 1;
     #(10);
     rst_smp_n = 1;
-    #(400);
+    #(100);
+    read_status("after all resets");
+    #(200);
 
     // Each reset alone, released again
     rst_smp_n = 0;
     #(110);
     rst_smp_n = 1;
     #(100);
+    read_status("after rst_smp_n");
     rst_fab_n = 0;
     #(110);
     rst_fab_n = 1;
@@ -122,13 +167,17 @@ module xcheck_tb;
     rst_ring_n = 0;
     #(110);
     rst_ring_n = 1;
-    #(300);
+    #(100);
+    read_status("after rst_ring_n");
+    #(200);
 
-    if (unknown == 0) begin
-      $display("XCHECK PASS: control outputs known in %0d samples", samples);
+    if (unknown == 0 && unknown_status == 0) begin
+      $display("XCHECK PASS: control outputs known in %0d samples, STATUS bit 11 clear in %0d reads", samples,
+               status_reads);
       $finish;
     end
-    $display("XCHECK FAIL: control outputs unknown in %0d of %0d samples", unknown, samples);
+    $display("XCHECK FAIL: control outputs unknown in %0d of %0d samples, %0d of %0d STATUS reads with bit 11 %s",
+             unknown, samples, unknown_status, status_reads, "unknown or set");
     $fatal(1);
   end
 
