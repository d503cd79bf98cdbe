deliberate test bug: the core takes the other entry's payload into its command register
message: the last command waited for another

--- a/build/eco/rtl/cls_commit.sv
+++ b/build/eco/rtl/cls_commit.sv
@@ -188,7 +188,7 @@
   );
 
   always_ff @(posedge command_clock) begin
-    command_q <= read_pointer ? cmd_payload1 : cmd_payload;
+    command_q <= read_pointer ? cmd_payload : cmd_payload1;
   end
 
   // Decode the command
