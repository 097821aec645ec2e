package esq_pkg;

  // sizing
  localparam int WINDOW_BYTES = 128;
  localparam int IN_BEAT_BITS = 512;
  localparam int OUT_BEAT_BITS = 768;
  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 8;

  // copies of an egress shift control, one for every 16 bytes of a 192-byte
  // window or every 8 bytes of an output beat
  localparam int SHIFT_COPIES = 12;

  // ingress descriptor fields
  localparam int DESC_SEQ = 0;
  localparam int DESC_OUTER = 16;
  localparam int DESC_INNER = 27;
  localparam int DESC_LENGTH = 38;
  localparam int DESC_L3_OFFSET = 54;
  localparam int DESC_L4_OFFSET = 62;
  localparam int DESC_L3_TYPE = 70;
  localparam int DESC_L4_TYPE = 72;

  localparam logic [1:0] L3_IPV4 = 2'd1;
  localparam logic [1:0] L3_IPV6 = 2'd2;
  localparam logic [1:0] L4_TCP = 2'd1;
  localparam logic [1:0] L4_UDP = 2'd2;

  // context row
  localparam int CONTEXT_BITS = 256;
  localparam int ACTION_BITS = 48;
  localparam int CTX_VALID = 0;
  localparam int CTX_QUEUE = 1;
  localparam int CTX_QUEUE_SET = 9;
  localparam int CTX_ENCAP_ENABLE = 10;
  localparam int CTX_ENCAP_TEMPLATE = 11;
  localparam int CTX_ACTION0 = 64;

  // action opcodes
  localparam logic [3:0] OP_DROP = 4'd1;
  localparam logic [3:0] OP_RESET = 4'd2;
  localparam logic [3:0] OP_RATE = 4'd3;
  localparam logic [3:0] OP_OVERWRITE = 4'd4;
  localparam logic [3:0] OP_INSERT = 4'd5;
  localparam logic [3:0] OP_DELETE = 4'd6;
  localparam logic [3:0] OP_MIRROR = 4'd7;

  // output kinds
  localparam logic [1:0] KIND_PACKET = 2'd0;
  localparam logic [1:0] KIND_MIRROR = 2'd1;
  localparam logic [1:0] KIND_RESET = 2'd2;

  // out_desc fields
  localparam int OD_KIND = 0;
  localparam int OD_DROP = 2;
  localparam int OD_ERROR = 3;
  localparam int OD_QUEUE = 4;
  localparam int OD_SESSION = 12;
  localparam int OD_HEADER_LENGTH = 18;
  localparam int OD_REPLACED = 26;
  localparam int OD_PAYLOAD = 34;
  localparam int OD_SEQ = 35;
  localparam int OD_LENGTH_CHANGE = 51;
  localparam int OD_COPIES = 59;

  // ingress broadcast: dispatcher to every lane
  typedef enum logic [1:0] {
    JOB_NONE = 2'd0,
    JOB_PACKET = 2'd1,
    JOB_COPY = 2'd2,
    JOB_CONFIG = 2'd3
  } job_kind_t;

  // info carries in_desc up to its last field that a lane reads, or a copy
  // token, or the policer time
  localparam int INFO_BITS = 74;

  typedef struct packed {
    logic valid;
    job_kind_t kind;
    logic [1:0] lane;
    logic beat;
    logic [IN_BEAT_BITS-1:0] data;
    logic [INFO_BITS-1:0] info;
  } broadcast_t;

  localparam int BC_W = $bits(broadcast_t);

  // info on beat 1 of a packet job
  typedef struct packed {
    logic [95:0] unused;
    logic [31:0] time_stamp;
  } packet_info1_t;

  // info on beat 0 of a copy job (a copy token)
  typedef struct packed {
    logic [62:0] unused;
    logic [1:0] kind;
    logic [5:0] session;
    logic [4:0] slot;
    logic [15:0] seq;
    logic [15:0] length;
    logic [7:0] l3_offset;
    logic [7:0] l4_offset;
    logic [1:0] l3_type;
    logic [1:0] l4_type;
  } copy_token_t;

  // lane output
  typedef struct packed {
    logic [1:0] copies;
    logic [7:0] l4_offset;
    logic [7:0] l3_offset;
    logic [15:0] length;
    logic [15:0] seq;
    logic [7:0] window_length;
    logic [7:0] changed_end;
    logic [6:0] template_index;
    logic encap_enable;
    logic [5:0] session;
    logic [7:0] egress_queue;
    logic error;
    logic drop;
    logic [1:0] kind;
  } lane_desc_t;

  typedef struct packed {
    logic valid;
    logic sop;
    logic [OUT_BEAT_BITS-1:0] data;
    lane_desc_t desc;
  } lane_out_t;

  localparam int LO_W = $bits(lane_out_t);

  // context plane
  typedef struct packed {
    logic valid;
    logic [1:0] bank;
    logic [8:0] index;
  } context_request_t;

  typedef struct packed {
    logic valid;
    logic config_access;
    logic write;
    logic [8:0] index;
  } bank_context_request_t;

  typedef struct packed {
    logic valid;
    logic [CONTEXT_BITS-1:0] data;
  } context_response_t;

  localparam int CXQ_W = $bits(context_request_t);
  localparam int CXB_W = $bits(bank_context_request_t);
  localparam int CXR_W = $bits(context_response_t);

  // policer plane
  typedef struct packed {
    logic valid;
    logic [1:0] bank;
    logic [8:0] index;
    logic [3:0] profile;
    logic [15:0] length;
    logic [31:0] time_stamp;
  } policer_request_t;

  typedef struct packed {
    logic valid;
    logic config_access;
    logic write;
    logic [8:0] index;
    logic [3:0] profile;
    logic [15:0] length;
    logic [31:0] time_stamp;
  } bank_policer_request_t;

  typedef struct packed {
    logic valid;
    logic exceed;
    logic drop;
  } verdict_t;

  localparam int PQ_W = $bits(policer_request_t);
  localparam int PQB_W = $bits(bank_policer_request_t);
  localparam int PV_W = $bits(verdict_t);

  // configuration bus
  typedef struct packed {
    logic valid;
    logic write;
    logic [15:0] address;
    logic [31:0] write_data;
  } config_bus_t;

  localparam int CFG_W = $bits(config_bus_t);

  // template access in a configuration slot
  typedef struct packed {
    logic valid;
    logic write;
    logic [6:0] index;
  } template_access_t;

  localparam int TA_W = $bits(template_access_t);

  // copy report: lane to dispatcher, once per packet with copies
  typedef struct packed {
    logic valid;
    logic [1:0] count;
    logic [1:0] kind0;
    logic [5:0] session0;
    logic [1:0] kind1;
    logic [5:0] session1;
    logic [1:0] kind2;
    logic [5:0] session2;
    logic [4:0] slot;
    logic [15:0] seq;
    logic [15:0] length;
    logic [7:0] l3_offset;
    logic [7:0] l4_offset;
    logic [1:0] l3_type;
    logic [1:0] l4_type;
  } copy_report_t;

  localparam int CP_W = $bits(copy_report_t);

  // event pulses for the counters
  localparam int LANE_EVENTS = 8;
  localparam int EV_RATE_EXTRA = 0;
  localparam int EV_MIRROR_EXTRA = 1;
  localparam int EV_REWRITE_ERROR = 2;
  localparam int EV_RESET_BAD = 3;
  localparam int EV_BAD_OPCODE = 4;
  localparam int EV_EXCEED = 5;
  localparam int EV_DROPPED = 6;
  localparam int EV_PACKET = 7;

  localparam int EGRESS_EVENTS = 4;
  localparam int EV_OUTPUT = 0;
  localparam int EV_MIRROR_OUT = 1;
  localparam int EV_RESET_OUT = 2;
  localparam int EV_ENCAP_OVERFLOW = 3;

endpackage
