diff --git a/rtl/config_sync.sv b/rtl/config_sync.sv
index bb27e6e..ad1f143 100644
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -59,13 +59,14 @@ module config_sync (
   input  logic         timed_out,
   input  logic [2:0]   tracked_channel,
   input  logic [15:0]  drop_count,
-  input  logic [15:0]  settle_time
+  input  logic [15:0]  settle_time,
+  input  logic         restarted_open
 );
 
   // ID: the design in the high bytes, and the revision in the low byte from
   // one tie cell per bit (revision_tie), which a metal-only change can set
   localparam logic [23:0] DESIGN_CODE = 24'h545341;
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
 
   logic [7:0] revision;
 
@@ -266,6 +267,7 @@ module config_sync (
   logic [15:0] settle_timeout;
   logic [6:0] post_trigger;
   logic refused_sticky;
+  logic restarted_sticky;
   logic register_write;
 
   assign register_write = start && operation == OPERATION_REG_WRITE;
@@ -327,6 +329,16 @@ module config_sync (
       refused_sticky <= 1'b0;
   end
 
+  // A restart is kept over a clear in the same cycle, so that none is lost
+  always_ff @(posedge clk) begin
+    if (reset)
+      restarted_sticky <= 1'b0;
+    else if (restarted_open)
+      restarted_sticky <= 1'b1;
+    else if (command_write && write_value[2])
+      restarted_sticky <= 1'b0;
+  end
+
   always_comb begin
     case (address)
       REGISTER_ID: read_value = {DESIGN_CODE, revision};
@@ -338,7 +350,7 @@ module config_sync (
       REGISTER_SETTLE_DWELL: read_value = {24'd0, settle_dwell};
       REGISTER_SETTLE_TIMEOUT: read_value = {16'd0, settle_timeout};
       REGISTER_POST_TRIGGER: read_value = {25'd0, post_trigger};
-      REGISTER_STATUS: read_value = {21'd0, tracked_channel, timed_out, settled, history_done,
+      REGISTER_STATUS: read_value = {20'd0, restarted_sticky, tracked_channel, timed_out, settled, history_done,
                                      history_dumping, history_triggered, history_armed,
                                      refused_sticky, running};
       REGISTER_DROP_COUNT: read_value = {16'd0, drop_count};
diff --git a/rtl/hop_tracker.sv b/rtl/hop_tracker.sv
index ff3af2c..1fd7ef4 100644
--- a/rtl/hop_tracker.sv
+++ b/rtl/hop_tracker.sv
@@ -60,7 +60,8 @@ module hop_tracker (
   output logic [2:0]  tracked_channel,
   output logic        settled,
   output logic        timed_out,
-  output logic [15:0] settle_time
+  output logic [15:0] settle_time,
+  output logic        restarted_open
 );
 
   // The slot count is 4 when the tracker reads the table, so a ring access
@@ -522,7 +523,8 @@ module hop_tracker (
                    && distance_signed >= -window_signed;
       frame_age <= check_age;
       frame_count <= count_if_in;
-      age_reaches <= check_age >= frame_timeout;
+      // A timeout of 0 turns the timeout off
+      age_reaches <= frame_timeout != 16'd0 && check_age >= frame_timeout;
       count_reaches <= count_if_in >= frame_dwell;
     end
   end
@@ -541,6 +543,12 @@ module hop_tracker (
   assign now_settled = was_settled || reached;
   assign now_timed_out = (!fresh && timed_out) || (active && !now_settled && age_reaches);
 
+  // A marker that restarts a check which has neither settled nor timed out.
+  // A restart of the channelizer in the same frame has ended the check, and
+  // the first marker after a reset or a restart finds none running.
+  assign restarted_open = step[6] && frame_marker && !frame_restart && checking
+                          && !settled && !timed_out;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       checking <= 1'b0;
diff --git a/rtl/tsa.sv b/rtl/tsa.sv
index 4e33f3c..367e613 100644
--- a/rtl/tsa.sv
+++ b/rtl/tsa.sv
@@ -157,6 +157,7 @@ module tsa #(
   logic [2:0] tracked_channel;
   logic settled;
   logic timed_out;
+  logic restarted_open;
   logic [15:0] settle_time;
 
   hop_tracker u_hop_tracker (
@@ -209,7 +210,8 @@ module tsa #(
     .tracked_channel        (tracked_channel),
     .settled                (settled),
     .timed_out              (timed_out),
-    .settle_time            (settle_time)
+    .settle_time            (settle_time),
+    .restarted_open         (restarted_open)
   );
 
   // history
@@ -411,7 +413,8 @@ module tsa #(
     .timed_out              (timed_out),
     .tracked_channel        (tracked_channel),
     .drop_count             (drop_count),
-    .settle_time            (settle_time)
+    .settle_time            (settle_time),
+    .restarted_open         (restarted_open)
   );
 
 endmodule
