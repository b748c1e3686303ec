diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -62,7 +62,7 @@
   input  logic [15:0]  settle_time
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h54534101;
+  localparam logic [31:0] DESIGN_ID = 32'h54534102;
 
   localparam logic [2:0] OPERATION_REG_WRITE = 3'd1;
   localparam logic [2:0] OPERATION_REG_READ = 3'd2;
@@ -333,7 +333,7 @@
                                      history_dumping, history_triggered, history_armed,
                                      refused_sticky, running};
       REGISTER_DROP_COUNT: read_value = {16'd0, drop_count};
-      REGISTER_SETTLE_TIME: read_value = {16'd0, settle_time};
+      REGISTER_SETTLE_TIME: read_value = {14'd0, timed_out, settled, settle_time};
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/hop_tracker.sv b/rtl/hop_tracker.sv
--- a/rtl/hop_tracker.sv
+++ b/rtl/hop_tracker.sv
@@ -560,6 +560,8 @@
       end
       if (reached)
         settle_time <= frame_age;
+      else if (frame_marker)
+        settle_time <= 16'd0;
     end
   end
 
