// Check bits of one directory way, extended Hamming (64,57).
module dir_ecc_encode (
  input  logic [dir_pkg::WAY_DATA_W-1:0] data,
  output logic [dir_pkg::SYNDROME_W-1:0] check   // parity in bit 6, c[5:0] below
);

  localparam int DATA_W = dir_pkg::WAY_DATA_W;
  localparam int HAMMING_W = dir_pkg::SYNDROME_W - 1;

  typedef logic [DATA_W-1:0] mask_t;

  // DATA BITS COVERED BY EACH CHECK BIT
  function automatic mask_t [HAMMING_W-1:0] coverage();
    mask_t [HAMMING_W-1:0] masks;
    int index;
    masks = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int bit_index = 0; bit_index < HAMMING_W; bit_index++) begin
          masks[bit_index][index] = position[bit_index];
        end
        index++;
      end
    end
    return masks;
  endfunction

  localparam mask_t [HAMMING_W-1:0] COVERAGE = coverage();

  // HAMMING BITS
  for (genvar bit_index = 0; bit_index < HAMMING_W; bit_index++) begin : g_check
    assign check[bit_index] = ^(data & COVERAGE[bit_index]);
  end

  // OVERALL PARITY
  assign check[HAMMING_W] = ^{check[HAMMING_W-1:0], data};

endmodule
