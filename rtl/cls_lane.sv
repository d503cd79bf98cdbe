// Rule lane

module cls_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          leaf_lookup,
  input  logic [7:0]    leaf_index,
  input  logic          leaf_cmd_en,
  input  logic          leaf_cmd_we,
  input  logic          leaf_cmd_select,
  input  logic [7:0]    leaf_cmd_addr,
  input  logic [255:0]  leaf_cmd_wdata,
  input  logic          leaf_lookup_rank8,
  input  logic          valid_rank9,
  input  logic [127:12] key_rank9,
  output logic [255:0]  leaf_raw,
  output logic [3:0]    leaf_verdict,
  output logic          lane_corr,
  output logic          lane_unc,
  output logic          match_rank10,
  output logic [63:0]   bitmap_rank10
);

  logic         leaf_ce;
  logic         leaf_we;
  logic [7:0]   leaf_addr;
  logic [127:0] half0_rdata;
  logic [127:0] half1_rdata;
  logic         access_rank7;
  logic [127:0] half0_raw_rank8;
  logic [127:0] half1_raw_rank8;
  logic         rank8_clk;
  logic [119:0] half0_data;
  logic [119:0] half1_data;
  logic [1:0]   half0_verdict;
  logic [1:0]   half1_verdict;
  logic         rule_ok;
  logic         ok_rank9;
  logic [117:1] half0_rank9;
  logic [108:0] half1_rank9;
  logic         rank9_clk;
  logic         rule_match;
  logic         lane_match;
  logic         rank10_clk;

  // Drive both halves from a lookup or a command slot
  assign leaf_ce = leaf_lookup | (leaf_cmd_en & leaf_cmd_select);
  assign leaf_we = leaf_cmd_en & leaf_cmd_we;
  assign leaf_addr = leaf_cmd_en ? leaf_cmd_addr : leaf_index;

  cls_sram_256x128 u_half0_sram (
    .clk  (clk),
    .ce   (leaf_ce),
    .we   (leaf_we),
    .addr (leaf_addr),
    .wdata(leaf_cmd_wdata[127:0]),
    .rdata(half0_rdata)
  );

  cls_sram_256x128 u_half1_sram (
    .clk  (clk),
    .ce   (leaf_ce),
    .we   (leaf_we),
    .addr (leaf_addr),
    .wdata(leaf_cmd_wdata[255:128]),
    .rdata(half1_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_rank7 <= 1'b0;
    else
      access_rank7 <= leaf_ce;
  end

  // Load the raw words only after an access of this lane
  cls_clock_gate u_rank8_gate (
    .clk        (clk),
    .enable     (access_rank7),
    .test_enable(scan_en),
    .gated_clk  (rank8_clk)
  );

  always_ff @(posedge rank8_clk) begin
    half0_raw_rank8 <= half0_rdata;
    half1_raw_rank8 <= half1_rdata;
  end

  assign leaf_raw = {half1_raw_rank8, half0_raw_rank8};

  // Correct both halves
  cls_secded_dec #(
    .DATA_BITS(120)
  ) u_half0_decode (
    .codeword(half0_raw_rank8),
    .data    (half0_data),
    .verdict (half0_verdict)
  );

  cls_secded_dec #(
    .DATA_BITS(120)
  ) u_half1_decode (
    .codeword(half1_raw_rank8),
    .data    (half1_data),
    .verdict (half1_verdict)
  );

  assign leaf_verdict = {half1_verdict, half0_verdict};
  assign lane_unc = leaf_lookup_rank8 & (half0_verdict[1] | half1_verdict[1]);
  assign lane_corr = leaf_lookup_rank8 & (half0_verdict[0] | half1_verdict[0]);

  // Load the corrected rule
  assign rule_ok = leaf_lookup_rank8 & half0_data[0] & !half0_verdict[1] & !half1_verdict[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      ok_rank9 <= 1'b0;
    else
      ok_rank9 <= rule_ok;
  end

  cls_clock_gate u_rank9_gate (
    .clk        (clk),
    .enable     (leaf_lookup_rank8),
    .test_enable(scan_en),
    .gated_clk  (rank9_clk)
  );

  always_ff @(posedge rank9_clk) begin
    half0_rank9 <= half0_data[117:1];
    half1_rank9 <= half1_data[108:0];
  end

  // Compare against the key
  cls_rule_match u_rule_match (
    .half0   (half0_rank9),
    .half1   (half1_rank9[44:0]),
    .src_ip  (key_rank9[127:96]),
    .dst_ip  (key_rank9[95:64]),
    .src_port(key_rank9[63:48]),
    .dst_port(key_rank9[47:32]),
    .proto   (key_rank9[31:24]),
    .vlan    (key_rank9[23:12]),
    .match   (rule_match)
  );

  assign lane_match = ok_rank9 & rule_match;

  // Load the match and the masked bitmap
  // The bitmap loads with every key, not only a live one, so that a lookup that died earlier leaves zero.
  always_ff @(posedge clk) begin
    if (!rst_n)
      match_rank10 <= 1'b0;
    else
      match_rank10 <= lane_match;
  end

  cls_clock_gate u_rank10_gate (
    .clk        (clk),
    .enable     (valid_rank9),
    .test_enable(scan_en),
    .gated_clk  (rank10_clk)
  );

  always_ff @(posedge rank10_clk) begin
    bitmap_rank10 <= half1_rank9[108:45] & {64{lane_match}};
  end

endmodule
