module esq_egress_output
  import esq_pkg::*;
#(
  parameter int DESC_BITS = OD_COPIES + 2
) (
  input  logic clk,
  input  logic rst,
  input  logic advance,

  input  logic approaching,
  input  logic final_valid,
  input  logic final_sop,
  input  logic [OUT_BEAT_BITS-1:0] final_data,
  input  logic [DESC_BITS-1:0] final_desc,
  input  logic [1:0] final_kind,
  input  logic final_overflow,

  output logic out_valid,
  output logic out_sop,
  output logic [OUT_BEAT_BITS-1:0] out_data,
  output logic [63:0] out_desc,
  input  logic out_ready,

  output logic adv_req,
  output logic [EGRESS_EVENTS-1:0] ev_out
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd5;

  typedef struct packed {
    logic sop;
    logic [OUT_BEAT_BITS-1:0] data;
    logic [DESC_BITS-1:0] desc;
  } beat_t;

  // a beat leaves the pipeline at every edge of the pipeline clock
  logic push;
  beat_t incoming;

  assign push = advance & final_valid;
  assign incoming = '{sop: final_sop, data: final_data, desc: final_desc};

  // skid buffer, the output register and five beats behind it
  beat_t queue [QUEUE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] queue_count;
  logic [2:0] count_next;
  logic pop;
  logic head_free;
  logic take_queue;
  logic take_incoming;
  logic enqueue;

  // out_valid has a twin for the logic here, so that the pin's flop drives the pin alone
  logic head_valid;

  assign pop = head_valid & out_ready;
  assign head_free = !head_valid | pop;
  assign take_queue = head_free & queue_count != 3'd0;
  assign take_incoming = head_free & queue_count == 3'd0 & push;
  assign enqueue = push & !take_incoming;
  assign count_next = queue_count + {2'd0, enqueue} - {2'd0, take_queue};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      out_valid <= 1'b0;
      write_pointer <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (head_free) begin
        head_valid <= take_queue | take_incoming;
        out_valid <= take_queue | take_incoming;
      end
      if (enqueue) begin
        write_pointer <= (write_pointer == QUEUE_DEPTH - 3'd1) ? 3'd0 : write_pointer + 3'd1;
      end
      queue_count <= count_next;
    end
  end

  // the output register loads in shares, 64 bits of data each and one for the
  // descriptor, each with its own copies of the head and queue state, so that
  // out_ready passes one gate to reach a share and the data choice does not
  // wait for it
  localparam int SHARE_BITS = OUT_BEAT_BITS / SHIFT_COPIES;
  localparam int SHARES = SHIFT_COPIES + 1;

  logic [SHARES-1:0] head_valid_copy;
  logic [SHARES-1:0] queue_used_copy;
  logic [SHARES-1:0] share_load;
  logic waiting;
  logic [DESC_BITS-1:0] head_desc;

  logic [QUEUE_DEPTH-1:0] read_select [SHARES];
  beat_t share_head [SHARES];

  always_ff @(posedge clk) begin
    for (int share = 0; share < SHARES; share++) begin
      if (rst) begin
        head_valid_copy[share] <= 1'b0;
        queue_used_copy[share] <= 1'b0;
        read_select[share] <= QUEUE_DEPTH'(1);
      end else begin
        if (head_free) begin
          head_valid_copy[share] <= take_queue | take_incoming;
        end
        queue_used_copy[share] <= count_next != 3'd0;
        if (take_queue) begin
          read_select[share] <= {read_select[share][QUEUE_DEPTH-2:0], read_select[share][QUEUE_DEPTH-1]};
        end
      end
    end
  end

  // each share reads the head through its own one-hot copy of the read pointer
  always_comb begin
    for (int share = 0; share < SHARES; share++) begin
      share_head[share] = '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        share_head[share] = share_head[share] | (queue[index] & {$bits(beat_t){read_select[share][index]}});
      end
    end
  end

  assign waiting = queue_count != 3'd0 | push;

  always_comb begin
    for (int share = 0; share < SHARES; share++) begin
      share_load[share] = (out_ready | !head_valid_copy[share]) & waiting;
    end
  end

  always_ff @(posedge clk) begin
    for (int share = 0; share < SHIFT_COPIES; share++) begin
      if (share_load[share]) begin
        out_data[SHARE_BITS*share +: SHARE_BITS] <= queue_used_copy[share] ? share_head[share].data[SHARE_BITS*share +: SHARE_BITS]
                                                                            : incoming.data[SHARE_BITS*share +: SHARE_BITS];
      end
    end
    if (share_load[SHIFT_COPIES]) begin
      head_desc <= queue_used_copy[SHIFT_COPIES] ? share_head[SHIFT_COPIES].desc : incoming.desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_sop <= 1'b0;
    end else if (share_load[SHIFT_COPIES]) begin
      out_sop <= queue_used_copy[SHIFT_COPIES] ? share_head[SHIFT_COPIES].sop : incoming.sop;
    end
  end

  assign out_desc = {{(64-DESC_BITS){1'b0}}, head_desc};

  // a beat from the pipeline is written at the write pointer even when it goes
  // straight to the output register, where the queue is empty and the pointer
  // stays, so that the write enables do not wait for out_ready
  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (push & write_pointer == index[2:0]) begin
        queue[index] <= incoming;
      end
    end
  end

  // freeze decision
  logic occupied;
  logic freeze;

  assign occupied = head_valid | queue_count != 3'd0;
  assign freeze = !out_ready & (occupied | approaching);

  always_ff @(posedge clk) begin
    if (rst) begin
      adv_req <= 1'b1;
    end else if (adv_req) begin
      adv_req <= !freeze;
    end else begin
      adv_req <= !occupied;
    end
  end

  // output events, one per leaving first beat
  // They hold while the pipeline is frozen, like the lanes' event registers,
  // because the counters take an event only in a cycle that advances.
  logic leaving;

  assign leaving = push & final_sop;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_out <= '0;
    end else if (advance) begin
      ev_out[EV_OUTPUT] <= leaving;
      ev_out[EV_MIRROR_OUT] <= leaving & final_kind == KIND_MIRROR;
      ev_out[EV_RESET_OUT] <= leaving & final_kind == KIND_RESET;
      ev_out[EV_ENCAP_OVERFLOW] <= leaving & final_overflow;
    end
  end

  skid_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(enqueue & queue_count == QUEUE_DEPTH));

endmodule
