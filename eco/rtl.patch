--- a/rtl/cls_ahb_slave.sv
+++ b/rtl/cls_ahb_slave.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic         hclk,
   input  logic         rst_n,
+  input  logic         rst_early_n,
   input  logic         scan_en,
 
   // AHB-Lite
@@ -22,13 +23,16 @@
 
   // Core crossing
   input  logic         cmd_ack,
+  input  logic         cmd_ack1,
   input  logic         rd_done,
   input  logic [255:0] rd_data,
   input  logic [3:0]   rd_stat,
   input  logic         core_in_reset,
   input  logic         err_flag,
   output logic         cmd_req,
+  output logic         cmd_req1,
   output logic [287:0] cmd_payload,
+  output logic [287:0] cmd_payload1,
   output logic         fab_in_reset
 );
 
@@ -42,16 +46,14 @@
   localparam logic [2:0] OP_READ = 3'd1;
 
   // Show the reset state to the core
+  // The state is taken from the first synchronizer stage, so that it rises one edge before the requests clear.
   always_ff @(posedge hclk) begin
-    if (!rst_n) begin
-      fab_in_reset <= 1'b1;
-    end else begin
-      fab_in_reset <= 1'b0;
-    end
+    fab_in_reset <= ~(rst_n & rst_early_n);
   end
 
   // Synchronize the core signals
   logic ack_seen;
+  logic ack1_seen;
   logic read_done_seen;
   logic core_reset_seen;
   logic error_seen;
@@ -66,6 +68,14 @@
 
   cls_sync #(
     .WIDTH(1)
+  ) u_ack1_sync (
+    .clk(hclk),
+    .d(cmd_ack1),
+    .q(ack1_seen)
+  );
+
+  cls_sync #(
+    .WIDTH(1)
   ) u_read_done_sync (
     .clk(hclk),
     .d(rd_done),
@@ -110,6 +120,10 @@
   logic       read_pending;
   logic       cmd_lost;
   logic       busy;
+  logic       write_pointer;
+  logic       entry0_held;
+  logic       entry1_held;
+  logic       read_offered;
 
   // Check the address phase
   logic take;
@@ -119,8 +133,15 @@
 
   assign take = hsel & htrans[1] & hready;
   assign size_error = hsize != 3'd2;
-  assign busy = (cmd_req ^ ack_seen) | read_pending | command_accept;
-  assign command_error = hwrite & (haddr[11:2] == WORD_CMD) & (busy | core_reset_seen | cmd_lost);
+  assign entry0_held = cmd_req ^ ack_seen;
+  assign entry1_held = cmd_req1 ^ ack1_seen;
+  assign read_offered = hwdata[2:0] == OP_READ;
+  assign busy = (entry0_held & entry1_held) | read_pending | (command_accept & (entry0_held | entry1_held));
+
+  // Refuse a command behind a read in its data phase too
+  // The read's op code is taken from hwdata here and not in the status word, so that no path runs from hwdata to
+  // hrdata.
+  assign command_error = hwrite & (haddr[11:2] == WORD_CMD) & (busy | (command_accept & read_offered) | core_reset_seen | cmd_lost);
   assign transfer_error = size_error | command_error;
 
   always_ff @(posedge hclk) begin
@@ -192,32 +213,80 @@
     assign stage[word] = stage_word;
   end
 
-  // Copy the payload
-  // The payload has no reset, because the core can capture it at any time after the request toggles.
+  // Copy the payload into the entry that the write pointer selects
+  // The payloads have no reset, because the core can capture an entry at any time after its request toggles.
   logic payload_clock;
+  logic payload1_clock;
+  logic accept0;
+  logic accept1;
+
+  assign accept0 = command_accept & ~write_pointer;
+  assign accept1 = command_accept & write_pointer;
 
   cls_clock_gate u_payload_gate (
     .clk(hclk),
-    .enable(command_accept),
+    .enable(accept0),
     .test_enable(scan_en),
     .gated_clk(payload_clock)
   );
 
+  cls_clock_gate u_payload1_gate (
+    .clk(hclk),
+    .enable(accept1),
+    .test_enable(scan_en),
+    .gated_clk(payload1_clock)
+  );
+
   always_ff @(posedge payload_clock) begin
     cmd_payload <= {hwdata, stage};
   end
 
-  // Toggle the request
+  always_ff @(posedge payload1_clock) begin
+    cmd_payload1 <= {hwdata, stage};
+  end
+
+  // Toggle the requests
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       cmd_req <= 1'b0;
     end else if (core_reset_seen) begin
       cmd_req <= 1'b0;
-    end else if (command_accept) begin
+    end else if (accept0) begin
       cmd_req <= ~cmd_req;
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (!rst_n) begin
+      cmd_req1 <= 1'b0;
+    end else if (core_reset_seen) begin
+      cmd_req1 <= 1'b0;
+    end else if (accept1) begin
+      cmd_req1 <= ~cmd_req1;
+    end
+  end
+
+  // Advance the write pointer
+  always_ff @(posedge hclk) begin
+    if (!rst_n) begin
+      write_pointer <= 1'b0;
+    end else if (core_reset_seen) begin
+      write_pointer <= 1'b0;
+    end else if (command_accept) begin
+      write_pointer <= ~write_pointer;
+    end
+  end
+
+  // Remember the entry of the last command
+  // The index has no reset, because both resets move the write pointer and a CMD read must still find the last command.
+  logic last_entry;
+
+  always_ff @(posedge hclk) begin
+    if (command_accept) begin
+      last_entry <= write_pointer;
+    end
+  end
+
   // Follow the read-done toggle
   logic read_done_previous;
   logic readback_copy;
@@ -305,7 +374,7 @@
       hrdata = readback[data_word[2:0]];
     end else begin
       case (data_word)
-        WORD_CMD: hrdata = cmd_payload[287:256];
+        WORD_CMD: hrdata = last_entry ? cmd_payload1[287:256] : cmd_payload[287:256];
         WORD_STATUS: hrdata = {28'd0, error_seen, cmd_lost, core_reset_seen, busy};
         WORD_CTRL: hrdata = {31'd0, irq_enable};
         WORD_RBSTAT: hrdata = {28'd0, readback_status};
--- a/rtl/cls_commit.sv
+++ b/rtl/cls_commit.sv
@@ -9,9 +9,12 @@
 
   // Fabric crossing
   input  logic                      cmd_req,
+  input  logic                      cmd_req1,
   input  logic [287:0]              cmd_payload,
+  input  logic [287:0]              cmd_payload1,
   input  logic                      fab_in_reset,
   output logic                      cmd_ack,
+  output logic                      cmd_ack1,
   output logic                      rd_done,
   output logic [255:0]              rd_data,
   output logic [3:0]                rd_stat,
@@ -84,8 +87,9 @@
     end
   end
 
-  // Synchronize request and fabric reset state
+  // Synchronize requests and fabric reset state
   logic request_synced;
+  logic request1_synced;
   logic fabric_reset_seen;
 
   cls_sync #(
@@ -98,6 +102,14 @@
 
   cls_sync #(
     .WIDTH(1)
+  ) u_request1_sync (
+    .clk(clk),
+    .d(cmd_req1),
+    .q(request1_synced)
+  );
+
+  cls_sync #(
+    .WIDTH(1)
   ) u_fabric_reset_sync (
     .clk(clk),
     .d(fab_in_reset),
@@ -105,35 +117,65 @@
   );
 
   // Decide when to capture
-  // The request must differ from the acknowledge in two consecutive cycles. Entering a fabric reset moves the
-  // request and the reset state at one hclk edge, and their synchronizers can resolve a cycle apart.
+  // The request of the entry that the read pointer selects must differ from its acknowledge in two consecutive
+  // cycles. The fabric shows its reset state before its requests clear, and the filter covers the spread of the
+  // two synchronizers.
   logic request_differs;
   logic request_differs_q;
+  logic request1_differs;
+  logic request1_differs_q;
+  logic read_pointer;
+  logic entry_ready;
   logic command_valid;
   logic capture;
 
   assign request_differs = request_synced ^ cmd_ack;
-  assign capture = request_differs & request_differs_q & ~command_valid & ~fabric_reset_seen;
+  assign request1_differs = request1_synced ^ cmd_ack1;
+  assign entry_ready = read_pointer ? (request1_differs & request1_differs_q) : (request_differs & request_differs_q);
+  assign capture = entry_ready & ~command_valid & ~fabric_reset_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       request_differs_q <= 1'b0;
+      request1_differs_q <= 1'b0;
     end else begin
       request_differs_q <= request_differs;
+      request1_differs_q <= request1_differs;
     end
   end
 
-  // Toggle the acknowledge
+  // Toggle the acknowledges
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cmd_ack <= 1'b0;
     end else if (fabric_reset_seen) begin
       cmd_ack <= 1'b0;
-    end else if (capture) begin
+    end else if (capture & ~read_pointer) begin
       cmd_ack <= ~cmd_ack;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cmd_ack1 <= 1'b0;
+    end else if (fabric_reset_seen) begin
+      cmd_ack1 <= 1'b0;
+    end else if (capture & read_pointer) begin
+      cmd_ack1 <= ~cmd_ack1;
+    end
+  end
+
+  // Take the entries in order
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_pointer <= 1'b0;
+    end else if (fabric_reset_seen) begin
+      read_pointer <= 1'b0;
+    end else if (capture) begin
+      read_pointer <= ~read_pointer;
+    end
+  end
+
   // Hold the command
   logic         command_clock;
   logic [287:0] command_q;
@@ -146,7 +188,7 @@
   );
 
   always_ff @(posedge command_clock) begin
-    command_q <= cmd_payload;
+    command_q <= read_pointer ? cmd_payload1 : cmd_payload;
   end
 
   // Decode the command
@@ -595,13 +637,27 @@
     rd_stat <= readback_status;
   end
 
+  // Silence read-done for a read held over a fabric reset
+  // Its toggle could otherwise answer a read that the fabric accepts after the reset.
+  logic read_done_muted;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_done_muted <= 1'b0;
+    end else if (fabric_reset_seen) begin
+      read_done_muted <= 1'b1;
+    end else if (capture) begin
+      read_done_muted <= 1'b0;
+    end
+  end
+
   // Toggle read-done
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rd_done <= 1'b0;
     end else if (fabric_reset_seen) begin
       rd_done <= 1'b0;
-    end else if (readback_load) begin
+    end else if (readback_load & ~read_done_muted) begin
       rd_done <= ~rd_done;
     end
   end
--- a/rtl/cls_reset_cond.sv
+++ b/rtl/cls_reset_cond.sv
@@ -3,18 +3,20 @@
 module cls_reset_cond (
   input  logic clk,
   input  logic rst_pin_n,
-  output logic rst_n
+  output logic rst_n,
+  output logic rst_early_n
 );
 
   logic pin_synced;
 
   // Synchronize the pin
-  cls_sync #(
+  cls_sync_early #(
     .WIDTH(1)
   ) u_pin_sync (
     .clk(clk),
     .d(rst_pin_n),
-    .q(pin_synced)
+    .q(pin_synced),
+    .q_first(rst_early_n)
   );
 
   // The pin itself releases at once, because it is deasserted synchronously and timed as an input.
--- /dev/null
+++ b/rtl/cls_sync_early.sv
@@ -0,0 +1,23 @@
+// Two-flop synchronizer with its first stage shown
+
+module cls_sync_early #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q,
+  output logic [WIDTH-1:0] q_first
+);
+
+  logic [WIDTH-1:0] sync_stage1;
+  logic [WIDTH-1:0] sync_stage2;
+
+  always_ff @(posedge clk) begin
+    sync_stage1 <= d;
+    sync_stage2 <= sync_stage1;
+  end
+
+  assign q = sync_stage2;
+  assign q_first = sync_stage1;
+
+endmodule
--- a/rtl/hazel_cls.sv
+++ b/rtl/hazel_cls.sv
@@ -36,9 +36,13 @@
 
   // Fabric crossing
   logic         cmd_req;
+  logic         cmd_req1;
   logic [287:0] cmd_payload;
+  logic [287:0] cmd_payload1;
   logic         fab_in_reset;
   logic         cmd_ack;
+  logic         cmd_ack1;
+  logic         hrst_early_n;
   logic         rd_done;
   logic [255:0] rd_data;
   logic [3:0]   rd_stat;
@@ -142,14 +146,16 @@
   // Condition both resets
   cls_reset_cond u_core_reset (
     .clk      (core_clk),
-    .rst_pin_n(core_rst_n),
-    .rst_n    (core_rst_int_n)
+    .rst_pin_n  (core_rst_n),
+    .rst_n      (core_rst_int_n),
+    .rst_early_n()
   );
 
   cls_reset_cond u_fabric_reset (
     .clk      (hclk),
-    .rst_pin_n(hresetn),
-    .rst_n    (hrst_int_n)
+    .rst_pin_n  (hresetn),
+    .rst_n      (hrst_int_n),
+    .rst_early_n(hrst_early_n)
   );
 
   // Serve the AHB-Lite slave
@@ -158,6 +164,7 @@
   ) u_ahb_slave (
     .hclk         (hclk),
     .rst_n        (hrst_int_n),
+    .rst_early_n  (hrst_early_n),
     .scan_en      (scan_en),
     .hsel         (hsel),
     .haddr        (haddr),
@@ -167,6 +174,7 @@
     .hwdata       (hwdata),
     .hready       (hready),
     .cmd_ack      (cmd_ack),
+    .cmd_ack1     (cmd_ack1),
     .rd_done      (rd_done),
     .rd_data      (rd_data),
     .rd_stat      (rd_stat),
@@ -177,7 +185,9 @@
     .hresp        (hresp),
     .irq          (irq),
     .cmd_req      (cmd_req),
+    .cmd_req1     (cmd_req1),
     .cmd_payload  (cmd_payload),
+    .cmd_payload1 (cmd_payload1),
     .fab_in_reset (fab_in_reset)
   );
 
@@ -189,7 +199,9 @@
     .rst_n         (core_rst_int_n),
     .scan_en       (scan_en),
     .cmd_req       (cmd_req),
+    .cmd_req1      (cmd_req1),
     .cmd_payload   (cmd_payload),
+    .cmd_payload1  (cmd_payload1),
     .fab_in_reset  (fab_in_reset),
     .key_idle      (key_idle),
     .root_cut      (root_cut),
@@ -228,6 +240,7 @@
     .leaf_cmd_addr (leaf_cmd_addr),
     .leaf_cmd_wdata(leaf_cmd_wdata),
     .cmd_ack       (cmd_ack),
+    .cmd_ack1      (cmd_ack1),
     .rd_done       (rd_done),
     .rd_data       (rd_data),
     .rd_stat       (rd_stat),
