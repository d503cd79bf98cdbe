// First-level table

module cls_level1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         l1_lookup,
  input  logic [7:0]   l1_index,
  input  logic [127:0] key_rank3,
  input  logic         l1_cmd_en,
  input  logic         l1_cmd_we,
  input  logic [7:0]   l1_cmd_addr,
  input  logic [38:0]  l1_cmd_wdata,
  output logic [38:0]  l1_raw,
  output logic [1:0]   l1_verdict,
  output logic         err_l1_corr,
  output logic         err_l1_unc,
  output logic [7:0]   err_l1_addr,
  output logic         live_rank4,
  output logic [10:0]  index_rank4,
  output logic [10:0]  base_rank4
);

  logic        l1_ce;
  logic        l1_we;
  logic [7:0]  l1_addr;
  logic [63:0] l1_wdata;
  logic [63:0] l1_rdata;
  logic        access_rank2;
  logic        lookup_rank2;
  logic [7:0]  l1_addr_rank2;
  logic        rank2_clk;
  logic [31:0] node_data;
  logic [1:0]  node_verdict;
  logic        node_hit;
  logic        live_rank3;
  logic [22:1] node_rank3;
  logic        rank3_clk;
  logic [10:0] l2_index;
  logic        rank4_clk;

  // Drive the macro from a lookup or a command slot
  assign l1_ce = l1_lookup | l1_cmd_en;
  assign l1_we = l1_cmd_en & l1_cmd_we;
  assign l1_addr = l1_cmd_en ? l1_cmd_addr : l1_index;
  assign l1_wdata = {25'd0, l1_cmd_wdata};

  cls_sram_256x64 u_l1_sram (
    .clk  (clk),
    .ce   (l1_ce),
    .we   (l1_we),
    .addr (l1_addr),
    .wdata(l1_wdata),
    .rdata(l1_rdata)
  );

  // Register the rank 2 qualifiers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_rank2 <= 1'b0;
      lookup_rank2 <= 1'b0;
    end else begin
      access_rank2 <= l1_ce;
      lookup_rank2 <= l1_lookup;
    end
  end

  cls_clock_gate u_rank2_gate (
    .clk        (clk),
    .enable     (l1_lookup),
    .test_enable(scan_en),
    .gated_clk  (rank2_clk)
  );

  always_ff @(posedge rank2_clk) begin
    l1_addr_rank2 <= l1_index;
  end

  // Decode the macro output directly
  // Every use below is qualified by a registered enable, which keeps the mask off the rank 3 path.
  cls_secded_dec #(
    .DATA_BITS(32)
  ) u_l1_decode (
    .codeword(l1_rdata[38:0]),
    .data    (node_data),
    .verdict (node_verdict)
  );

  // Mask the readback unless the macro was enabled
  assign l1_raw = l1_rdata[38:0] & {39{access_rank2}};
  assign l1_verdict = node_verdict & {2{access_rank2}};

  // Report errors of lookups
  assign err_l1_corr = lookup_rank2 & node_verdict[0];
  assign err_l1_unc = lookup_rank2 & node_verdict[1];
  assign err_l1_addr = l1_addr_rank2;

  // Load the rank 3 node
  assign node_hit = lookup_rank2 & node_data[0] & !node_verdict[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      live_rank3 <= 1'b0;
    else
      live_rank3 <= node_hit;
  end

  cls_clock_gate u_rank3_gate (
    .clk        (clk),
    .enable     (lookup_rank2),
    .test_enable(scan_en),
    .gated_clk  (rank3_clk)
  );

  always_ff @(posedge rank3_clk) begin
    node_rank3 <= node_data[22:1];
  end

  // Extract the second-level index
  cls_cut_extract #(
    .INDEX_BITS(11)
  ) u_l2_extract (
    .key     (key_rank3),
    .position(node_rank3[7:1]),
    .width   (node_rank3[11:8]),
    .index   (l2_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      live_rank4 <= 1'b0;
    else
      live_rank4 <= live_rank3;
  end

  cls_clock_gate u_rank4_gate (
    .clk        (clk),
    .enable     (live_rank3),
    .test_enable(scan_en),
    .gated_clk  (rank4_clk)
  );

  always_ff @(posedge rank4_clk) begin
    index_rank4 <= l2_index;
    base_rank4 <= node_rank3[22:12];
  end

endmodule
