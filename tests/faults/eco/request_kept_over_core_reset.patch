deliberate test bug: the fabric keeps both requests and its write pointer when it sees the core in reset, so commands lost at a core reset run after it
message: command lost at a core reset ran after it

--- a/build/eco/rtl/cls_ahb_slave.sv
+++ b/build/eco/rtl/cls_ahb_slave.sv
@@ -249,8 +249,6 @@
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       cmd_req <= 1'b0;
-    end else if (core_reset_seen) begin
-      cmd_req <= 1'b0;
     end else if (accept0) begin
       cmd_req <= ~cmd_req;
     end
@@ -259,8 +257,6 @@
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       cmd_req1 <= 1'b0;
-    end else if (core_reset_seen) begin
-      cmd_req1 <= 1'b0;
     end else if (accept1) begin
       cmd_req1 <= ~cmd_req1;
     end
@@ -270,8 +266,6 @@
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       write_pointer <= 1'b0;
-    end else if (core_reset_seen) begin
-      write_pointer <= 1'b0;
     end else if (command_accept) begin
       write_pointer <= ~write_pointer;
     end
