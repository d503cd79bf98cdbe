// Key port registers

module cls_key_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_tag,
  output logic         valid_rank1,
  output logic [127:0] key_rank1,
  output logic [15:0]  tag_rank1
);

  logic key_clk;

  // Load key and tag only with a key
  cls_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (key_valid),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_rank1 <= 1'b0;
    else
      valid_rank1 <= key_valid;
  end

  always_ff @(posedge key_clk) begin
    key_rank1 <= key_data;
    tag_rank1 <= key_tag;
  end

endmodule
