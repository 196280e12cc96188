// Output queue with issue credits, lane parity and a port register.
module dir_queue #(
  parameter int WIDTH = 72,
  parameter int LANES = 8,
  parameter int DEPTH = 8                        // power of two
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // CREDITS
  input  logic reserve,                         // issue takes a slot
  input  logic release_slot,                    // issued request returns its slot unused, counted an edge later
  input  logic late_reserve,                    // completion takes a slot
  output logic credit,                          // at least one slot
  output logic spare,                           // at least two slots

  // WRITE PORTS
  input  logic stage,                            // a request is at the protocol stage
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic late_push,
  input  logic [WIDTH-1:0] late_data,

  // PORT
  output logic out_valid,
  output logic [WIDTH+LANES-1:0] out_data,
  input  logic out_ready,

  output logic empty
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] head_q;
  logic [POINTER_W-1:0] tail_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] credits_q;
  logic [WIDTH-1:0] slot_q [DEPTH];
  logic pop;

  // POINTERS AND COUNTS
  // A completion takes the tail slot and the pipeline the one after it, so both slot addresses are known early
  // and the late push decision only moves the tail. Their order within a cycle is free, because a completion
  // and a pipeline response never share a line.
  logic [POINTER_W-1:0] pipeline_slot;
  logic [POINTER_W-1:0] tail_base;
  logic [COUNT_W-1:0] count_base;
  logic [COUNT_W-1:0] credits_base;
  logic release_q;

  assign pipeline_slot = POINTER_W'(tail_q + POINTER_W'(late_push));
  assign pop = (count_q != '0) & (~out_valid | out_ready);
  assign tail_base = pipeline_slot;
  assign count_base = count_q + COUNT_W'(late_push) - COUNT_W'(pop);
  assign credits_base = credits_q + COUNT_W'(pop) + COUNT_W'(release_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      credits_q <= COUNT_W'(DEPTH);
      out_valid <= 1'b0;
      release_q <= 1'b0;
    end else begin
      release_q <= release_slot;
      tail_q <= push ? POINTER_W'(tail_base + 1'b1) : tail_base;
      if (pop) begin
        head_q <= POINTER_W'(head_q + 1'b1);
      end
      count_q <= push ? COUNT_W'(count_base + 1'b1) : count_base;
      if (reserve & late_reserve) begin
        credits_q <= COUNT_W'(credits_base - 2'd2);
      end else if (reserve | late_reserve) begin
        credits_q <= COUNT_W'(credits_base - 1'b1);
      end else begin
        credits_q <= credits_base;
      end
      out_valid <= pop | (out_valid & ~out_ready);
    end
  end

  assign credit = credits_q != '0;
  assign spare = credits_q > COUNT_W'(1);

  // STORAGE
  // The pipeline slot is written for every request at the protocol stage and kept only on a push. It is always
  // free then, because the request still holds its credit.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic write_late;
    logic write_pipeline;
    logic slot_clk;
    logic [WIDTH-1:0] contents;

    assign write_late = late_push & (tail_q == POINTER_W'(slot));
    assign write_pipeline = stage & (pipeline_slot == POINTER_W'(slot));

    dir_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_late | write_pipeline),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      contents <= write_late ? late_data : push_data;
    end

    assign slot_q[slot] = contents;
  end

  // PORT REGISTER
  logic [WIDTH-1:0] head_data;
  logic [LANES-1:0] head_check;

  assign head_data = slot_q[head_q];

  always_comb begin
    head_check = '0;
    for (int position = 0; position < WIDTH; position++) begin
      head_check[position % LANES] = head_check[position % LANES] ^ head_data[position];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= {head_check, head_data};
    end
  end

  assign empty = (count_q == '0) & ~out_valid;

endmodule
