// Cut index extraction

module cls_cut_extract #(
  parameter int INDEX_BITS = 8
) (
  input  logic [127:0]          key,
  input  logic [6:0]            position,
  input  logic [3:0]            width,
  output logic [INDEX_BITS-1:0] index
);

  // Pad the key with zeros above bit 127
  logic [127+INDEX_BITS:0] key_padded;

  assign key_padded = {{INDEX_BITS{1'b0}}, key};

  // Select one key bit per index bit and mask it by the width
  // A width at or above INDEX_BITS keeps every bit, which gives the saturation without a clamp.
  for (genvar bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin : g_index
    assign index[bit_index] = key_padded[position+bit_index] & (width > 4'(bit_index));
  end

endmodule
