// Hazel-CLS flow classifier slice

module hazel_cls #(
  parameter int RULE_SLOTS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_tag,
  output logic         res_valid,
  output logic [63:0]  res_bitmap,
  output logic [15:0]  res_tag,
  output logic         res_miss,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Internal resets
  logic core_rst_int_n;
  logic hrst_int_n;

  // Fabric crossing
  logic         cmd_req;
  logic [287:0] cmd_payload;
  logic         fab_in_reset;
  logic         cmd_ack;
  logic         rd_done;
  logic [255:0] rd_data;
  logic [3:0]   rd_stat;
  logic         core_in_reset;
  logic         err_flag;

  // Command slot
  logic                  slot_start;
  logic [9:2]            slot_q;
  logic                  root_we;
  logic [16:0]           root_wdata;
  logic                  l1_cmd_en;
  logic                  l1_cmd_we;
  logic [7:0]            l1_cmd_addr;
  logic [38:0]           l1_cmd_wdata;
  logic                  l2_cmd_en;
  logic                  l2_cmd_we;
  logic                  l2_cmd_all;
  logic [10:0]           l2_cmd_addr;
  logic [38:0]           l2_cmd_wdata;
  logic                  leaf_cmd_en;
  logic                  leaf_cmd_we;
  logic [RULE_SLOTS-1:0] leaf_cmd_lanes;
  logic [7:0]            leaf_cmd_addr;
  logic [255:0]          leaf_cmd_wdata;

  // Readback and error events
  logic                      key_idle;
  logic [16:0]               root_cut;
  logic [38:0]               l1_raw;
  logic [1:0]                l1_verdict;
  logic [38:0]               l2_raw;
  logic [1:0]                l2_verdict;
  logic [RULE_SLOTS*256-1:0] leaf_raw;
  logic [RULE_SLOTS*4-1:0]   leaf_verdict;
  logic                      err_l1_corr;
  logic                      err_l1_unc;
  logic [7:0]                err_l1_addr;
  logic                      err_l2_corr;
  logic                      err_l2_unc;
  logic [10:0]               err_l2_addr;
  logic                      err_leaf_corr;
  logic                      err_leaf_unc;
  logic [2:0]                err_leaf_slot;
  logic [7:0]                err_leaf_addr;

  // Lookup pipeline
  logic                     valid_rank1;
  logic [127:0]             key_rank1;
  logic [15:0]              tag_rank1;
  logic                     valid_rank2;
  logic                     valid_rank3;
  logic                     valid_rank4;
  logic                     valid_rank5;
  logic                     valid_rank6;
  logic                     valid_rank7;
  logic                     valid_rank8;
  logic                     valid_rank9;
  logic                     valid_rank10;
  logic [127:0]             key_rank2;
  logic [127:0]             key_rank3;
  logic [127:12]            key_rank4;
  logic [127:12]            key_rank5;
  logic [127:12]            key_rank6;
  logic [127:12]            key_rank7;
  logic [127:12]            key_rank8;
  logic [127:12]            key_rank9;
  logic [15:0]              tag_rank2;
  logic [15:0]              tag_rank3;
  logic [15:0]              tag_rank4;
  logic [15:0]              tag_rank5;
  logic [15:0]              tag_rank6;
  logic [15:0]              tag_rank7;
  logic [15:0]              tag_rank8;
  logic [15:0]              tag_rank9;
  logic [15:0]              tag_rank10;
  logic                     rank2_clk;
  logic                     rank3_clk;
  logic                     rank4_clk;
  logic                     rank5_clk;
  logic                     rank6_clk;
  logic                     rank7_clk;
  logic                     rank8_clk;
  logic                     rank9_clk;
  logic                     rank10_clk;
  logic                     l1_lookup;
  logic [7:0]               l1_index;
  logic                     live_rank4;
  logic [10:0]              index_rank4;
  logic [10:0]              base_rank4;
  logic                     leaf_lookup;
  logic [7:0]               leaf_index;
  logic                     leaf_lookup_rank8;
  logic [RULE_SLOTS-1:0]    lane_corr;
  logic [RULE_SLOTS-1:0]    lane_unc;
  logic [RULE_SLOTS-1:0]    match_rank10;
  logic [RULE_SLOTS*64-1:0] bitmap_rank10;

  assign scan_out = '0;

  // Condition both resets
  cls_reset_cond u_core_reset (
    .clk      (core_clk),
    .rst_pin_n(core_rst_n),
    .rst_n    (core_rst_int_n)
  );

  cls_reset_cond u_fabric_reset (
    .clk      (hclk),
    .rst_pin_n(hresetn),
    .rst_n    (hrst_int_n)
  );

  // Serve the AHB-Lite slave
  cls_ahb_slave #(
    .RULE_SLOTS(RULE_SLOTS)
  ) u_ahb_slave (
    .hclk         (hclk),
    .rst_n        (hrst_int_n),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .cmd_ack      (cmd_ack),
    .rd_done      (rd_done),
    .rd_data      (rd_data),
    .rd_stat      (rd_stat),
    .core_in_reset(core_in_reset),
    .err_flag     (err_flag),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .cmd_req      (cmd_req),
    .cmd_payload  (cmd_payload),
    .fab_in_reset (fab_in_reset)
  );

  // Commit commands into idle slots
  cls_commit #(
    .RULE_SLOTS(RULE_SLOTS)
  ) u_commit (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .scan_en       (scan_en),
    .cmd_req       (cmd_req),
    .cmd_payload   (cmd_payload),
    .fab_in_reset  (fab_in_reset),
    .key_idle      (key_idle),
    .root_cut      (root_cut),
    .l1_raw        (l1_raw),
    .l1_verdict    (l1_verdict),
    .l2_raw        (l2_raw),
    .l2_verdict    (l2_verdict),
    .leaf_raw      (leaf_raw),
    .leaf_verdict  (leaf_verdict),
    .err_l1_corr   (err_l1_corr),
    .err_l1_unc    (err_l1_unc),
    .err_l1_addr   (err_l1_addr),
    .err_l2_corr   (err_l2_corr),
    .err_l2_unc    (err_l2_unc),
    .err_l2_addr   (err_l2_addr),
    .err_leaf_corr (err_leaf_corr),
    .err_leaf_unc  (err_leaf_unc),
    .err_leaf_slot (err_leaf_slot),
    .err_leaf_addr (err_leaf_addr),
    .slot_start    (slot_start),
    .slot_q        (slot_q),
    .root_we       (root_we),
    .root_wdata    (root_wdata),
    .l1_cmd_en     (l1_cmd_en),
    .l1_cmd_we     (l1_cmd_we),
    .l1_cmd_addr   (l1_cmd_addr),
    .l1_cmd_wdata  (l1_cmd_wdata),
    .l2_cmd_en     (l2_cmd_en),
    .l2_cmd_we     (l2_cmd_we),
    .l2_cmd_all    (l2_cmd_all),
    .l2_cmd_addr   (l2_cmd_addr),
    .l2_cmd_wdata  (l2_cmd_wdata),
    .leaf_cmd_en   (leaf_cmd_en),
    .leaf_cmd_we   (leaf_cmd_we),
    .leaf_cmd_lanes(leaf_cmd_lanes),
    .leaf_cmd_addr (leaf_cmd_addr),
    .leaf_cmd_wdata(leaf_cmd_wdata),
    .cmd_ack       (cmd_ack),
    .rd_done       (rd_done),
    .rd_data       (rd_data),
    .rd_stat       (rd_stat),
    .core_in_reset (core_in_reset),
    .err_flag      (err_flag)
  );

  // Register the key port
  cls_key_port u_key_port (
    .clk        (core_clk),
    .rst_n      (core_rst_int_n),
    .scan_en    (scan_en),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_tag    (key_tag),
    .valid_rank1(valid_rank1),
    .key_rank1  (key_rank1),
    .tag_rank1  (tag_rank1)
  );

  assign key_idle = !valid_rank1;

  // Carry valid, key and tag along the ranks
  always_ff @(posedge core_clk) begin
    if (!core_rst_int_n) begin
      valid_rank2 <= 1'b0;
      valid_rank3 <= 1'b0;
      valid_rank4 <= 1'b0;
      valid_rank5 <= 1'b0;
      valid_rank6 <= 1'b0;
      valid_rank7 <= 1'b0;
      valid_rank8 <= 1'b0;
      valid_rank9 <= 1'b0;
      valid_rank10 <= 1'b0;
    end else begin
      valid_rank2 <= valid_rank1;
      valid_rank3 <= valid_rank2;
      valid_rank4 <= valid_rank3;
      valid_rank5 <= valid_rank4;
      valid_rank6 <= valid_rank5;
      valid_rank7 <= valid_rank6;
      valid_rank8 <= valid_rank7;
      valid_rank9 <= valid_rank8;
      valid_rank10 <= valid_rank9;
    end
  end

  cls_clock_gate u_rank2_gate (
    .clk        (core_clk),
    .enable     (valid_rank1),
    .test_enable(scan_en),
    .gated_clk  (rank2_clk)
  );

  always_ff @(posedge rank2_clk) begin
    key_rank2 <= key_rank1;
    tag_rank2 <= tag_rank1;
  end

  cls_clock_gate u_rank3_gate (
    .clk        (core_clk),
    .enable     (valid_rank2),
    .test_enable(scan_en),
    .gated_clk  (rank3_clk)
  );

  always_ff @(posedge rank3_clk) begin
    key_rank3 <= key_rank2;
    tag_rank3 <= tag_rank2;
  end

  // Keep only the compared fields past the second cut
  cls_clock_gate u_rank4_gate (
    .clk        (core_clk),
    .enable     (valid_rank3),
    .test_enable(scan_en),
    .gated_clk  (rank4_clk)
  );

  always_ff @(posedge rank4_clk) begin
    key_rank4 <= key_rank3[127:12];
    tag_rank4 <= tag_rank3;
  end

  cls_clock_gate u_rank5_gate (
    .clk        (core_clk),
    .enable     (valid_rank4),
    .test_enable(scan_en),
    .gated_clk  (rank5_clk)
  );

  always_ff @(posedge rank5_clk) begin
    key_rank5 <= key_rank4;
    tag_rank5 <= tag_rank4;
  end

  cls_clock_gate u_rank6_gate (
    .clk        (core_clk),
    .enable     (valid_rank5),
    .test_enable(scan_en),
    .gated_clk  (rank6_clk)
  );

  always_ff @(posedge rank6_clk) begin
    key_rank6 <= key_rank5;
    tag_rank6 <= tag_rank5;
  end

  cls_clock_gate u_rank7_gate (
    .clk        (core_clk),
    .enable     (valid_rank6),
    .test_enable(scan_en),
    .gated_clk  (rank7_clk)
  );

  always_ff @(posedge rank7_clk) begin
    key_rank7 <= key_rank6;
    tag_rank7 <= tag_rank6;
  end

  cls_clock_gate u_rank8_gate (
    .clk        (core_clk),
    .enable     (valid_rank7),
    .test_enable(scan_en),
    .gated_clk  (rank8_clk)
  );

  always_ff @(posedge rank8_clk) begin
    key_rank8 <= key_rank7;
    tag_rank8 <= tag_rank7;
  end

  cls_clock_gate u_rank9_gate (
    .clk        (core_clk),
    .enable     (valid_rank8),
    .test_enable(scan_en),
    .gated_clk  (rank9_clk)
  );

  always_ff @(posedge rank9_clk) begin
    key_rank9 <= key_rank8;
    tag_rank9 <= tag_rank8;
  end

  cls_clock_gate u_rank10_gate (
    .clk        (core_clk),
    .enable     (valid_rank9),
    .test_enable(scan_en),
    .gated_clk  (rank10_clk)
  );

  always_ff @(posedge rank10_clk) begin
    tag_rank10 <= tag_rank9;
  end

  // Walk the root cut and the first level
  cls_root_cut u_root_cut (
    .clk        (core_clk),
    .rst_n      (core_rst_int_n),
    .root_we    (root_we),
    .root_wdata (root_wdata),
    .valid_rank1(valid_rank1),
    .key_rank1  (key_rank1),
    .root_cut   (root_cut),
    .l1_lookup  (l1_lookup),
    .l1_index   (l1_index)
  );

  cls_level1 u_level1 (
    .clk         (core_clk),
    .rst_n       (core_rst_int_n),
    .scan_en     (scan_en),
    .l1_lookup   (l1_lookup),
    .l1_index    (l1_index),
    .key_rank3   (key_rank3),
    .l1_cmd_en   (l1_cmd_en),
    .l1_cmd_we   (l1_cmd_we),
    .l1_cmd_addr (l1_cmd_addr),
    .l1_cmd_wdata(l1_cmd_wdata),
    .l1_raw      (l1_raw),
    .l1_verdict  (l1_verdict),
    .err_l1_corr (err_l1_corr),
    .err_l1_unc  (err_l1_unc),
    .err_l1_addr (err_l1_addr),
    .live_rank4  (live_rank4),
    .index_rank4 (index_rank4),
    .base_rank4  (base_rank4)
  );

  // Walk the second level
  cls_level2 u_level2 (
    .clk              (core_clk),
    .rst_n            (core_rst_int_n),
    .scan_en          (scan_en),
    .live_rank4       (live_rank4),
    .index_rank4      (index_rank4),
    .base_rank4       (base_rank4),
    .l2_cmd_en        (l2_cmd_en),
    .l2_cmd_we        (l2_cmd_we),
    .l2_cmd_all       (l2_cmd_all),
    .l2_cmd_addr      (l2_cmd_addr),
    .l2_cmd_wdata     (l2_cmd_wdata),
    .l2_raw           (l2_raw),
    .l2_verdict       (l2_verdict),
    .err_l2_corr      (err_l2_corr),
    .err_l2_unc       (err_l2_unc),
    .err_l2_addr      (err_l2_addr),
    .leaf_lookup      (leaf_lookup),
    .leaf_index       (leaf_index),
    .leaf_lookup_rank8(leaf_lookup_rank8),
    .leaf_addr_rank8  (err_leaf_addr)
  );

  // Compare one rule slot per lane
  for (genvar lane = 0; lane < RULE_SLOTS; lane++) begin : g_lane
    cls_lane u_lane (
      .clk              (core_clk),
      .rst_n            (core_rst_int_n),
      .scan_en          (scan_en),
      .leaf_lookup      (leaf_lookup),
      .leaf_index       (leaf_index),
      .leaf_cmd_en      (leaf_cmd_en),
      .leaf_cmd_we      (leaf_cmd_we),
      .leaf_cmd_select  (leaf_cmd_lanes[lane]),
      .leaf_cmd_addr    (leaf_cmd_addr),
      .leaf_cmd_wdata   (leaf_cmd_wdata),
      .leaf_lookup_rank8(leaf_lookup_rank8),
      .valid_rank9      (valid_rank9),
      .key_rank9        (key_rank9),
      .leaf_raw         (leaf_raw[lane*256+:256]),
      .leaf_verdict     (leaf_verdict[lane*4+:4]),
      .lane_corr        (lane_corr[lane]),
      .lane_unc         (lane_unc[lane]),
      .match_rank10     (match_rank10[lane]),
      .bitmap_rank10    (bitmap_rank10[lane*64+:64])
    );
  end

  // Summarize leaf errors, lowest uncorrectable slot first
  assign err_leaf_unc = |lane_unc;
  assign err_leaf_corr = (|lane_corr) & !err_leaf_unc;

  always_comb begin
    err_leaf_slot = '0;
    for (int lane = RULE_SLOTS - 1; lane >= 0; lane--) begin
      if (lane_unc[lane])
        err_leaf_slot = 3'(lane);
    end
  end

  // Drive the result ports
  cls_result #(
    .RULE_SLOTS(RULE_SLOTS)
  ) u_result (
    .clk          (core_clk),
    .rst_n        (core_rst_int_n),
    .valid_rank10 (valid_rank10),
    .tag_rank10   (tag_rank10),
    .match_rank10 (match_rank10),
    .bitmap_rank10(bitmap_rank10),
    .res_valid    (res_valid),
    .res_bitmap   (res_bitmap),
    .res_tag      (res_tag),
    .res_miss     (res_miss)
  );

endmodule
