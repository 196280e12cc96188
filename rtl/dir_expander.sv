// Invalidation queue that sends one snoop a cycle on each snoop channel.
module dir_expander #(
  parameter int DEPTH = 8                        // power of two
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // CREDITS
  input  logic reserve,
  input  logic release_slot,
  output logic credit,

  // INVALIDATION SET
  input  logic stage,                            // a request is at the protocol stage
  input  logic push,
  input  logic [dir_pkg::SOCKETS-1:0] push_targets,
  input  logic [1:0] push_type,
  input  logic [dir_pkg::ENTRY_W-1:0] push_entry,
  input  logic [dir_pkg::LINE_W-1:0] push_line,
  input  logic [dir_pkg::SOCKET_W-1:0] push_socket,
  input  logic [11:0] push_tag,
  input  logic [1:0] push_vnet,
  input  logic [2:0] push_qos,

  // SNOOP PORTS
  output logic snp0_valid,
  output logic [dir_pkg::SNP_W-1:0] snp0_data,
  input  logic snp0_ready,
  output logic snp1_valid,
  output logic [dir_pkg::SNP_W-1:0] snp1_data,
  input  logic snp1_ready,

  output logic empty
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int HALF = dir_pkg::SOCKETS / 2;
  localparam int FIELDS_W = dir_pkg::SNP_W - 8 - dir_pkg::SOCKET_W;

  // Each slot keeps the snoop fields less target and check, and one target mask per channel.
  logic [FIELDS_W-1:0] fields_q [DEPTH];
  logic [HALF-1:0] targets_q [2][DEPTH];
  logic [POINTER_W:0] tail_q;
  logic [POINTER_W:0] read_q [2];
  logic [COUNT_W-1:0] credits_q;
  logic [FIELDS_W-1:0] push_fields;

  assign push_fields = {push_qos, push_vnet, push_tag, push_socket, push_line, push_entry, push_type};

  // CHANNELS
  logic [COUNT_W-1:0] pending [2];
  logic [DEPTH-1:0] clear_slot [2];
  logic [HALF-1:0] clear_mask [2];
  logic advance [2];
  logic out_valid_q [2];
  logic [dir_pkg::SNP_W-1:0] out_data_q [2];
  logic out_ready [2];

  assign out_ready[0] = snp0_ready;
  assign out_ready[1] = snp1_ready;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    logic [POINTER_W-1:0] slot;
    logic [HALF-1:0] remaining;
    logic [HALF-1:0] lowest;
    logic [dir_pkg::SOCKET_W-2:0] lowest_index;
    logic occupied;
    logic load;
    logic [dir_pkg::SNP_W-9:0] snoop;
    logic [7:0] snoop_check;
    logic [FIELDS_W-1:0] slot_fields;

    assign slot = read_q[channel][POINTER_W-1:0];
    assign pending[channel] = COUNT_W'(tail_q - read_q[channel]);
    assign occupied = pending[channel] != '0;
    assign remaining = targets_q[channel][slot];
    assign lowest = remaining & (~remaining + 1'b1);

    always_comb begin
      lowest_index = '0;
      for (int index = HALF - 1; index >= 0; index--) begin
        if (remaining[index]) begin
          lowest_index = (dir_pkg::SOCKET_W-1)'(index);
        end
      end
    end

    // The channel moves to the next slot in the same cycle that it sends the last snoop of this one.
    assign load = occupied & (remaining != '0) & (~out_valid_q[channel] | out_ready[channel]);
    assign advance[channel] = occupied & ((remaining & ~lowest) == '0) & ((remaining == '0) | load);
    assign clear_mask[channel] = load ? lowest : '0;

    always_comb begin
      for (int index = 0; index < DEPTH; index++) begin
        clear_slot[channel][index] = slot == POINTER_W'(index);
      end
    end

    // SNOOP FIELDS AND CHECK
    assign slot_fields = fields_q[slot];
    assign snoop = {slot_fields[FIELDS_W-1:dir_pkg::ENTRY_W+2], slot_fields[dir_pkg::ENTRY_W+1:2], lowest_index, 1'(channel), slot_fields[1:0]};

    always_comb begin
      snoop_check = '0;
      for (int position = 0; position < dir_pkg::SNP_W - 8; position++) begin
        snoop_check[position % 8] = snoop_check[position % 8] ^ snoop[position];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid_q[channel] <= 1'b0;
        read_q[channel] <= '0;
      end else begin
        out_valid_q[channel] <= load | (out_valid_q[channel] & ~out_ready[channel]);
        if (advance[channel]) begin
          read_q[channel] <= read_q[channel] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        out_data_q[channel] <= {snoop_check, snoop};
      end
    end
  end

  assign snp0_valid = out_valid_q[0];
  assign snp0_data = out_data_q[0];
  assign snp1_valid = out_valid_q[1];
  assign snp1_data = out_data_q[1];

  // SLOTS
  // The tail slot is written for every request at the protocol stage and taken only on a push. That slot is
  // always free then, because the request still holds its credit, and the late push decision only moves the tail.
  logic [POINTER_W-1:0] tail_slot;

  assign tail_slot = tail_q[POINTER_W-1:0];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic write;
    logic slot_clk;

    assign write = stage & (tail_slot == POINTER_W'(slot));

    dir_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [FIELDS_W-1:0] fields;

    always_ff @(posedge slot_clk) begin
      fields <= push_fields;
    end

    assign fields_q[slot] = fields;

    for (genvar channel = 0; channel < 2; channel++) begin : gen_mask
      always_ff @(posedge clk) begin
        if (write) begin
          for (int index = 0; index < HALF; index++) begin
            targets_q[channel][slot][index] <= push_targets[2*index+channel];
          end
        end else if (clear_slot[channel][slot]) begin
          targets_q[channel][slot] <= targets_q[channel][slot] & ~clear_mask[channel];
        end
      end
    end
  end

  // TAIL AND CREDITS
  // A slot is free once both channels have moved past it. The older channel pointer frees at most one slot a cycle.
  logic freed;
  logic [COUNT_W-1:0] credits_base;
  logic release_q;

  always_comb begin
    if (pending[0] > pending[1]) begin
      freed = advance[0];
    end else if (pending[1] > pending[0]) begin
      freed = advance[1];
    end else begin
      freed = advance[0] & advance[1];
    end
  end

  assign credits_base = credits_q + COUNT_W'(freed) + COUNT_W'(release_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_q <= '0;
      credits_q <= COUNT_W'(DEPTH);
      release_q <= 1'b0;
    end else begin
      release_q <= release_slot;
      if (push) begin
        tail_q <= tail_q + 1'b1;
      end
      credits_q <= reserve ? COUNT_W'(credits_base - 1'b1) : credits_base;
    end
  end

  assign credit = credits_q != '0;
  assign empty = (pending[0] == '0) & (pending[1] == '0) & ~out_valid_q[0] & ~out_valid_q[1];

endmodule
