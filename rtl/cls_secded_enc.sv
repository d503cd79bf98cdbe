// SEC-DED encoder

module cls_secded_enc #(
  parameter  int DATA_BITS    = 32,
  localparam int HAMMING_BITS = hamming_bits(DATA_BITS),
  localparam int CHECK_BITS   = HAMMING_BITS + 1
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  function automatic int hamming_bits(input int data_bits);
    int bits;
    bits = 1;
    for (int step = 0; step < 16; step++) begin
      if ((1 << bits) < data_bits + bits + 1)
        bits = bits + 1;
    end
    return bits;
  endfunction

  // Place data bit j at the (j + 1)-th position that is not a power of two
  function automatic int data_position(input int index);
    int position;
    position = 2;
    for (int step = 0; step <= index; step++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0)
        position = position + 1;
    end
    return position;
  endfunction

  function automatic logic [DATA_BITS-1:0] cover_mask(input int check_index);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++)
      mask[index] = ((data_position(index) >> check_index) & 1) != 0;
    return mask;
  endfunction

  // Form the Hamming check bits
  for (genvar index = 0; index < HAMMING_BITS; index++) begin : g_check
    localparam logic [DATA_BITS-1:0] COVER = cover_mask(index);
    assign check[index] = ^(data & COVER);
  end

  // Add overall parity
  assign check[HAMMING_BITS] = ^{data, check[HAMMING_BITS-1:0]};

endmodule
