deliberate test bug: the core keeps both acknowledges and its read pointer when it sees the fabric in reset, so a completed entry runs again after a fabric reset
message: took the value of an older command again after a fabric reset

--- a/build/eco/rtl/cls_commit.sv
+++ b/build/eco/rtl/cls_commit.sv
@@ -148,8 +148,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cmd_ack <= 1'b0;
-    end else if (fabric_reset_seen) begin
-      cmd_ack <= 1'b0;
     end else if (capture & ~read_pointer) begin
       cmd_ack <= ~cmd_ack;
     end
@@ -158,8 +156,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cmd_ack1 <= 1'b0;
-    end else if (fabric_reset_seen) begin
-      cmd_ack1 <= 1'b0;
     end else if (capture & read_pointer) begin
       cmd_ack1 <= ~cmd_ack1;
     end
@@ -169,8 +165,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_pointer <= 1'b0;
-    end else if (fabric_reset_seen) begin
-      read_pointer <= 1'b0;
     end else if (capture) begin
       read_pointer <= ~read_pointer;
     end
