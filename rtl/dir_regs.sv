// Register block of the slice, served one access at a time over the ring handshake.
module dir_regs #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic hs_request,
  input  logic hs_write,
  input  logic [7:0] hs_address,
  input  logic [31:0] hs_write_data,
  output logic hs_acknowledge,
  output logic [31:0] hs_read_data,
  output logic [1:0] hs_status,
  input  dir_pkg::ecc_event_t ce_event,
  input  dir_pkg::ecc_event_t ue_event,
  input  dir_pkg::proto_event_t proto_event0,
  input  dir_pkg::proto_event_t proto_event1,
  input  logic request_error,
  input  logic init_done,
  input  logic [5:0] tsb_used,
  input  logic idle,
  output logic hold,
  output dir_pkg::inject_t inject,
  input  logic inject_done
);

  import dir_pkg::*;

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_INJECT = 8'h03;
  localparam logic [7:0] ADDRESS_CE_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_UE_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_CE_LOG = 8'h06;
  localparam logic [7:0] ADDRESS_UE_LOG = 8'h07;
  localparam logic [7:0] ADDRESS_PROTO_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_PROTO_LOG = 8'h09;
  localparam logic [7:0] ADDRESS_REQ_ERR_COUNT = 8'h0A;

  localparam logic [15:0] ID_CODE = 16'h4B44;
  localparam logic [7:0] ID_VERSION = 8'd1;
  localparam int COUNTER_W = 16;
  localparam int INJECT_W = 19;
  localparam int ECC_LOG_W = 23;
  localparam int PROTO_LOG_W = 14;

  // HANDSHAKE
  logic request_sync;
  logic capture;
  logic pending_q;
  logic acknowledge_q;
  logic access_write_q;
  logic [7:0] access_address_q;
  logic [INJECT_W-1:0] access_data_q;
  logic [31:INJECT_W] unused_write_data;
  logic [31:0] read_data_q;
  logic [1:0] status_q;

  dir_sync u_request_sync (
    .clk (clk),
    .d   (hs_request),
    .q   (request_sync)
  );

  // The ring side holds write, address and data while hs_request is high, so they are sampled once the synchronized request is seen.
  assign capture = request_sync & ~pending_q & ~acknowledge_q;
  assign unused_write_data = hs_write_data[31:INJECT_W];

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write_q <= hs_write;
      access_address_q <= hs_address;
      access_data_q <= hs_write_data[INJECT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      pending_q <= capture;
      if (pending_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign hs_acknowledge = acknowledge_q;
  assign hs_read_data = read_data_q;
  assign hs_status = status_q;

  // WRITE DECODE
  logic write_strobe;
  logic write_control;
  logic write_inject;
  logic clear_ce_count;
  logic clear_ue_count;
  logic clear_ce_log;
  logic clear_ue_log;
  logic clear_proto_count;
  logic clear_proto_log;
  logic clear_request_error_count;

  assign write_strobe = pending_q & access_write_q;
  assign write_control = write_strobe && access_address_q == ADDRESS_CONTROL;
  assign write_inject = write_strobe && access_address_q == ADDRESS_INJECT;
  assign clear_ce_count = write_strobe && access_address_q == ADDRESS_CE_COUNT;
  assign clear_ue_count = write_strobe && access_address_q == ADDRESS_UE_COUNT;
  assign clear_ce_log = write_strobe && access_address_q == ADDRESS_CE_LOG;
  assign clear_ue_log = write_strobe && access_address_q == ADDRESS_UE_LOG;
  assign clear_proto_count = write_strobe && access_address_q == ADDRESS_PROTO_COUNT;
  assign clear_proto_log = write_strobe && access_address_q == ADDRESS_PROTO_LOG;
  assign clear_request_error_count = write_strobe && access_address_q == ADDRESS_REQ_ERR_COUNT;

  // An event in the cycle of a clearing write is kept, so a clear never loses one.
  function automatic logic [COUNTER_W-1:0] count_next(
    input logic [COUNTER_W-1:0] count,
    input logic clear,
    input logic [1:0] events
  );
    logic [COUNTER_W:0] sum;
    sum = {1'b0, clear ? '0 : count} + {{(COUNTER_W - 1){1'b0}}, events};
    return sum[COUNTER_W] ? '1 : sum[COUNTER_W-1:0];
  endfunction

  function automatic logic [ECC_LOG_W-1:0] ecc_log_next(
    input logic [ECC_LOG_W-1:0] log,
    input logic clear,
    input ecc_event_t event_in
  );
    logic [ECC_LOG_W-1:0] base;
    base = clear ? '0 : log;
    if (event_in.valid && base[0]) begin
      base[ECC_LOG_W-1] = 1'b1;
    end else if (event_in.valid) begin
      base = {1'b0, event_in.syndrome, event_in.way, event_in.set, event_in.bank, 1'b1};
    end
    return base;
  endfunction

  // CONTROL AND INJECTION
  // A flip's done flag arrives one cycle after the write that applied it. If ECC_INJECT was rewritten in that
  // cycle, the flag belongs to the old value and must not clear the new arm bit.
  logic hold_q;
  logic [INJECT_W-1:0] inject_q;
  logic inject_written_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_q <= 1'b1;
      inject_q <= '0;
      inject_written_q <= 1'b0;
    end else begin
      inject_written_q <= write_inject;
      if (write_control) begin
        hold_q <= access_data_q[0];
      end
      if (write_inject) begin
        inject_q <= access_data_q;
      end else if (inject_done && !inject_written_q) begin
        inject_q[0] <= 1'b0;
      end
    end
  end

  assign hold = hold_q;
  assign inject.arm = inject_q[0];
  assign inject.bank = inject_q[4:1];
  assign inject.way = inject_q[6:5];
  assign inject.first_bit = inject_q[12:7];
  assign inject.second_bit = inject_q[18:13];

  // COUNTERS AND LOGS
  logic [COUNTER_W-1:0] ce_count_q;
  logic [COUNTER_W-1:0] ue_count_q;
  logic [COUNTER_W-1:0] proto_count_q;
  logic [COUNTER_W-1:0] request_error_count_q;
  logic [ECC_LOG_W-1:0] ce_log_q;
  logic [ECC_LOG_W-1:0] ue_log_q;
  logic [PROTO_LOG_W-1:0] proto_log_q;
  logic [PROTO_LOG_W-1:0] proto_log_base;
  logic [PROTO_LOG_W-1:0] proto_log_next;

  // Both acknowledgment channels can drop one in the same cycle; ack0 is logged first, so ack1 then only sets overflow.
  always_comb begin
    proto_log_base = clear_proto_log ? '0 : proto_log_q;
    proto_log_next = proto_log_base;
    if (proto_log_base[0]) begin
      proto_log_next[PROTO_LOG_W-1] = proto_log_base[PROTO_LOG_W-1] | proto_event0.valid | proto_event1.valid;
    end else if (proto_event0.valid) begin
      proto_log_next = {proto_event1.valid, proto_event0.kind, proto_event0.socket, proto_event0.entry, 1'b1};
    end else if (proto_event1.valid) begin
      proto_log_next = {1'b0, proto_event1.kind, proto_event1.socket, proto_event1.entry, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ce_count_q <= '0;
      ue_count_q <= '0;
      proto_count_q <= '0;
      request_error_count_q <= '0;
      ce_log_q <= '0;
      ue_log_q <= '0;
      proto_log_q <= '0;
    end else begin
      ce_count_q <= count_next(ce_count_q, clear_ce_count, {1'b0, ce_event.valid});
      ue_count_q <= count_next(ue_count_q, clear_ue_count, {1'b0, ue_event.valid});
      proto_count_q <= count_next(proto_count_q, clear_proto_count, {1'b0, proto_event0.valid} + {1'b0, proto_event1.valid});
      request_error_count_q <= count_next(request_error_count_q, clear_request_error_count, {1'b0, request_error});
      ce_log_q <= ecc_log_next(ce_log_q, clear_ce_log, ce_event);
      ue_log_q <= ecc_log_next(ue_log_q, clear_ue_log, ue_event);
      proto_log_q <= proto_log_next;
    end
  end

  // READ
  logic [31:0] read_value;
  logic known_address;

  always_comb begin
    read_value = '0;
    known_address = 1'b1;
    case (access_address_q)
      ADDRESS_ID: read_value = {ID_CODE, ID_VERSION, 4'd0, 4'(NUM_BANKS)};
      ADDRESS_CONTROL: read_value[0] = hold_q;
      ADDRESS_STATUS: read_value[7:0] = {idle, tsb_used, init_done};
      ADDRESS_INJECT: read_value[INJECT_W-1:0] = inject_q;
      ADDRESS_CE_COUNT: read_value[COUNTER_W-1:0] = ce_count_q;
      ADDRESS_UE_COUNT: read_value[COUNTER_W-1:0] = ue_count_q;
      ADDRESS_CE_LOG: read_value[ECC_LOG_W-1:0] = ce_log_q;
      ADDRESS_UE_LOG: read_value[ECC_LOG_W-1:0] = ue_log_q;
      ADDRESS_PROTO_COUNT: read_value[COUNTER_W-1:0] = proto_count_q;
      ADDRESS_PROTO_LOG: read_value[PROTO_LOG_W-1:0] = proto_log_q;
      ADDRESS_REQ_ERR_COUNT: read_value[COUNTER_W-1:0] = request_error_count_q;
      default: known_address = 1'b0;
    endcase
  end

  // Read data and status stay out of the core reset: the ring may still be sampling them when a reset drops the acknowledge.
  always_ff @(posedge clk) begin
    if (pending_q) begin
      read_data_q <= (known_address && !access_write_q) ? read_value : '0;
      status_q <= known_address ? RING_STATUS_DONE : RING_STATUS_UNKNOWN;
    end
  end

endmodule
