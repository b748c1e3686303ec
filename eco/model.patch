diff --git a/model/README.rst b/model/README.rst
index 4c80b23..61bcba7 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -13,7 +13,9 @@ testbench starts the stream at an absolute frame number that is a multiple of
 ``make_cases.py`` builds the prototype filters, calibrates the stitching
 table with the model, synthesizes the stimulus and writes the cases in
 ``tests/cases/``. ``test_model.py`` checks the model against floating-point
-references and checks the behaviour each case is meant to show.
+references and checks the behaviour each case is meant to show. It also
+replays every case in ``tests/cases/`` and compares the records, so it is
+run from the project root (or from a copy that carries ``tests/``).
 
 .. code-block:: sh
 
@@ -221,7 +223,18 @@ choices.
   counts up in every frame after the marker frame. The count and the settled
   test are evaluated first, and the timeout is set only in a frame that did
   not settle, when the age is at least SETTLE_TIMEOUT. A check that timed out
-  can still settle, and then both flags are set.
+  can still settle, and then both flags are set. SETTLE_TIMEOUT 0 sets no
+  timeout at all, so such a check runs until it settles, the next marker
+  comes or the channelizer restarts.
+- STATUS bit 11 (restarted while open) is set in a marker frame whose marker
+  restarts a check that had neither settled nor timed out by the frame
+  before. ``Settling.step`` takes a ``restart`` flag for the frame in which
+  the channelizer starts again, which ends the running check before the
+  frame's marker is looked at, so a marker there sets nothing.
+  ``Settling.clear`` is the COMMAND clear, and a restart in the same frame
+  sets the flag again. A case stream has no restart and no clear, and
+  ``test_model.py`` shows that the testbench's reading of the flag from the
+  live records agrees with the model in every case.
 - Settled and timeout in a record are the values after that frame's update.
 - The trigger frame is recorded, POST_TRIGGER more frames follow, and the
   dump holds the 128 frames that end with the last of them. A marker while
diff --git a/model/make_cases.py b/model/make_cases.py
index d3e3ff8..5438f5d 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -536,6 +536,9 @@ def summary(case):
     if timeout:
         lines.append(f"  timeout from frame {timeout[0]}")
     lines.append(f"  SETTLE_TIME 0x{result.settle_register:05x} after the last frame")
+    restarted = [f.frame for f in result.frames if f.restarted]
+    if restarted:
+        lines.append(f"  restarted while open (STATUS bit 11) from frame {restarted[0]}")
     if result.history:
         lines.append(f"  history trigger {result.trigger_frame}, frozen {result.freeze_frame}")
     return "\n".join(lines)
diff --git a/model/test_model.py b/model/test_model.py
index 05d62f1..cec932d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -581,6 +581,167 @@ def test_settle_time_register():
     assert settling.register == 0x20000
 
 
+def test_timeout_off():
+    # SETTLE_TIMEOUT 0: a check far from its target runs on without a timeout
+    # and settles whenever it comes within the window
+    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=2, timeout=0))
+    settling = model.Settling(settings)
+    settling.step(True, 1, 5000)
+    for _ in range(3000):
+        settling.step(False, 1, 5000)
+        assert not settling.timeout and not settling.settled
+    assert settling.age == 3000
+    settling.step(False, 1, 1000)
+    settling.step(False, 1, 1000)
+    assert settling.register == 0x10000 | 3002
+
+    # the age still stops at 0xFFFF
+    settling.step(True, 1, 5000)
+    for _ in range(70000):
+        settling.step(False, 1, 5000)
+    assert settling.age == 0xFFFF and not settling.timeout
+
+
+def test_timeout_written_during_check():
+    # A new value holds from the next frame on. Written before the frame in
+    # which the timeout is due, 0 keeps it off. Written after, the flag stays.
+    for late, flagged in ((False, False), (True, True)):
+        settings = model.Settings(make_cases.registers(0, target=1000, window=10, timeout=4))
+        settling = model.Settling(settings)
+        settling.step(True, 1, 5000)
+        for age in range(1, 4 + late):
+            settling.step(False, 1, 5000)
+            assert settling.timeout == (age >= 4)
+        settings.settle_timeout = 0
+        for _ in range(100):
+            settling.step(False, 1, 5000)
+        assert settling.timeout == flagged
+
+    # a nonzero value reached long ago flags the first frame that uses it
+    settings = model.Settings(make_cases.registers(0, target=1000, window=10, timeout=0))
+    settling = model.Settling(settings)
+    settling.step(True, 1, 5000)
+    for _ in range(50):
+        settling.step(False, 1, 5000)
+    settings.settle_timeout = 1
+    settling.step(False, 1, 5000)
+    assert settling.timeout and settling.register == 0x20000
+
+
+def test_restarted_flag():
+    def fresh(**values):
+        settings = model.Settings(make_cases.registers(0, target=1000, window=10, **values))
+        return model.Settling(settings)
+
+    # the first marker finds no check
+    settling = fresh(dwell=3)
+    settling.step(True, 1, 5000)
+    assert not settling.restarted
+
+    # markers in two consecutive frames, the first not settled
+    settling.step(True, 1, 5000)
+    assert settling.restarted
+
+    # sticky until a clear, and a restart in the frame of the clear is kept
+    settling.step(False, 1, 5000)
+    assert settling.restarted
+    settling.clear()
+    assert not settling.restarted
+    settling.clear()
+    settling.step(True, 1, 5000)
+    assert settling.restarted
+
+    # markers in two consecutive frames, the first settled in its own frame
+    settling = fresh(dwell=1)
+    settling.step(True, 1, 1000)
+    assert settling.settled
+    settling.step(True, 1, 1000)
+    assert not settling.restarted
+
+    # a check that timed out is not open
+    settling = fresh(dwell=8, timeout=2)
+    settling.step(True, 1, 5000)
+    settling.step(False, 1, 5000)
+    settling.step(False, 1, 5000)
+    assert settling.timeout
+    settling.step(True, 1, 5000)
+    assert not settling.restarted
+
+    # a marker in the frame in which the channelizer restarts, and one in
+    # the frame after a restart without a marker
+    for restart_frame_marker in (True, False):
+        settling = fresh(dwell=8)
+        settling.step(True, 1, 5000)
+        settling.step(False, 1, 5000)
+        settling.step(restart_frame_marker, 1, 5000, restart=True)
+        assert settling.active == restart_frame_marker
+        if not restart_frame_marker:
+            settling.step(True, 1, 5000)
+        assert not settling.restarted
+
+    # with SETTLE_TIMEOUT 0 a check that never settles stays open
+    settling = fresh(dwell=8, timeout=0)
+    settling.step(True, 1, 5000)
+    for _ in range(5000):
+        settling.step(False, 1, 5000)
+    assert not settling.restarted
+    settling.step(True, 1, 5000)
+    assert settling.restarted
+
+
+def restarts_from_records(live):
+    """STATUS bit 11 after each frame as the testbench takes it from the
+    live records of one start of the channelizer."""
+    flags = []
+    running = False
+    restarted = False
+    previous = None
+    for record in live:
+        fields = model.unpack(model.LIVE_FIELDS, record)
+        if fields["marker"]:
+            if running and not previous["settled"] and not previous["timeout"]:
+                restarted = True
+            running = True
+        flags.append(restarted)
+        previous = fields
+    return flags
+
+
+def test_restarted_in_cases():
+    first = {"crossover": 241, "handoff": 534}
+    for name in make_cases.CASE_NAMES:
+        result = make_cases.build(name).result
+        flags = [frame.restarted for frame in result.frames]
+        assert restarts_from_records(result.live) == flags, name
+        assert flags.index(True) == first[name] if name in first else not any(flags), name
+
+
+def case_folder():
+    here = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+    return here if os.path.isdir(here) else os.path.join("tests", "cases")
+
+
+def read_hex(path):
+    with open(path) as handle:
+        return [int(line, 16) for line in handle.read().splitlines()[1:]]
+
+
+def test_cases_unchanged():
+    # No case turns the timeout off, so the records of release 1.3 stand
+    for name in make_cases.CASE_NAMES:
+        directory = os.path.join(case_folder(), name)
+        files = {key: read_hex(os.path.join(directory, key + ".hex"))
+                 for key in ("info", "regs", "coef", "stitch", "stimulus", "live", "hist")}
+        assert files["regs"][6] != 0
+        frames, history, taps = files["info"]
+        samples = [model.to_signed(word, 12) for word in files["stimulus"]]
+        markers = [bool(word >> 12) for word in files["stimulus"]]
+        rerun = model.run(samples, markers, files["coef"], files["stitch"], files["regs"], taps,
+                          armed=history > 0)
+        assert rerun.live == files["live"] and len(rerun.live) == frames, name
+        assert rerun.history == files["hist"], name
+
+
 # layouts and files
 
 def test_record_round_trip():
diff --git a/model/tsa_model.py b/model/tsa_model.py
index c246f9c..e4ae767 100644
--- a/model/tsa_model.py
+++ b/model/tsa_model.py
@@ -269,9 +269,18 @@ class Settling:
         self.settled = False
         self.timeout = False
         self.settle_time = 0
+        self.restarted = False
 
-    def step(self, marker, channel, frequency):
+    def step(self, marker, channel, frequency, restart=False):
+        """One frame. restart marks the frame in which the channelizer starts
+        again, which ends the check that was running."""
+        if restart:
+            self.active = False
+            self.settled = False
+            self.timeout = False
         if marker:
+            if self.active and not self.settled and not self.timeout:
+                self.restarted = True
             self.active = True
             self.age = 0
             self.count = 0
@@ -287,12 +296,18 @@ class Settling:
             self.count += 1
         else:
             self.count = 0
+        timeout = self.settings.settle_timeout
         if self.count >= self.settings.settle_dwell:
             self.settled = True
             self.settle_time = self.age
-        elif self.age >= self.settings.settle_timeout:
+        elif timeout and self.age >= timeout:
             self.timeout = True
 
+    def clear(self):
+        """COMMAND clear, ahead of the frame's own update, so that a restart
+        in the same frame sets the flag again."""
+        self.restarted = False
+
     @property
     def register(self):
         """SETTLE_TIME as read on the ring, with the flags in bits 16 and 17."""
@@ -338,7 +353,7 @@ class FrameResult:
     """Everything the model decided for one frame."""
 
     def __init__(self, m, readings, marker, marker_position, channel, handoff, offset,
-                 phase, frequency, magnitude, settled, timeout):
+                 phase, frequency, magnitude, settled, timeout, restarted=False):
         self.frame = m
         self.readings = readings
         self.marker = marker
@@ -351,6 +366,7 @@ class FrameResult:
         self.magnitude = magnitude
         self.settled = settled
         self.timeout = timeout
+        self.restarted = restarted
 
 
 class Result:
@@ -362,6 +378,7 @@ class Result:
         self.freeze_frame = None
         self.settle_time = 0
         self.settle_register = 0
+        self.restarted = False
 
 
 def frame_markers(markers, m):
@@ -445,7 +462,8 @@ def run(samples, markers, coefficient_words, stitch, registers, taps=8, armed=Fa
             phase = frequency = magnitude = 0
         settling.step(marker, t, frequency)
         frame = FrameResult(m, readings, marker, position, t, handoff, tracker.offset,
-                            phase, frequency, magnitude, settling.settled, settling.timeout)
+                            phase, frequency, magnitude, settling.settled, settling.timeout,
+                            settling.restarted)
         result.frames.append(frame)
         result.live.append(live_record(m, frame))
 
@@ -459,4 +477,5 @@ def run(samples, markers, coefficient_words, stitch, registers, taps=8, armed=Fa
     result.history = history.dump
     result.settle_time = settling.settle_time
     result.settle_register = settling.register
+    result.restarted = settling.restarted
     return result
