module esq_copy_queue
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] push_lane,
  input  logic [CP_W-1:0] report,
  input  logic pop,
  output logic not_empty,
  output logic last_token,
  output logic [1:0] head_lane,
  output logic [INFO_BITS-1:0] head_token
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic [1:0] lane;
    logic [1:0] kind;
    logic [5:0] session;
    logic [4:0] slot;
    logic [15:0] seq;
    logic [15:0] length;
    logic [7:0] l3_offset;
    logic [7:0] l4_offset;
    logic [1:0] l3_type;
    logic [1:0] l4_type;
  } entry_t;

  copy_report_t incoming;
  entry_t entries [DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] next_write_pointer;
  logic [5:0] next_read_pointer;

  assign incoming = copy_report_t'(report);

  // pointers, one wrap bit each
  // The empty and last-token flags are registers of their own because they set in_ready.
  assign next_write_pointer = incoming.valid ? write_pointer + {4'd0, incoming.count} : write_pointer;
  assign next_read_pointer = pop ? read_pointer + 6'd1 : read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      not_empty <= 1'b0;
      last_token <= 1'b0;
    end else begin
      write_pointer <= next_write_pointer;
      read_pointer <= next_read_pointer;
      not_empty <= next_write_pointer != next_read_pointer;
      last_token <= next_write_pointer - next_read_pointer == 6'd1;
    end
  end

  // A report writes its copies into consecutive entries. The queue cannot fill:
  // in_ready falls with the first report, so at most nine packets report
  // before the queue drains, three copies each.
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [4:0] offset;
      offset = 5'(index) - write_pointer[4:0];
      if (incoming.valid & (offset < {3'd0, incoming.count})) begin
        entries[index].lane <= push_lane;
        entries[index].slot <= incoming.slot;
        entries[index].seq <= incoming.seq;
        entries[index].length <= incoming.length;
        entries[index].l3_offset <= incoming.l3_offset;
        entries[index].l4_offset <= incoming.l4_offset;
        entries[index].l3_type <= incoming.l3_type;
        entries[index].l4_type <= incoming.l4_type;
        case (offset[1:0])
          2'd0: begin
            entries[index].kind <= incoming.kind0;
            entries[index].session <= incoming.session0;
          end
          2'd1: begin
            entries[index].kind <= incoming.kind1;
            entries[index].session <= incoming.session1;
          end
          default: begin
            entries[index].kind <= incoming.kind2;
            entries[index].session <= incoming.session2;
          end
        endcase
      end
    end
  end

  // head of the queue as a copy token
  // This is copy_token_t cut to the broadcast's info field, which holds all of
  // its fields.
  entry_t head;

  assign head = entries[read_pointer[4:0]];
  assign head_lane = head.lane;
  assign head_token = INFO_BITS'({head.kind, head.session, head.slot, head.seq, head.length, head.l3_offset, head.l4_offset, head.l3_type, head.l4_type});

endmodule
