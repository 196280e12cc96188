// Sizes, message fields and internal buses of the directory slice.
package dir_pkg;

  // SIZES
  localparam int LINE_W = 30;
  localparam int SET_W = 8;
  localparam int TAG_W = 22;
  localparam int BANK_W = 4;
  localparam int SOCKETS = 32;
  localparam int SOCKET_W = 5;
  localparam int WAYS = 4;
  localparam int WAY_DATA_W = 57;
  localparam int WAY_CODE_W = 64;
  localparam int SYNDROME_W = 7;
  localparam int TSB_ENTRIES = 32;
  localparam int ENTRY_W = 5;
  localparam int COUNT_W = 6;
  localparam int CORE_CHAINS = 20;
  localparam int SCAN_CHAINS = CORE_CHAINS + 1;

  // PORT WIDTHS
  localparam int REQ_W = 112;
  localparam int RSP_W = 80;
  localparam int MEM_W = 64;
  localparam int SNP_W = 72;
  localparam int ACK_W = 24;
  localparam int RING_W = 48;

  // STATES
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_E = 3'd2;

  // REQUEST OPCODES
  localparam logic [3:0] OP_RD_SHARED = 4'd0;
  localparam logic [3:0] OP_RD_EXCL = 4'd1;
  localparam logic [3:0] OP_UPGRADE = 4'd2;
  localparam logic [3:0] OP_WB_DIRTY = 4'd3;
  localparam logic [3:0] OP_EVICT_CLEAN = 4'd4;

  // RESPONSE OPCODES
  localparam logic [3:0] RSP_GNT_SHARED = 4'd0;
  localparam logic [3:0] RSP_GNT_EXCL = 4'd1;
  localparam logic [3:0] RSP_GNT_UPGRADE = 4'd2;
  localparam logic [3:0] RSP_WB_ACK = 4'd3;
  localparam logic [3:0] RSP_EVICT_ACK = 4'd4;
  localparam logic [3:0] RSP_NACK = 4'd5;

  // RESPONSE STATUS BITS
  localparam int STATUS_CHECK = 0;
  localparam int STATUS_FORMAT = 1;
  localparam int STATUS_NO_WAY = 2;
  localparam int STATUS_DIR_ERROR = 3;

  // MEMORY COMMANDS
  localparam logic [1:0] MEM_READ = 2'd0;
  localparam logic [1:0] MEM_WRITE = 2'd1;

  // SNOOP TYPES
  localparam logic [1:0] SNP_INV = 2'd0;
  localparam logic [1:0] SNP_DOWN = 2'd1;
  localparam logic [1:0] SNP_BACK_INV = 2'd2;

  // PROTOCOL ERROR KINDS
  localparam logic [1:0] PROTO_NOT_WAITING = 2'd0;
  localparam logic [1:0] PROTO_LINE_MISMATCH = 2'd1;
  localparam logic [1:0] PROTO_BELOW_ZERO = 2'd2;

  // RING PACKETS
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_STATUS_DONE = 2'd0;
  localparam logic [1:0] RING_STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] RING_STATUS_UNKNOWN = 2'd2;

  // REQUEST FIELDS
  typedef struct packed {
    logic [7:0] check;
    logic [27:0] reserved;
    logic [11:0] requester_context;
    logic [7:0] buffer;
    logic [2:0] qos;
    logic [1:0] vnet;
    logic [LINE_W-1:0] line;
    logic [11:0] tag;
    logic [SOCKET_W-1:0] socket;
    logic [3:0] opcode;
  } request_t;

  // RESPONSE FIELDS
  typedef struct packed {
    logic [7:0] check;
    logic [11:0] requester_context;
    logic [3:0] status;
    logic [2:0] qos;
    logic [1:0] vnet;
    logic [LINE_W-1:0] line;
    logic [11:0] tag;
    logic [SOCKET_W-1:0] socket;
    logic [3:0] opcode;
  } response_t;

  // MEMORY COMMAND FIELDS
  typedef struct packed {
    logic [6:0] check;
    logic [7:0] buffer;
    logic [11:0] tag;
    logic [SOCKET_W-1:0] socket;
    logic [LINE_W-1:0] line;
    logic [1:0] command;
  } mem_command_t;

  // SNOOP FIELDS
  typedef struct packed {
    logic [7:0] check;
    logic [2:0] qos;
    logic [1:0] vnet;
    logic [11:0] tag;
    logic [SOCKET_W-1:0] socket;
    logic [LINE_W-1:0] line;
    logic [ENTRY_W-1:0] entry;
    logic [SOCKET_W-1:0] target;
    logic [1:0] snoop_type;
  } snoop_t;

  // ACKNOWLEDGMENT FIELDS
  typedef struct packed {
    logic [13:0] line;
    logic [SOCKET_W-1:0] socket;
    logic [ENTRY_W-1:0] entry;
  } ack_t;

  // RING PACKET FIELDS
  typedef struct packed {
    logic [1:0] status;
    logic [31:0] data;
    logic [7:0] address;
    logic [3:0] hops;
    logic [1:0] kind;
  } ring_packet_t;

  // DIRECTORY WAY
  typedef struct packed {
    logic [SOCKETS-1:0] sharers;
    logic [2:0] state;
    logic [TAG_W-1:0] tag;
  } way_t;

  // ISSUE BUS, ingress to banks, launched at issue (edge 1)
  typedef struct packed {
    logic valid;
    logic [BANK_W-1:0] bank;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [WAYS-1:0] busy;
    logic allocate;
  } issue_bus_t;

  // RESULT BUS, bank result register (edge 5) to protocol input (edge 6)
  typedef struct packed {
    logic valid;
    logic hit;
    logic have_way;
    logic [1:0] way;
    way_t entry;
    logic evict;
    way_t victim;
    logic ce;
    logic [1:0] ce_way;
    logic [SYNDROME_W-1:0] ce_syndrome;
    logic ue;
    logic [1:0] ue_way;
    logic [SYNDROME_W-1:0] ue_syndrome;
  } result_bus_t;

  // WRITE-BACK BUS, protocol output (edge 7) to SRAM write (edge 8)
  typedef struct packed {
    logic valid;
    logic [BANK_W-1:0] bank;
    logic [1:0] way;
    logic [SYNDROME_W-1:0] check;
    way_t entry;
  } writeback_bus_t;

  // ERROR INJECTION, register block to banks
  typedef struct packed {
    logic arm;
    logic [BANK_W-1:0] bank;
    logic [1:0] way;
    logic [5:0] first_bit;
    logic [5:0] second_bit;
  } inject_t;

  // DIRECTORY ERROR EVENT, one per lookup
  typedef struct packed {
    logic valid;
    logic [BANK_W-1:0] bank;
    logic [SET_W-1:0] set;
    logic [1:0] way;
    logic [SYNDROME_W-1:0] syndrome;
  } ecc_event_t;

  // PROTOCOL ERROR EVENT, one per acknowledgment channel
  typedef struct packed {
    logic valid;
    logic [ENTRY_W-1:0] entry;
    logic [SOCKET_W-1:0] socket;
    logic [1:0] kind;
  } proto_event_t;

  // HASH CONSTANT
  function automatic int hash_multiplier(input int banks);
    return (banks == 10) ? 3 : 1;
  endfunction

endpackage
