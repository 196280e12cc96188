// Protocol stage: next directory state, messages and transaction buffer update.
module dir_protocol (
  input  logic clk,
  input  logic reset,

  // ISSUE REGISTER FIELDS
  input  logic is_valid,
  input  logic is_lookup,
  input  logic is_check_error,
  input  logic is_format_error,
  input  logic [3:0] is_opcode,
  input  logic [dir_pkg::SOCKET_W-1:0] is_socket,
  input  logic [11:0] is_tag,
  input  logic [dir_pkg::LINE_W-1:0] is_line,
  input  logic [1:0] is_vnet,
  input  logic [2:0] is_qos,
  input  logic [7:0] is_buffer,
  input  logic [11:0] is_requester_context,
  input  logic [dir_pkg::BANK_W-1:0] is_bank,
  input  logic [dir_pkg::ENTRY_W-1:0] is_entry,
  input  logic [dir_pkg::ENTRY_W-1:0] is_victim_entry,

  // BANK RESULTS
  input  dir_pkg::result_bus_t result,
  output dir_pkg::writeback_bus_t writeback,

  // QUEUES
  output logic response_push,
  output logic [dir_pkg::RSP_W-9:0] response_data,
  output logic response_release,
  output logic memory_push,
  output logic [dir_pkg::MEM_W-8:0] memory_data,
  output logic memory_release,
  output logic snoop_push,
  output logic [dir_pkg::SOCKETS-1:0] snoop_targets,
  output logic [1:0] snoop_type,
  output logic [dir_pkg::ENTRY_W-1:0] snoop_entry,
  output logic [dir_pkg::LINE_W-1:0] snoop_line,
  output logic snoop_release,

  // TRANSACTION BUFFER UPDATE
  output logic update_valid,
  output logic [dir_pkg::ENTRY_W-1:0] update_entry,
  output logic [dir_pkg::ENTRY_W-1:0] update_reserve_entry,
  output logic update_defer,
  output logic update_memory,
  output logic [dir_pkg::LINE_W-1:0] update_line,
  output logic [dir_pkg::BANK_W-1:0] update_bank,
  output logic [1:0] update_way,
  output logic victim_valid,
  output logic [dir_pkg::LINE_W-1:0] victim_line,
  output logic count_valid,
  output logic [dir_pkg::ENTRY_W-1:0] count_entry,
  output logic [dir_pkg::COUNT_W-1:0] count_value,
  output logic [79:0] payload,

  // REQUEST FIELDS FOR THE SNOOPS
  output logic [dir_pkg::SOCKET_W-1:0] request_socket,
  output logic [11:0] request_tag,
  output logic [1:0] request_vnet,
  output logic [2:0] request_qos,

  // EVENTS
  output dir_pkg::ecc_event_t ce_event,
  output dir_pkg::ecc_event_t ue_event,
  output logic request_error,

  output logic idle
);

  typedef struct packed {
    logic lookup;
    logic check_error;
    logic format_error;
    logic [3:0] opcode;
    logic [dir_pkg::SOCKET_W-1:0] socket;
    logic [11:0] tag;
    logic [dir_pkg::LINE_W-1:0] line;
    logic [1:0] vnet;
    logic [2:0] qos;
    logic [7:0] buffer;
    logic [11:0] requester_context;
    logic [dir_pkg::BANK_W-1:0] bank;
    logic [dir_pkg::ENTRY_W-1:0] entry;
    logic [dir_pkg::ENTRY_W-1:0] victim_entry;
  } side_t;

  localparam int STAGES = 5;

  // SIDE PIPELINE
  // Stages 0 to 3 are edges 2 to 5 and stage 4 is the protocol input register beside the result.
  logic stage_valid [STAGES];
  side_t stage [STAGES];
  side_t issued;

  assign issued = '{
    lookup: is_lookup,
    check_error: is_check_error,
    format_error: is_format_error,
    opcode: is_opcode,
    socket: is_socket,
    tag: is_tag,
    line: is_line,
    vnet: is_vnet,
    qos: is_qos,
    buffer: is_buffer,
    requester_context: is_requester_context,
    bank: is_bank,
    entry: is_entry,
    victim_entry: is_victim_entry
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < STAGES; index++) begin
        stage_valid[index] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= is_valid;
      for (int index = 1; index < STAGES; index++) begin
        stage_valid[index] <= stage_valid[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= issued;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  // PROTOCOL INPUT REGISTER
  /* verilator lint_off UNUSEDSIGNAL */
  dir_pkg::result_bus_t result_q;                // valid bit unused, the side pipeline carries it
  /* verilator lint_on UNUSEDSIGNAL */
  logic input_valid;
  side_t request;

  always_ff @(posedge clk) begin
    result_q <= result;
  end

  assign input_valid = stage_valid[STAGES-1];
  assign request = stage[STAGES-1];

  // LINE STATE
  logic [dir_pkg::SOCKETS-1:0] requester;
  logic [dir_pkg::SOCKETS-1:0] sharers;
  logic [dir_pkg::SOCKETS-1:0] others;
  logic hit;
  logic exclusive;
  logic shared;
  logic holds;
  logic owner;
  logic allocating;
  logic no_way;
  logic nack;
  logic serve;

  assign requester = dir_pkg::SOCKETS'(1) << request.socket;
  assign hit = request.lookup & result_q.hit;
  assign exclusive = hit & (result_q.entry.state == dir_pkg::STATE_E);
  assign shared = hit & ~exclusive;
  assign sharers = hit ? result_q.entry.sharers : '0;
  assign others = sharers & ~requester;
  assign holds = |(sharers & requester);
  assign owner = exclusive & holds;
  assign allocating = request.lookup & ~result_q.hit & (request.opcode == dir_pkg::OP_RD_SHARED || request.opcode == dir_pkg::OP_RD_EXCL || request.opcode == dir_pkg::OP_UPGRADE);
  assign no_way = allocating & ~result_q.have_way;
  assign nack = request.check_error | request.format_error | no_way;
  assign serve = input_valid & ~nack;

  // PROTOCOL TABLE
  logic [3:0] reply;
  logic [2:0] next_state;
  logic [dir_pkg::SOCKETS-1:0] next_sharers;
  logic [dir_pkg::SOCKETS-1:0] request_snoops;
  logic [1:0] request_snoop_type;
  logic write;
  logic memory_read;
  logic memory_write;

  always_comb begin
    reply = dir_pkg::RSP_NACK;
    next_state = dir_pkg::STATE_I;
    next_sharers = '0;
    request_snoops = '0;
    request_snoop_type = dir_pkg::SNP_INV;
    write = 1'b0;
    memory_read = 1'b0;
    memory_write = 1'b0;
    case (request.opcode)
      dir_pkg::OP_RD_SHARED: begin
        reply = dir_pkg::RSP_GNT_SHARED;
        next_state = dir_pkg::STATE_S;
        next_sharers = sharers | requester;
        request_snoops = exclusive ? others : '0;
        request_snoop_type = dir_pkg::SNP_DOWN;
        write = 1'b1;
        memory_read = 1'b1;
      end
      dir_pkg::OP_RD_EXCL: begin
        reply = dir_pkg::RSP_GNT_EXCL;
        next_state = dir_pkg::STATE_E;
        next_sharers = requester;
        request_snoops = others;
        write = 1'b1;
        memory_read = 1'b1;
      end
      dir_pkg::OP_UPGRADE: begin
        reply = (owner | shared & holds) ? dir_pkg::RSP_GNT_UPGRADE : dir_pkg::RSP_GNT_EXCL;
        if (~owner) begin
          next_state = dir_pkg::STATE_E;
          next_sharers = requester;
          request_snoops = others;
          write = 1'b1;
          memory_read = ~(shared & holds);
        end
      end
      // A WbDirty from a sharer crossed a SnpDown that the socket answered from its writeback buffer, so memory
      // already holds the data and only the sharer bit goes.
      dir_pkg::OP_WB_DIRTY, dir_pkg::OP_EVICT_CLEAN: begin
        reply = (request.opcode == dir_pkg::OP_WB_DIRTY) ? dir_pkg::RSP_WB_ACK : dir_pkg::RSP_EVICT_ACK;
        next_state = (others != '0) ? dir_pkg::STATE_S : dir_pkg::STATE_I;
        next_sharers = others;
        write = holds;
        memory_write = owner & (request.opcode == dir_pkg::OP_WB_DIRTY);
      end
      default: begin
      end
    endcase
  end

  // STATUS
  logic [3:0] status;

  always_comb begin
    status = '0;
    status[dir_pkg::STATUS_CHECK] = request.check_error;
    status[dir_pkg::STATUS_FORMAT] = request.format_error & ~request.check_error;
    status[dir_pkg::STATUS_NO_WAY] = no_way;
    status[dir_pkg::STATUS_DIR_ERROR] = request.lookup & result_q.ue;
  end

  // SNOOP TARGETS
  // A request that snoops never evicts, because it hit, so both kinds share one invalidation slot and one count.
  logic evict;
  logic defer;
  logic [dir_pkg::SOCKETS-1:0] targets;

  assign evict = serve & result_q.evict & (result_q.victim.sharers != '0);
  assign defer = serve & (request_snoops != '0);
  assign targets = evict ? result_q.victim.sharers : request_snoops;

  // ACKNOWLEDGMENT COUNT
  // The count is loaded one edge after the entry update, because no acknowledgment can arrive before the snoop
  // leaves, and the popcount then gets a cycle of its own.
  logic [dir_pkg::SOCKETS-1:0] targets_q;
  logic [1:0] pair_count [16];
  logic [2:0] quad_count [8];
  logic [3:0] octet_count [4];
  logic [4:0] half_count [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= snoop_push;
    end
  end

  always_ff @(posedge clk) begin
    targets_q <= targets;
    count_entry <= snoop_entry;
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      pair_count[index] = 2'(targets_q[2*index]) + 2'(targets_q[2*index+1]);
    end
    for (int index = 0; index < 8; index++) begin
      quad_count[index] = 3'(pair_count[2*index]) + 3'(pair_count[2*index+1]);
    end
    for (int index = 0; index < 4; index++) begin
      octet_count[index] = 4'(quad_count[2*index]) + 4'(quad_count[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      half_count[index] = 5'(octet_count[2*index]) + 5'(octet_count[2*index+1]);
    end
    count_value = dir_pkg::COUNT_W'(half_count[0]) + dir_pkg::COUNT_W'(half_count[1]);
  end

  // RESPONSE AND MEMORY COMMAND
  /* verilator lint_off UNUSEDSIGNAL */
  dir_pkg::response_t response;                  // check added at the queue output
  dir_pkg::mem_command_t command;
  /* verilator lint_on UNUSEDSIGNAL */

  assign response = '{
    check: '0,
    requester_context: request.requester_context,
    status: status,
    qos: request.qos,
    vnet: request.vnet,
    line: request.line,
    tag: request.tag,
    socket: request.socket,
    opcode: nack ? dir_pkg::RSP_NACK : reply
  };

  assign command = '{
    check: '0,
    buffer: request.buffer,
    tag: request.tag,
    socket: request.socket,
    line: request.line,
    command: memory_write ? dir_pkg::MEM_WRITE : dir_pkg::MEM_READ
  };

  assign response_push = input_valid & ~defer;
  assign response_data = response[dir_pkg::RSP_W-9:0];
  assign response_release = input_valid & defer;
  assign memory_push = serve & ~defer & (memory_read | memory_write);
  assign memory_data = command[dir_pkg::MEM_W-8:0];
  assign memory_release = input_valid & ~memory_push;

  // INVALIDATION SET
  assign snoop_push = defer | evict;
  assign snoop_targets = targets;
  assign snoop_type = evict ? dir_pkg::SNP_BACK_INV : request_snoop_type;
  assign snoop_entry = evict ? request.victim_entry : request.entry;
  assign snoop_line = evict ? {result_q.victim.tag, request.line[dir_pkg::SET_W-1:0]} : request.line;
  assign snoop_release = input_valid & ~snoop_push;
  assign request_socket = request.socket;
  assign request_tag = request.tag;
  assign request_vnet = request.vnet;
  assign request_qos = request.qos;

  // TRANSACTION BUFFER UPDATE
  assign update_valid = input_valid;
  assign update_entry = request.entry;
  assign update_reserve_entry = request.victim_entry;
  assign update_defer = defer;
  assign update_memory = memory_read;
  assign update_line = request.line;
  assign update_bank = request.bank;
  assign update_way = result_q.way;
  assign victim_valid = evict;
  assign victim_line = snoop_line;
  assign payload = {request.buffer, response[dir_pkg::RSP_W-9:0]};

  // WRITE-BACK REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback.valid <= 1'b0;
    end else begin
      writeback.valid <= serve & write;
    end
  end

  // An entry that becomes Invalid is written as all zero, which carries correct check bits.
  // The check bits are encoded here, so the bank's write cycle holds only the wire back and the row merge.
  dir_pkg::way_t next_entry;
  logic [dir_pkg::SYNDROME_W-1:0] next_check;

  always_comb begin
    if (next_state == dir_pkg::STATE_I) begin
      next_entry = '0;
    end else begin
      next_entry = '{sharers: next_sharers, state: next_state, tag: request.line[dir_pkg::LINE_W-1:dir_pkg::SET_W]};
    end
  end

  dir_ecc_encode u_encode (
    .data  (next_entry),
    .check (next_check)
  );

  always_ff @(posedge clk) begin
    writeback.bank <= request.bank;
    writeback.way <= result_q.way;
    writeback.check <= next_check;
    writeback.entry <= next_entry;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      ce_event.valid <= 1'b0;
      ue_event.valid <= 1'b0;
      request_error <= 1'b0;
    end else begin
      ce_event.valid <= input_valid & request.lookup & result_q.ce;
      ue_event.valid <= input_valid & request.lookup & result_q.ue;
      request_error <= input_valid & (request.check_error | request.format_error);
    end
  end

  always_ff @(posedge clk) begin
    ce_event.bank <= request.bank;
    ce_event.set <= request.line[dir_pkg::SET_W-1:0];
    ce_event.way <= result_q.ce_way;
    ce_event.syndrome <= result_q.ce_syndrome;
    ue_event.bank <= request.bank;
    ue_event.set <= request.line[dir_pkg::SET_W-1:0];
    ue_event.way <= result_q.ue_way;
    ue_event.syndrome <= result_q.ue_syndrome;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~is_valid & ~stage_valid[0] & ~stage_valid[1] & ~stage_valid[2] & ~stage_valid[3] & ~stage_valid[4] & ~writeback.valid;
    end
  end

endmodule
