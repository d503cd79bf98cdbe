// Second-level table

module cls_level2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        live_rank4,
  input  logic [10:0] index_rank4,
  input  logic [10:0] base_rank4,
  input  logic        l2_cmd_en,
  input  logic        l2_cmd_we,
  input  logic        l2_cmd_all,
  input  logic [10:0] l2_cmd_addr,
  input  logic [38:0] l2_cmd_wdata,
  output logic [38:0] l2_raw,
  output logic [1:0]  l2_verdict,
  output logic        err_l2_corr,
  output logic        err_l2_unc,
  output logic [10:0] err_l2_addr,
  output logic        leaf_lookup,
  output logic [7:0]  leaf_index,
  output logic        leaf_lookup_rank8,
  output logic [7:0]  leaf_addr_rank8
);

  localparam int BANKS = 8;

  logic [10:0]      l2_sum;
  logic [10:0]      l2_addr;
  logic             l2_access;
  logic [BANKS-1:0] bank_ce;
  logic             bank_we;
  logic [63:0]      bank_wdata;
  logic [63:0]      bank_rdata[BANKS];
  logic             read_rank5;
  logic             lookup_rank5;
  logic [10:0]      l2_addr_rank5;
  logic             rank5_clk;
  logic [38:0]      l2_raw_rank6;
  logic [10:0]      l2_addr_rank6;
  logic             lookup_rank6;
  logic             rank6_clk;
  logic [31:0]      node_data;
  logic             leaf_lookup_rank7;
  logic [7:0]       leaf_addr_rank7;
  logic             rank7_clk;
  logic             rank8_clk;

  // Add base and index, modulo 2048
  assign l2_sum = base_rank4 + index_rank4;

  // Decode the bank for a lookup or a command slot
  assign l2_access = live_rank4 | l2_cmd_en;
  assign l2_addr = l2_cmd_en ? l2_cmd_addr : l2_sum;
  assign bank_we = l2_cmd_en & l2_cmd_we;
  assign bank_wdata = {25'd0, l2_cmd_wdata};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic lookup_select;
    logic command_select;

    assign lookup_select = live_rank4 & (l2_sum[10:8] == 3'(bank));
    assign command_select = l2_cmd_en & (l2_cmd_all | (l2_cmd_addr[10:8] == 3'(bank)));
    assign bank_ce[bank] = lookup_select | command_select;

    cls_sram_256x64 u_l2_sram (
      .clk  (clk),
      .ce   (bank_ce[bank]),
      .we   (bank_we),
      .addr (l2_addr[7:0]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[bank])
    );
  end

  // Register the rank 5 qualifiers and address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_rank5 <= 1'b0;
      lookup_rank5 <= 1'b0;
    end else begin
      read_rank5 <= l2_access;
      lookup_rank5 <= live_rank4;
    end
  end

  cls_clock_gate u_rank5_gate (
    .clk        (clk),
    .enable     (l2_access),
    .test_enable(scan_en),
    .gated_clk  (rank5_clk)
  );

  always_ff @(posedge rank5_clk) begin
    l2_addr_rank5 <= l2_addr;
  end

  // Select the bank by the registered bank number
  // The register loads only after an access of the selected bank, so a disabled macro output is never taken.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_rank6 <= 1'b0;
    else
      lookup_rank6 <= lookup_rank5;
  end

  cls_clock_gate u_rank6_gate (
    .clk        (clk),
    .enable     (read_rank5),
    .test_enable(scan_en),
    .gated_clk  (rank6_clk)
  );

  always_ff @(posedge rank6_clk) begin
    l2_raw_rank6 <= bank_rdata[l2_addr_rank5[10:8]][38:0];
    l2_addr_rank6 <= l2_addr_rank5;
  end

  assign l2_raw = l2_raw_rank6;

  // Correct the node and pass the leaf index to the lanes
  cls_secded_dec #(
    .DATA_BITS(32)
  ) u_l2_decode (
    .codeword(l2_raw_rank6),
    .data    (node_data),
    .verdict (l2_verdict)
  );

  assign err_l2_corr = lookup_rank6 & l2_verdict[0];
  assign err_l2_unc = lookup_rank6 & l2_verdict[1];
  assign err_l2_addr = l2_addr_rank6;

  assign leaf_lookup = lookup_rank6 & node_data[0] & !l2_verdict[1];
  assign leaf_index = node_data[8:1];

  // Carry the leaf index for the error log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_lookup_rank7 <= 1'b0;
      leaf_lookup_rank8 <= 1'b0;
    end else begin
      leaf_lookup_rank7 <= leaf_lookup;
      leaf_lookup_rank8 <= leaf_lookup_rank7;
    end
  end

  cls_clock_gate u_rank7_gate (
    .clk        (clk),
    .enable     (lookup_rank6),
    .test_enable(scan_en),
    .gated_clk  (rank7_clk)
  );

  always_ff @(posedge rank7_clk) begin
    leaf_addr_rank7 <= leaf_index;
  end

  cls_clock_gate u_rank8_gate (
    .clk        (clk),
    .enable     (leaf_lookup_rank7),
    .test_enable(scan_en),
    .gated_clk  (rank8_clk)
  );

  always_ff @(posedge rank8_clk) begin
    leaf_addr_rank8 <= leaf_addr_rank7;
  end

endmodule
