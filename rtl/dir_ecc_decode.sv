// Syndrome and single-bit correction of one directory way.
module dir_ecc_decode (
  input  logic [dir_pkg::WAY_CODE_W-1:0] code,
  output logic [dir_pkg::WAY_CODE_W-1:0] corrected,
  output logic [dir_pkg::SYNDROME_W-1:0] syndrome,
  output logic correctable,
  output logic uncorrectable
);

  localparam int DATA_W = dir_pkg::WAY_DATA_W;
  localparam int CODE_W = dir_pkg::WAY_CODE_W;
  localparam int HAMMING_W = dir_pkg::SYNDROME_W - 1;

  typedef logic [HAMMING_W-1:0] position_t;

  // CODE POSITION OF EACH STORED BIT
  function automatic position_t [CODE_W-1:0] positions();
    position_t [CODE_W-1:0] placement;
    int data_index;
    int check_index;
    placement = '0;
    data_index = 0;
    check_index = 0;
    for (int position = 1; position < CODE_W; position++) begin
      if ((position & (position - 1)) == 0) begin
        placement[DATA_W + check_index] = position_t'(position);
        check_index++;
      end else begin
        placement[data_index] = position_t'(position);
        data_index++;
      end
    end
    return placement;
  endfunction

  localparam position_t [CODE_W-1:0] POSITION = positions();

  /* verilator lint_off UNUSEDSIGNAL */
  logic [dir_pkg::SYNDROME_W-1:0] fresh_check;   // parity bit unused, syndrome bit 6 is taken over the whole word
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CODE_W-1:0] flip;

  // SYNDROME
  dir_ecc_encode u_encode (
    .data  (code[DATA_W-1:0]),
    .check (fresh_check)
  );

  assign syndrome[HAMMING_W-1:0] = fresh_check[HAMMING_W-1:0] ^ code[CODE_W-2:DATA_W];
  assign syndrome[HAMMING_W] = ^code;
  assign correctable = syndrome[HAMMING_W];
  assign uncorrectable = !syndrome[HAMMING_W] && (syndrome[HAMMING_W-1:0] != '0);

  // CORRECTION
  // The overall parity bit sits at position 0, so a syndrome of 7'b1000000 flips bit 63.
  for (genvar bit_index = 0; bit_index < CODE_W; bit_index++) begin : g_flip
    assign flip[bit_index] = correctable && (syndrome[HAMMING_W-1:0] == POSITION[bit_index]);
  end

  assign corrected = code ^ flip;

endmodule
