// Bank number of a line, (set + c * tag) mod NUM_BANKS, in two halves around a register.
module dir_hash #(
  parameter int NUM_BANKS = 8,
  parameter int GROUP_W = 5,
  localparam int GROUPS = dir_pkg::LINE_W / GROUP_W,
  localparam int RESIDUES_W = GROUPS * dir_pkg::BANK_W
) (
  input  logic [dir_pkg::LINE_W-1:0] line,
  output logic [RESIDUES_W-1:0] residues,       // group residues of line
  input  logic [RESIDUES_W-1:0] residues_q,     // the same, one register later
  output logic [dir_pkg::BANK_W-1:0] bank
);

  localparam int GROUP_VALUES = 2 ** GROUP_W;
  localparam int SUM_W = 6;
  localparam int SUM_VALUES = 2 ** SUM_W;
  localparam int MULTIPLIER = dir_pkg::hash_multiplier(NUM_BANKS);

  // Residue of line bit i: 2**i for the set bits, c * 2**(i-8) for the tag bits.
  function automatic int bit_residue(input int position);
    int residue;
    int steps;
    residue = (position < dir_pkg::SET_W) ? 1 : MULTIPLIER % NUM_BANKS;
    steps = (position < dir_pkg::SET_W) ? position : position - dir_pkg::SET_W;
    for (int step = 0; step < steps; step++) begin
      residue = (residue * 2) % NUM_BANKS;
    end
    return residue;
  endfunction

  // Every 5-bit group of the line folds to one residue through a constant table.
  function automatic logic [GROUPS*GROUP_VALUES*dir_pkg::BANK_W-1:0] group_table();
    logic [GROUPS*GROUP_VALUES*dir_pkg::BANK_W-1:0] table_bits;
    int sum;
    table_bits = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int value = 0; value < GROUP_VALUES; value++) begin
        sum = 0;
        for (int position = 0; position < GROUP_W; position++) begin
          if (((value >> position) & 1) == 1) begin
            sum = sum + bit_residue(group * GROUP_W + position);
          end
        end
        table_bits[(group*GROUP_VALUES+value)*dir_pkg::BANK_W +: dir_pkg::BANK_W] = dir_pkg::BANK_W'(sum % NUM_BANKS);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [SUM_VALUES*dir_pkg::BANK_W-1:0] final_table();
    logic [SUM_VALUES*dir_pkg::BANK_W-1:0] table_bits;
    for (int value = 0; value < SUM_VALUES; value++) begin
      table_bits[value*dir_pkg::BANK_W +: dir_pkg::BANK_W] = dir_pkg::BANK_W'(value % NUM_BANKS);
    end
    return table_bits;
  endfunction

  localparam logic [GROUPS*GROUP_VALUES*dir_pkg::BANK_W-1:0] GROUP_TABLE = group_table();
  localparam logic [SUM_VALUES*dir_pkg::BANK_W-1:0] FINAL_TABLE = final_table();

  logic [SUM_W-1:0] residue_sum;

  // GROUP RESIDUES
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [GROUP_W-1:0] group_bits;
    assign group_bits = line[group*GROUP_W +: GROUP_W];
    assign residues[group*dir_pkg::BANK_W +: dir_pkg::BANK_W] = GROUP_TABLE[(group*GROUP_VALUES+int'(group_bits))*dir_pkg::BANK_W +: dir_pkg::BANK_W];
  end

  // FOLD
  // Six residues below 10 sum to at most 54, so a 6-bit sum and a 64-entry table finish the reduction.
  always_comb begin
    residue_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      residue_sum = residue_sum + SUM_W'(residues_q[group*dir_pkg::BANK_W +: dir_pkg::BANK_W]);
    end
  end

  assign bank = FINAL_TABLE[int'(residue_sum)*dir_pkg::BANK_W +: dir_pkg::BANK_W];

endmodule
