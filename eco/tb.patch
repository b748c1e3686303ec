diff --git a/model/make_cases.py b/model/make_cases.py
index 47c9032..d3e3ff8 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -532,9 +532,10 @@ def summary(case):
     lines = [f"{case.name}: {case.stream.frames} frames, markers {markers}",
              "  tracker " + " ".join(events)]
     if settled:
-        lines.append(f"  settled from frame {settled[0]} (SETTLE_TIME {result.settle_time})")
+        lines.append(f"  settled from frame {settled[0]}")
     if timeout:
         lines.append(f"  timeout from frame {timeout[0]}")
+    lines.append(f"  SETTLE_TIME 0x{result.settle_register:05x} after the last frame")
     if result.history:
         lines.append(f"  history trigger {result.trigger_frame}, frozen {result.freeze_frame}")
     return "\n".join(lines)
diff --git a/model/test_model.py b/model/test_model.py
index d0463d2..05d62f1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -482,6 +482,7 @@ def test_settling_and_history():
     assert target == make_cases.reading(385e6, 5)
     settled = next(f for f in result.frames if f.settled)
     assert result.settle_time == settled.frame - marker.frame
+    assert result.settle_register == 0x10000 | result.settle_time
     assert all(f.settled for f in result.frames[settled.frame:])
     assert abs(settled.frequency - target) <= window
 
@@ -538,9 +539,46 @@ def test_settling_dwell_and_timeout():
     settling.step(False, 1, 1010)
     assert settling.settled and settling.timeout and settling.settle_time == 4
 
-    # a marker clears them
+    assert settling.register == 0x30004
+
+    # a marker clears them and the time
     settling.step(True, 0, 0)
     assert not settling.settled and not settling.timeout and settling.age == 0
+    assert settling.register == 0
+
+
+def test_settle_time_register():
+    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=3,
+                                                   timeout=100))
+    settling = model.Settling(settings)
+
+    # time 0 from the marker until the check settles, then the distance
+    settling.step(True, 1, 1000)
+    settling.step(False, 1, 1000)
+    assert settling.register == 0
+    settling.step(False, 1, 1000)
+    assert settling.register == 0x10002
+
+    # markers in two consecutive frames: the second restarts the check
+    settling.step(True, 1, 1000)
+    assert settling.register == 0
+    settling.step(True, 1, 1000)
+    settling.step(False, 1, 1000)
+    assert settling.register == 0
+    settling.step(False, 1, 1000)
+    assert settling.register == 0x10002
+
+    # a check that settles in its marker frame reads time 0 with the flag
+    settling.settings.settle_dwell = 1
+    settling.step(True, 1, 1000)
+    assert settling.register == 0x10000
+
+    # a timeout keeps the time at 0
+    settling.settings.settle_timeout = 2
+    settling.step(True, 1, 2000)
+    settling.step(False, 1, 2000)
+    settling.step(False, 1, 2000)
+    assert settling.register == 0x20000
 
 
 # layouts and files
diff --git a/model/tsa_model.py b/model/tsa_model.py
index 62773b9..c246f9c 100644
--- a/model/tsa_model.py
+++ b/model/tsa_model.py
@@ -277,6 +277,7 @@ class Settling:
             self.count = 0
             self.settled = False
             self.timeout = False
+            self.settle_time = 0
         elif self.active:
             self.age = min(self.age + 1, 0xFFFF)
         if not self.active or self.settled:
@@ -292,6 +293,11 @@ class Settling:
         elif self.age >= self.settings.settle_timeout:
             self.timeout = True
 
+    @property
+    def register(self):
+        """SETTLE_TIME as read on the ring, with the flags in bits 16 and 17."""
+        return self.settle_time | self.settled << 16 | self.timeout << 17
+
 
 class History:
     def __init__(self, settings, armed):
@@ -355,6 +361,7 @@ class Result:
         self.trigger_frame = None
         self.freeze_frame = None
         self.settle_time = 0
+        self.settle_register = 0
 
 
 def frame_markers(markers, m):
@@ -451,4 +458,5 @@ def run(samples, markers, coefficient_words, stitch, registers, taps=8, armed=Fa
 
     result.history = history.dump
     result.settle_time = settling.settle_time
+    result.settle_register = settling.register
     return result
diff --git a/tb/README.rst b/tb/README.rst
index 65a79af..5603da4 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,6 +29,30 @@ The monitor checks every record against rules that need no model:
 - no transfer happens while the port's domain is in reset, counted as two
   edges of its synchronizer after the input was sampled low or high.
 
+The monitor also follows the settling check from the records. A marker frame
+sets the time to 0, and the first settled record after it sets the time to
+its distance from the marker frame, which with the record's flags gives the
+value SETTLE_TIME must read.
+
+Settling reads
+--------------
+
+A read of SETTLE_TIME can return the settling state of any frame from one
+before the last live record taken when the read starts, to as many frames
+past the last record taken when it returns as the record latency spans (six
+at 42 cycles). The bench reads SETTLE_TIME and then STATUS only where the
+expected value holds over that whole span, and a read that reaches past it
+fails the run. The two reads span about 35 frames with these margins. The
+ring runs without gaps and with ``ring_out_ready`` high for them whatever the
+run's pattern, so their timing does not depend on the seed. STATUS bits 7:6 must
+equal SETTLE_TIME bits 17:16.
+
+In a model case the expected value after each frame follows from the case's
+records, and one read is placed in every stretch of at least 40 frames that
+starts at a marker or at a change of the value. In the ``crossover`` case, for
+example, the stretches read 0x1000F after the first settle, 0 after the two
+markers in frames 240 and 241, and 0x20000 after the timeout.
+
 Runs
 ----
 
@@ -45,15 +69,17 @@ is 5 ns with an odd phase offset.
    * - ``workload``
      - workload
      - live and history records against the model with ``trc_tready`` high,
-       DROP_COUNT, SETTLE_TIME and STATUS after a stop, and the figures
-       ``cycles_per_record`` and ``record_latency_cycles``
+       SETTLE_TIME during the case, DROP_COUNT, SETTLE_TIME and STATUS after
+       a stop, and the figures ``cycles_per_record`` and
+       ``record_latency_cycles``
    * - ``stall``
      - workload
      - stalls of up to 100 frames, a random ready and stalls during the dump
        (with an arm command that must be ignored), all compared with the
        model, then stalls of 150 and 139 frames that lose records (dropped
        flag once each, DROP_COUNT equal to the missing frames, cleared by
-       COMMAND and by ``rst_smp_n``)
+       COMMAND and by ``rst_smp_n``). SETTLE_TIME must keep its value across
+       the lost records and read 0 after ``rst_smp_n``
    * - ``smp_reset``
      - workload
      - ``rst_smp_n`` alone in mid-traffic, released once on each ``clk_fab``
@@ -97,25 +123,25 @@ is 5 ns with an odd phase offset.
    * - ``handoff``, ``crossover``, ``ratio``
      - same name
      - the case against the model, with a random ``ring_out_ready`` and gaps
-       between flits. The handoff case's loops and stops make every bit of
-       the 28-bit stitching entry and of the tracker's offset reach the
-       record phase in both polarities (see ``model/README.rst``). The
-       ``handoff`` run then plays the case again and rewrites entry (2, 5)
-       in frame 694, while the loops hand off through it every 36 frames.
-       Each record must match the model with the phase that the old or the
-       new entry gives. Handoffs whose record was taken before the write's
-       first flit must use the old entry, those of frames that start after
-       the first flit of the read-back response the new one, and none may
-       go back to the old entry once one used the new
+       between flits, and SETTLE_TIME during the case. The handoff case's
+       loops and stops make every bit of the 28-bit stitching entry and of the
+       tracker's offset reach the record phase in both polarities (see
+       ``model/README.rst``). The ``handoff`` run then plays the case again
+       and rewrites entry (2, 5) in frame 694, while the loops hand off
+       through it every 36 frames. Each record must match the model with the
+       phase that the old or the new entry gives. Handoffs whose record was
+       taken before the write's first flit must use the old entry, those of
+       frames that start after the first flit of the read-back response the
+       new one, and none may go back to the old entry once one used the new
    * - ``rounding``
      - rounding
-     - the case against the model as above, then eight restarts on steady
-       tones in channels 2 and 5 from the bench. Each holds channel 2 beside
-       the stronger channel 5 and ends with ``rst_smp_n`` at another position
-       of a frame, after which STATUS and CONTROL must read their reset
-       values. Two dumps with no post-trigger frames follow while channel 2 is
-       tracked alone. The first is triggered while running, and the
-       channelizer is stopped and started during the dump. The second is
+     - the case against the model and SETTLE_TIME as above, then eight
+       restarts on steady tones in channels 2 and 5 from the bench. Each holds
+       channel 2 beside the stronger channel 5 and ends with ``rst_smp_n`` at
+       another position of a frame, after which STATUS and CONTROL must read
+       their reset values. Two dumps with no post-trigger frames follow while
+       channel 2 is tracked alone. The first is triggered while running, and
+       the channelizer is stopped and started during the dump. The second is
        triggered while stopped and the channelizer is started at once, so new
        readings arrive while the memories are read out
    * - ``restart``
@@ -127,7 +153,36 @@ is 5 ns with an odd phase offset.
        channel 2, and after the start every record must equal the reference
        (channel 5 acquired afresh, no handoff flag, no offset). The same
        follows ``rst_smp_n``, released so that frames meet the tones as
-       before
+       before. Settling checks on channel 5 follow (see below)
+
+The settling checks at the end of ``restart`` set SETTLE_TARGET to the centre
+of channel 5 (0x28000) and SETTLE_WINDOW to 0x200. The readings of the steady
+tone stay within the window, so a check settles exactly SETTLE_DWELL - 1
+frames after its marker, and every record involved must show that.
+
+.. list-table::
+   :header-rows: 1
+
+   * - step
+     - SETTLE_TIME
+   * - SETTLE_DWELL 48, one marker in frame *m*: between the marker and the
+       settle in frame *m* + 47, then after it
+     - 0x00000, then 0x1002F
+   * - markers in frames *m* and *m* + 1: after them, then after the settle,
+       which must come in frame *m* + 48
+     - 0x00000, then 0x1002F
+   * - SETTLE_DWELL 1: after the marker, which must settle in its own frame
+     - 0x10000
+   * - target at the centre of channel 1 and SETTLE_TIMEOUT 48: before the
+       timeout, which must come in frame *m* + 48, then after it
+     - 0x00000, then 0x20000
+   * - target back on channel 5: after the late settle in frame *s*
+     - 0x30000 + *s* - *m*
+   * - after a stop, with the target moved off the tone and the timeout out
+       of reach
+     - unchanged
+   * - after the start that follows
+     - *s* - *m*, both flags clear
 
 A run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog stops it after
 80 us of simulated time (``+watchdog_us``).
diff --git a/tb/tsa_tb.sv b/tb/tsa_tb.sv
index ca862bf..72246c0 100644
--- a/tb/tsa_tb.sv
+++ b/tb/tsa_tb.sv
@@ -19,7 +19,7 @@ module tsa_tb;
   localparam logic [7:0] DROP_COUNT     = 8'd11;
   localparam logic [7:0] SETTLE_TIME    = 8'd12;
 
-  localparam logic [31:0] RESET_VALUE [13] = '{32'h54534101, 32'h0, 32'h400, 32'h40, 32'h0, 32'h40, 32'h8,
+  localparam logic [31:0] RESET_VALUE [13] = '{32'h54534102, 32'h0, 32'h400, 32'h40, 32'h0, 32'h40, 32'h8,
                                               32'h400, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0};
   localparam logic [31:0] WRITE_MASK [13] = '{32'h0, 32'h1f, 32'hfffff, 32'hff, 32'h3ffff, 32'hffff, 32'hff,
                                              32'hffff, 32'h7f, 32'h0, 32'h0, 32'h0, 32'h0};
@@ -163,6 +163,7 @@ module tsa_tb;
   longint      stimulus_start = -1;
   int          stimulus_frames = 0;
   longint      marker_at = -1;
+  longint      next_marker_at = -1;
 
   // Tones at the centres of channels 2 and 5, for runs that need a tracked
   // channel outside a case. Through the boxcar bank of the rounding case
@@ -224,7 +225,7 @@ module tsa_tb;
       word[11:0] = tone_sample(capture);
     if (pair_on)
       word[11:0] = pair_sample(capture);
-    if (capture == marker_at)
+    if (capture == marker_at || capture == next_marker_at)
       word[12] = 1;
     smp_data = word[11:0];
     smp_marker = word[12];
@@ -470,6 +471,84 @@ module tsa_tb;
           $sformatf("STATUS %h disagrees with the last live record %h", value, last));
   endtask
 
+  // Settling reads. The state that a read returns may lag the last live
+  // record taken by one frame and lead it by the frames of the record
+  // latency.
+  function automatic int record_lead();
+    return (u_trace.latency + 7) / 8;
+  endfunction
+
+  task automatic wait_record(longint frame);
+    for (int i = 0; i < 8000 && u_trace.last_frame < frame; i++)
+      @(posedge clk_fab);
+  endtask
+
+  // SETTLE_TIME and the STATUS flags must read expected while the settling
+  // state is that of any frame from first to last (no end when last < 0).
+  // The ring runs without gaps or stalls for these reads, so that their
+  // length does not depend on the seed.
+  task automatic expect_settle(logic [31:0] expected, longint first, longint last, string what);
+    logic [31:0] value;
+    logic [31:0] status;
+    longint      reached;
+    int          ready_percent = u_ring.ready_percent;
+    int          gap_percent = u_ring.gap_percent;
+
+    wait_record(first + 1);
+    if (u_trace.last_frame < first + 1) begin
+      fail($sformatf("SETTLE_TIME %s: no live record of frame %0d to read after", what, first + 1));
+      return;
+    end
+    u_ring.ready_percent = 100;
+    u_ring.gap_percent = 0;
+    u_ring.reg_read(SETTLE_TIME, value);
+    u_ring.reg_read(STATUS, status);
+    u_ring.ready_percent = ready_percent;
+    u_ring.gap_percent = gap_percent;
+    reached = u_trace.last_frame + record_lead();
+    $display("SETTLE_TIME %h, STATUS %h %s (frames %0d to %0d)", value, status, what, first, reached);
+    check(last < 0 || reached <= last,
+          $sformatf("SETTLE_TIME %s: read as late as frame %0d, but %h holds only to frame %0d", what, reached,
+                    expected, last));
+    check(value === expected, $sformatf("SETTLE_TIME reads %h %s, expected %h", value, what, expected));
+    check(status[7:6] === expected[17:16],
+          $sformatf("STATUS %h %s: timeout and settled %b, expected %b as in SETTLE_TIME", status, what,
+                    status[7:6], expected[17:16]));
+  endtask
+
+  // SETTLE_TIME over a case. Its value after each frame follows from the
+  // model's records. A stretch runs from a marker or a change of the value
+  // to the next, and each one of at least SETTLE_STRETCH frames is read once.
+  localparam int SETTLE_STRETCH = 40;
+
+  task automatic case_settle_reads();
+    logic [31:0] value [$];
+    logic [63:0] record;
+    int          marker = -1;
+    int          time_frames = 0;
+    int          from = 0;
+
+    for (int f = 0; f < case_frames; f++) begin
+      record = u_trace.expect_live[f];
+      if (record[55]) begin
+        marker = f;
+        time_frames = 0;
+      end
+      if (record[48] && marker >= 0 && (record[55] || !u_trace.expect_live[f - 1][48]))
+        time_frames = f - marker;
+      value.push_back({14'd0, record[47], record[48], 16'(time_frames)});
+    end
+
+    for (int f = 1; f <= case_frames; f++) begin
+      if (f < case_frames && value[f] == value[from] && !u_trace.expect_live[f][55])
+        continue;
+      if (f - from >= SETTLE_STRETCH)
+        expect_settle(value[from], stimulus_start + from, stimulus_start + f - 1,
+                      $sformatf("in case frames %0d to %0d", from, f - 1));
+      from = f;
+    end
+  endtask
+
   task automatic run_finish_checks();
     u_ring.expect_quiet(20, "end of run");
   endtask
@@ -497,11 +576,14 @@ module tsa_tb;
     load_case(name);
     configure_case();
     play_case(case_frames, case_hist > 0);
-    wait_case(case_frames, case_hist > 0);
+    fork
+      wait_case(case_frames, case_hist > 0);
+      case_settle_reads();
+    join
     expect_compared(case_frames, case_hist);
     u_ring.reg_expect(DROP_COUNT, 0);
     check_status_after_stop(case_hist > 0);
-    u_ring.reg_expect(SETTLE_TIME, u_trace.settle_time, "from the live records");
+    u_ring.reg_expect(SETTLE_TIME, u_trace.settle_register(), "after the stop, from the live records");
   endtask
 
   task automatic run_workload();
@@ -583,6 +665,7 @@ module tsa_tb;
     missing = u_trace.missing_frames - missing;
     check(missing > 0, "no frame lost in a stall of 139 frames");
     u_ring.reg_expect(DROP_COUNT, missing, "after a stall of 139 frames");
+    u_ring.reg_expect(SETTLE_TIME, u_trace.settle_register(), "after lost records");
     smp_phase();
     rst_smp_n = 0;
     frame0 = -1;
@@ -593,6 +676,7 @@ module tsa_tb;
     rst_smp_n = 1;
     u_ring.reg_expect(DROP_COUNT, 0, "after rst_smp_n");
     u_ring.reg_expect(STATUS, 0, "after rst_smp_n");
+    u_ring.reg_expect(SETTLE_TIME, 0, "after rst_smp_n");
   endtask
 
   // rst_smp_n alone, released once on each clk_fab edge parity
@@ -1481,9 +1565,102 @@ module tsa_tb;
     u_ring.reg_write(HANDOFF_RATIO, 32'h0);
     start_channelizer(control);
     expect_reference("sample reset");
+    settling_checks(control);
     pair_on = 0;
   endtask
 
+  // Settling on the steady tone of channel 5, whose readings stay within
+  // SETTLE_WINDOW of the channel centre. A check then settles exactly
+  // SETTLE_DWELL - 1 frames after its marker.
+  localparam logic [31:0] CENTRE_1 = 32'h08000;
+  localparam logic [31:0] CENTRE_5 = 32'h28000;
+  localparam logic [31:0] WINDOW = 32'h200;
+
+  task automatic settle_registers(logic [31:0] target, logic [31:0] dwell, logic [31:0] timeout);
+    u_ring.reg_write(SETTLE_TARGET, target);
+    u_ring.reg_write(SETTLE_DWELL, dwell);
+    u_ring.reg_write(SETTLE_TIMEOUT, timeout);
+    u_ring.reg_expect(SETTLE_TIMEOUT, timeout);
+    wait_frames(2);
+  endtask
+
+  // A marker in each of count frames from four frames on
+  task automatic place_markers(output longint frame, input int count);
+    frame = current_frame() + 4;
+    marker_at = frame0 + 8 * frame + 3;
+    next_marker_at = count > 1 ? frame0 + 8 * (frame + 1) + 6 : -1;
+  endtask
+
+  task automatic expect_steady(longint first, longint last);
+    logic [63:0] record;
+    for (longint frame = first; frame <= last; frame++) begin
+      record = u_trace.live_table[int'(frame % 4096)];
+      check(u_trace.live_table_frame[int'(frame % 4096)] == frame && record[51:49] == 3'd5
+            && record[28:11] + WINDOW >= CENTRE_5 && record[28:11] <= CENTRE_5 + WINDOW,
+            $sformatf("frame %0d: record %h is not the steady channel 5 tone", frame, record));
+    end
+  endtask
+
+  task automatic settling_checks(logic [31:0] control);
+    longint marker;
+    longint settled;
+    logic [15:0] time_frames;
+
+    u_ring.reg_write(SETTLE_WINDOW, WINDOW);
+
+    // One marker, settled after 48 frames in the window
+    settle_registers(CENTRE_5, 48, 32'hffff);
+    place_markers(marker, 1);
+    expect_settle(32'h0, marker, marker + 46, "between a marker and its settle");
+    expect_settle(32'h1002f, marker + 47, -1, "after a settle");
+    check(u_trace.settled_frame == marker + 47,
+          $sformatf("marker in frame %0d settled in frame %0d, expected %0d", marker, u_trace.settled_frame,
+                    marker + 47));
+    expect_steady(marker, marker + 47);
+
+    // Markers in two consecutive frames; the second restarts the check
+    place_markers(marker, 2);
+    expect_settle(32'h0, marker + 1, marker + 47, "after markers in two consecutive frames");
+    expect_settle(32'h1002f, marker + 48, -1, "after the settle that followed two markers");
+    check(u_trace.settled_frame == marker + 48,
+          $sformatf("markers in frames %0d and %0d settled in frame %0d, expected %0d", marker, marker + 1,
+                    u_trace.settled_frame, marker + 48));
+    expect_steady(marker, marker + 48);
+
+    // Settled in the marker frame
+    settle_registers(CENTRE_5, 1, 32'hffff);
+    place_markers(marker, 1);
+    expect_settle(32'h10000, marker, -1, "after a settle in the marker frame");
+    check(u_trace.settled_frame == marker,
+          $sformatf("marker in frame %0d with SETTLE_DWELL 1 settled in frame %0d", marker, u_trace.settled_frame));
+
+    // Timeout far from the tone, then a late settle that keeps the flag
+    settle_registers(CENTRE_1, 8, 48);
+    place_markers(marker, 1);
+    expect_settle(32'h0, marker, marker + 47, "before a timeout");
+    expect_settle(32'h20000, marker + 48, -1, "after a timeout");
+    check(u_trace.timeout_frame == marker + 48,
+          $sformatf("marker in frame %0d timed out in frame %0d, expected %0d", marker, u_trace.timeout_frame,
+                    marker + 48));
+    u_ring.reg_write(SETTLE_TARGET, CENTRE_5);
+    for (int i = 0; i < 40 && u_trace.settled_frame < 0; i++)
+      wait_frames(1);
+    settled = u_trace.settled_frame;
+    time_frames = 16'(settled - marker);
+    check(settled > marker + 48, $sformatf("no settle after the timeout of the marker in frame %0d", marker));
+    expect_settle({14'd0, 2'b11, time_frames}, settled, -1, "after a settle that followed a timeout");
+
+    // A stop keeps flags and time, and the restart clears the flags alone.
+    // The target is moved off the tone and the timeout out of reach, so
+    // no flag can rise again before the next marker.
+    settle_registers(CENTRE_1, 8, 32'hffff);
+    stop_channelizer(control);
+    wait_frames(2 * taps + 8);
+    u_ring.reg_expect(SETTLE_TIME, {14'd0, 2'b11, time_frames}, "after a stop");
+    start_channelizer(control);
+    expect_settle({16'd0, time_frames}, u_trace.first_frame_min, -1, "after a restart of the channelizer");
+  endtask
+
   // Watchdog
   real limit_us = 80;
 
diff --git a/tb/tsa_trace_monitor.sv b/tb/tsa_trace_monitor.sv
index bcefd59..5580c1a 100644
--- a/tb/tsa_trace_monitor.sv
+++ b/tb/tsa_trace_monitor.sv
@@ -60,6 +60,10 @@ module tsa_trace_monitor (
   logic [63:0] last_live;
   longint      last_marker_frame = -1;
   int          settle_time = 0;
+  longint      settled_frame = -1;
+  longint      timeout_frame = -1;
+  bit          settled_seen = 0;
+  bit          timeout_seen = 0;
 
   // Held record across a sample-domain reset
   bit          held_pending = 0;
@@ -135,9 +139,18 @@ module tsa_trace_monitor (
     last_frame = -1;
     last_marker_frame = -1;
     settle_time = 0;
+    settled_frame = -1;
+    timeout_frame = -1;
+    settled_seen = 0;
+    timeout_seen = 0;
     clear_tables();
   endfunction
 
+  // SETTLE_TIME as the live records so far give it
+  function automatic logic [31:0] settle_register();
+    return {14'd0, last_live[47], last_live[48], 16'(settle_time)};
+  endfunction
+
   function automatic void note_marker(longint frame, int position);
     int slot = int'(frame % TABLE);
     if (marker_frame[slot] != frame) begin
@@ -375,10 +388,24 @@ module tsa_trace_monitor (
       handoffs++;
     if (debug && channel != last_live[51:49])
       $display("frame %0d: channel %0d, handoff flag %b, phase %h", frame, channel, record[45], record[44:29]);
-    if (marked)
+    if (marked) begin
       last_marker_frame = frame;
-    if (record[48] && !(last_frame == frame - 1 && last_live[48] && !marked) && last_marker_frame >= 0)
+      settle_time = 0;
+      settled_frame = -1;
+      timeout_frame = -1;
+    end
+
+    // Flags of the last record seen, so that a gap of lost records does not
+    // move the time
+    if (record[48] && (marked || !settled_seen) && last_marker_frame >= 0) begin
       settle_time = int'(frame - last_marker_frame > 65535 ? 65535 : frame - last_marker_frame);
+      settled_frame = frame;
+    end
+    if (record[47] && (marked || !timeout_seen))
+      timeout_frame = frame;
+    settled_seen = record[48];
+    timeout_seen = record[47];
+
     if (last_frame == frame - 1) begin
       previous = last_live[51:49];
       if (record[45] !== (previous != 0 && channel != 0 && previous != channel))
