// Root cut register and extraction

module cls_root_cut (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         root_we,
  input  logic [16:0]  root_wdata,
  input  logic         valid_rank1,
  input  logic [127:0] key_rank1,
  output logic [16:0]  root_cut,
  output logic         l1_lookup,
  output logic [7:0]   l1_index
);

  logic [6:0] root_position;
  logic [3:0] root_width;
  logic       root_enable;

  // Hold the named fields only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_position <= '0;
      root_width <= '0;
      root_enable <= 1'b0;
    end else if (root_we) begin
      root_position <= root_wdata[6:0];
      root_width <= root_wdata[11:8];
      root_enable <= root_wdata[16];
    end
  end

  assign root_cut = {root_enable, 4'b0000, root_width, 1'b0, root_position};

  // Extract the first-level index
  assign l1_lookup = valid_rank1 & root_enable;

  cls_cut_extract #(
    .INDEX_BITS(8)
  ) u_root_extract (
    .key     (key_rank1),
    .position(root_position),
    .width   (root_width),
    .index   (l1_index)
  );

endmodule
