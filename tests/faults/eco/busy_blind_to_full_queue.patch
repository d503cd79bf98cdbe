deliberate test bug: BUSY no longer covers a full queue, so a third command overwrites an entry that the core has not captured
message: BUSY low with both entries held

--- a/build/eco/rtl/cls_ahb_slave.sv
+++ b/build/eco/rtl/cls_ahb_slave.sv
@@ -136,7 +136,7 @@
   assign entry0_held = cmd_req ^ ack_seen;
   assign entry1_held = cmd_req1 ^ ack1_seen;
   assign read_offered = hwdata[2:0] == OP_READ;
-  assign busy = (entry0_held & entry1_held) | read_pending | (command_accept & (entry0_held | entry1_held));
+  assign busy = read_pending;
 
   // Refuse a command behind a read in its data phase too
   // The read's op code is taken from hwdata here and not in the status word, so that no path runs from hwdata to
