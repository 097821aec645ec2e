package esq_lane_pkg;

  // eight inserts of four bytes at most, so the window never grows past 160 bytes
  localparam int LIST_WORDS = 8;
  localparam int WORKING_BYTES = esq_pkg::WINDOW_BYTES + 4 * LIST_WORDS;

  // job record on the slot line
  typedef struct packed {
    logic [1:0] entry;
    logic [4:0] slot;
    logic [15:0] seq;
    logic [15:0] length;
    logic [7:0] l3_offset;
    logic [7:0] l4_offset;
    logic [1:0] l3_type;
    logic [1:0] l4_type;
    logic [1:0] copy_kind;
    logic [5:0] session;
  } job_t;

  // context results of a packet
  typedef struct packed {
    logic [1:0] copies;
    logic [7:0] egress_queue;
    logic encap_enable;
    logic [6:0] template_index;
    logic drop;
    logic error;
  } summary_t;

  // rewrite word as issued
  typedef struct packed {
    logic valid;
    logic is_overwrite;
    logic is_insert;
    logic is_delete;
    logic [7:0] offset;
    logic [8:0] end_offset;
    logic [2:0] size;
    logic [6:0] count;
    logic [7:0] shift;
    logic [31:0] data;
    logic [31:0] data_rotated;
  } rewrite_word_t;

  // controls of the window register have a copy for each slice of 16 bytes,
  // so that no single flop drives the whole 160-byte datapath
  localparam int SLICE_BYTES = 16;
  localparam int SLICES = WORKING_BYTES / SLICE_BYTES;

  typedef struct packed {
    logic valid;
    logic is_overwrite;
    logic is_insert;
    logic is_delete;
    logic [7:0] offset;
    logic [8:0] end_offset;
    logic [6:0] shift;
  } issue_slice_t;

  // the two bytes of a checksum field
  typedef struct packed {
    logic high_present;
    logic low_present;
    logic [7:0] high_position;
    logic [7:0] low_position;
  } field_t;

  // lengths and offsets beside the window register
  typedef struct packed {
    logic [7:0] length;
    logic [7:0] l3_offset;
    logic [7:0] l4_offset;
    logic l3_live;
    logic l4_live;
    logic [1:0] l3_type;
    logic [1:0] l4_type;
    logic [3:0] ihl;
    logic segment_bound;
    logic [7:0] segment_end;
    field_t ip_field;
    field_t l4_field;
    logic [7:0] changed_end;
    logic error;
  } window_state_t;

  // checksum field bytes as the lane output patches them
  typedef struct packed {
    logic enable;
    logic beat;
    logic [6:0] index;
  } patch_t;

endpackage
