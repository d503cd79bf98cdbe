// SEC-DED decoder

module cls_secded_dec #(
  parameter  int DATA_BITS    = 32,
  localparam int HAMMING_BITS = hamming_bits(DATA_BITS),
  localparam int CHECK_BITS   = HAMMING_BITS + 1
) (
  input  logic [DATA_BITS+CHECK_BITS-1:0] codeword,
  output logic [DATA_BITS-1:0]            data,
  output logic [1:0]                      verdict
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

  function automatic logic [DATA_BITS-1:0] cover_mask(input int check);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++)
      mask[index] = ((data_position(index) >> check) & 1) != 0;
    return mask;
  endfunction

  localparam int LAST_POSITION = DATA_BITS + HAMMING_BITS;

  logic [DATA_BITS-1:0]    stored_data;
  logic [HAMMING_BITS-1:0] stored_check;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity;
  logic                    names_bit;
  logic                    corrected;
  logic                    uncorrectable;

  assign stored_data = codeword[DATA_BITS-1:0];
  assign stored_check = codeword[DATA_BITS+:HAMMING_BITS];

  // Form the syndrome and the parity of the whole word
  for (genvar check = 0; check < HAMMING_BITS; check++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] COVER = cover_mask(check);
    assign syndrome[check] = stored_check[check] ^ (^(stored_data & COVER));
  end

  assign parity = ^codeword;

  // Invert the data bit that the syndrome names
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_correct
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(data_position(index));
    assign data[index] = stored_data[index] ^ (parity & (syndrome == POSITION));
  end

  // Classify as clean (0), corrected (1) or uncorrectable (2)
  assign names_bit = {1'b0, syndrome} <= (HAMMING_BITS + 1)'(LAST_POSITION);
  assign corrected = parity & names_bit;
  assign uncorrectable = parity ? !names_bit : (syndrome != '0);
  assign verdict = {uncorrectable, corrected};

endmodule
