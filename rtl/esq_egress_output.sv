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

  // The output register loads in shares, 32 bits of data or half the
  // descriptor each, with their own copies of the head and queue state. Each
  // bit has its value for a ready and for a stalled cycle before out_ready
  // comes, so that out_ready only picks one of the two at the flop.
  localparam int BEAT_BITS = $bits(beat_t);
  localparam int SHARE_BITS = 32;
  localparam int DATA_SHARES = OUT_BEAT_BITS / SHARE_BITS;
  localparam int SHARES = DATA_SHARES + 2;

  // descriptor bits go to the first two shares and sop to the last, since
  // its pin sits with the high data bits
  function automatic int share_of(input int position);
    if (position < DESC_BITS) begin
      return position * 2 / DESC_BITS;
    end else if (position < DESC_BITS + OUT_BEAT_BITS) begin
      return 2 + (position - DESC_BITS) / SHARE_BITS;
    end else begin
      return SHARES - 1;
    end
  endfunction

  logic [SHARES-1:0] head_valid_copy;
  logic [SHARES-1:0] queue_used_copy;
  logic [SHARES-1:0][QUEUE_DEPTH-1:0] read_select;
  logic [SHARES-1:0] waiting;
  logic [DESC_BITS-1:0] head_desc;

  // each share works out its own head_free, take_queue and queue state from
  // its copies, so that out_ready enters each share at its last gates
  logic count_several;
  logic count_one;
  logic [SHARES-1:0] share_free;

  assign count_several = queue_count > 3'd1;
  assign count_one = queue_count == 3'd1;

  always_comb begin
    for (int share = 0; share < SHARES; share++) begin
      share_free[share] = !head_valid_copy[share] | out_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int share = 0; share < SHARES; share++) begin
      if (rst) begin
        head_valid_copy[share] <= 1'b0;
        queue_used_copy[share] <= 1'b0;
        read_select[share] <= QUEUE_DEPTH'(1);
      end else begin
        head_valid_copy[share] <= !share_free[share] | queue_used_copy[share] | push;
        queue_used_copy[share] <= count_several | (count_one & !(share_free[share] & !push)) | (!queue_used_copy[share] & push & !share_free[share]);
        if (share_free[share] & queue_used_copy[share]) begin
          read_select[share] <= {read_select[share][QUEUE_DEPTH-2:0], read_select[share][QUEUE_DEPTH-1]};
        end
      end
    end
  end

  assign waiting = queue_used_copy | {SHARES{push}};

  // next value of every bit for a ready cycle and for a stalled one, the head
  // read through the share's own one-hot copy of the read pointer
  beat_t [QUEUE_DEPTH-1:0] entry;
  beat_t held;
  beat_t ready_next;
  beat_t stalled_next;
  beat_t head_next;

  assign held = '{sop: out_sop, data: out_data, desc: head_desc};

  // the queue is read once per entry, and the bits are picked from these words
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      entry[index] = queue[index];
    end
  end

  always_comb begin
    for (int position = 0; position < BEAT_BITS; position++) begin
      logic queue_bit;
      logic next_bit;
      queue_bit = 1'b0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue_bit = queue_bit | (entry[index][position] & read_select[share_of(position)][index]);
      end
      next_bit = queue_used_copy[share_of(position)] ? queue_bit : incoming[position];
      ready_next[position] = waiting[share_of(position)] ? next_bit : held[position];
      stalled_next[position] = (waiting[share_of(position)] & !head_valid_copy[share_of(position)]) ? next_bit : held[position];
    end
  end

  assign head_next = out_ready ? ready_next : stalled_next;

  always_ff @(posedge clk) begin
    out_data <= head_next.data;
    head_desc <= head_next.desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_sop <= 1'b0;
    end else begin
      out_sop <= head_next.sop;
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

  // the checks wait for the first reset, because a gate-level run starts its
  // registers at random values, and so does the reset register itself
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  share_copies_agree: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) head_valid_copy == {SHARES{head_valid}} && queue_used_copy == {SHARES{queue_count != 3'd0}});

  skid_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(enqueue & queue_count == QUEUE_DEPTH));
`endif

endmodule
