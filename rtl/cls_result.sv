// Result port registers

module cls_result #(
  parameter int RULE_SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     valid_rank10,
  input  logic [15:0]              tag_rank10,
  input  logic [RULE_SLOTS-1:0]    match_rank10,
  input  logic [RULE_SLOTS*64-1:0] bitmap_rank10,
  output logic                     res_valid,
  output logic [63:0]              res_bitmap,
  output logic [15:0]              res_tag,
  output logic                     res_miss
);

  logic [63:0] bitmap_any;

  // OR the masked bitmaps of every lane
  always_comb begin
    bitmap_any = '0;
    for (int lane = 0; lane < RULE_SLOTS; lane++)
      bitmap_any = bitmap_any | bitmap_rank10[lane*64+:64];
  end

  // Hold every result port at zero without a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_bitmap <= '0;
      res_tag <= '0;
      res_miss <= 1'b0;
    end else begin
      res_valid <= valid_rank10;
      res_bitmap <= bitmap_any & {64{valid_rank10}};
      res_tag <= tag_rank10 & {16{valid_rank10}};
      res_miss <= valid_rank10 & !(|match_rank10);
    end
  end

endmodule
