module esq_lane_sequencer
  import esq_pkg::*;
  import esq_lane_pkg::*;
(
  input  logic clk_pipe,
  input  logic clk_slot,
  input  logic rst,
  input  logic slot_phase,
  input  logic [CXR_W-1:0] cxr_in,
  input  logic packet_s5,
  input  logic packet_s6,
  input  job_t job_s5,
  input  job_t job_s6,
  input  logic [31:0] time_stamp,
  input  logic tcp_reset_s5,
  output logic [PQ_W-1:0] pq_out,
  output logic [CP_W-1:0] cp_out,
  output rewrite_word_t issue,
  output issue_slice_t [SLICES-1:0] issue_slices,
  output summary_t summary_s12,
  output logic event_rate_extra,
  output logic event_mirror_extra,
  output logic event_reset_bad,
  output logic event_bad_opcode
);

  typedef struct packed {
    logic is_overwrite;
    logic is_insert;
    logic is_delete;
    logic [7:0] shift;
    logic [8:0] end_offset;
  } word_decode_t;

  typedef struct packed {
    logic queue_set;
    logic [7:0] egress_queue;
    logic encap_enable;
    logic [6:0] template_index;
    logic drop;
    logic rate;
    logic [1:0] rate_bank;
    logic [8:0] rate_index;
    logic [3:0] rate_profile;
    logic mirror;
    logic [5:0] session;
    logic [3:0] rewrite;
    logic [3:0] reset_word;
    logic [3:0] bad_opcode;
    logic [3:0] rate_extra;
    logic [3:0] mirror_extra;
  } context_summary_t;

  typedef struct packed {
    logic [1:0] count;
    logic [1:0] kind0;
    logic [5:0] session0;
    logic [1:0] kind1;
    logic [5:0] session1;
    logic [1:0] kind2;
    logic [5:0] session2;
  } copies_t;

  logic unused_job;

  assign unused_job = ^{job_s5.entry, job_s5.slot, job_s5.seq, job_s5.l3_offset, job_s5.copy_kind, job_s5.session,
                        job_s6.entry, job_s6.copy_kind, job_s6.session};

  // lane response register: outer at T10, inner at T11
  logic response_valid;
  logic [CONTEXT_BITS-1:0] response_data;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= cxr_in[CXR_W-1];
    end
  end

  always_ff @(posedge clk_pipe) begin
    response_data <= cxr_in[CONTEXT_BITS-1:0];
  end

  // context decode
  context_summary_t current;
  logic context_valid;
  logic [18:0] action;
  logic [3:0] opcode;

  always_comb begin
    context_valid = response_valid & response_data[CTX_VALID];
    current = '0;
    current.queue_set = context_valid & response_data[CTX_QUEUE_SET];
    current.egress_queue = response_data[CTX_QUEUE +: 8];
    current.encap_enable = context_valid & response_data[CTX_ENCAP_ENABLE];
    current.template_index = response_data[CTX_ENCAP_TEMPLATE +: 7];
    action = '0;
    opcode = '0;
    for (int word = 0; word < 4; word++) begin
      action = response_data[CTX_ACTION0 + ACTION_BITS*word +: 19];
      opcode = action[3:0];
      current.rewrite[word] = context_valid & ((opcode == OP_OVERWRITE) | (opcode == OP_INSERT) | (opcode == OP_DELETE));
      current.reset_word[word] = context_valid & (opcode == OP_RESET);
      current.bad_opcode[word] = context_valid & opcode[3];
      if (context_valid & (opcode == OP_DROP)) begin
        current.drop = 1'b1;
      end
      if (context_valid & (opcode == OP_RATE)) begin
        if (current.rate) begin
          current.rate_extra[word] = 1'b1;
        end else begin
          current.rate = 1'b1;
          current.rate_index = action[12:4];
          current.rate_bank = action[14:13];
          current.rate_profile = action[18:15];
        end
      end
      if (context_valid & (opcode == OP_MIRROR)) begin
        if (current.mirror) begin
          current.mirror_extra[word] = 1'b1;
        end else begin
          current.mirror = 1'b1;
          current.session = action[9:4];
        end
      end
    end
  end

  // At T11 this holds the outer context and current the inner one, at T12
  // it holds the inner one.
  context_summary_t previous;

  always_ff @(posedge clk_pipe) begin
    previous <= current;
  end

  // merge of both contexts at T11
  logic outer_time;
  logic reset_wanted;
  logic reset_allowed;
  logic reset_copy;
  summary_t summary_new;
  copies_t copies_new;

  assign outer_time = packet_s5 & slot_phase;
  assign reset_wanted = |{previous.reset_word, current.reset_word};
  assign reset_allowed = (job_s5.l3_type == L3_IPV4) & (job_s5.l4_type == L4_TCP) & (job_s5.l4_offset <= 8'd108) & ~tcp_reset_s5;
  assign reset_copy = reset_wanted & reset_allowed;

  always_comb begin
    summary_new.copies = copies_new.count;
    summary_new.egress_queue = current.queue_set ? current.egress_queue : (previous.queue_set ? previous.egress_queue : 8'd0);
    summary_new.encap_enable = previous.encap_enable | current.encap_enable;
    summary_new.template_index = previous.encap_enable ? previous.template_index : current.template_index;
    summary_new.drop = previous.drop | current.drop;
    summary_new.error = |{previous.bad_opcode, previous.rate_extra, previous.mirror_extra,
                          current.bad_opcode, current.rate_extra, current.mirror_extra, reset_wanted & ~reset_allowed};
  end

  // copies in the order outer mirror, inner mirror, reset
  always_comb begin
    copies_new = '0;
    copies_new.count = 2'(previous.mirror) + 2'(current.mirror) + 2'(reset_copy);
    if (previous.mirror) begin
      copies_new.kind0 = KIND_MIRROR;
      copies_new.session0 = previous.session;
      if (current.mirror) begin
        copies_new.kind1 = KIND_MIRROR;
        copies_new.session1 = current.session;
        copies_new.kind2 = reset_copy ? KIND_RESET : KIND_PACKET;
      end else begin
        copies_new.kind1 = reset_copy ? KIND_RESET : KIND_PACKET;
      end
    end else if (current.mirror) begin
      copies_new.kind0 = KIND_MIRROR;
      copies_new.session0 = current.session;
      copies_new.kind1 = reset_copy ? KIND_RESET : KIND_PACKET;
    end else begin
      copies_new.kind0 = reset_copy ? KIND_RESET : KIND_PACKET;
    end
  end

  // slot line from S6 to S12
  summary_t summary_line [12:6];
  copies_t copies_s6;

  always_ff @(posedge clk_slot) begin
    summary_line[6] <= summary_new;
    for (int stage = 7; stage <= 12; stage++) begin
      summary_line[stage] <= summary_line[stage-1];
    end
    copies_s6 <= copies_new;
  end

  assign summary_s12 = summary_line[12];

  // copy report at T14
  copy_report_t report;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      report.valid <= 1'b0;
    end else begin
      report.valid <= packet_s6 & slot_phase & (copies_s6.count != 2'd0);
    end
    report.count <= copies_s6.count;
    report.kind0 <= copies_s6.kind0;
    report.session0 <= copies_s6.session0;
    report.kind1 <= copies_s6.kind1;
    report.session1 <= copies_s6.session1;
    report.kind2 <= copies_s6.kind2;
    report.session2 <= copies_s6.session2;
    report.slot <= job_s6.slot;
    report.seq <= job_s6.seq;
    report.length <= job_s6.length;
    report.l3_offset <= job_s6.l3_offset;
    report.l4_offset <= job_s6.l4_offset;
    report.l3_type <= job_s6.l3_type;
    report.l4_type <= job_s6.l4_type;
  end

  assign cp_out = report;

  // policer requests: outer at T12, inner at T13
  policer_request_t request;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      request.valid <= 1'b0;
    end else begin
      request.valid <= (outer_time | (packet_s6 & ~slot_phase)) & previous.rate;
    end
    request.bank <= previous.rate_bank;
    request.index <= previous.rate_index;
    request.profile <= previous.rate_profile;
    request.length <= slot_phase ? job_s5.length : job_s6.length;
    request.time_stamp <= time_stamp;
  end

  assign pq_out = request;

  // events of word k of the merged contexts at T13+k
  logic [31:0] word_events;
  logic [31:0] word_events_new;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      word_events_new[4*word +: 4] = {previous.bad_opcode[word], previous.reset_word[word] & ~reset_allowed,
                                      previous.mirror_extra[word], previous.rate_extra[word]};
      word_events_new[16 + 4*word +: 4] = {current.bad_opcode[word], current.reset_word[word] & ~reset_allowed,
                                           current.mirror_extra[word], current.rate_extra[word]};
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      word_events <= '0;
      event_rate_extra <= 1'b0;
      event_mirror_extra <= 1'b0;
      event_reset_bad <= 1'b0;
      event_bad_opcode <= 1'b0;
    end else begin
      word_events <= outer_time ? word_events_new : {4'd0, word_events[31:4]};
      event_rate_extra <= word_events[0];
      event_mirror_extra <= word_events[1];
      event_reset_bad <= word_events[2];
      event_bad_opcode <= word_events[3];
    end
  end

  // rewrite list
  // A lane's packets are at least four slots apart, and word k of the packet
  // before is chosen at T13+k from entries k and above, so the outer words
  // load at T10, inner words 0 to 2 at T11, and word 3 and the pending bits
  // at T12. The list holds the words as read, and their kind, shift and end
  // offset are decoded from it at T12.
  function automatic word_decode_t decode(input logic [17:0] word);
    word_decode_t result;
    logic [7:0] offset;
    logic [6:0] count;
    logic [6:0] end_propagate;
    logic [6:0] group_generate;
    logic [6:0] group_propagate;
    logic [7:0] carry;
    logic [8:0] delete_end;
    offset = word[11:4];
    count = {word[17:12] == 6'd0, word[17:12]};
    end_propagate = offset[6:0] ^ count;
    group_generate = offset[6:0] & count;
    group_propagate = end_propagate;
    for (int distance = 1; distance < 7; distance = distance * 2) begin
      for (int position = 6; position >= distance; position--) begin
        group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position - distance]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    carry = {group_generate, 1'b0};
    delete_end[6:0] = end_propagate ^ carry[6:0];
    delete_end[7] = offset[7] ^ carry[7];
    delete_end[8] = offset[7] & carry[7];
    result.is_overwrite = word[3:0] == OP_OVERWRITE;
    result.is_insert = word[3:0] == OP_INSERT;
    result.is_delete = ~result.is_overwrite & ~result.is_insert;
    if (result.is_overwrite) begin
      result.shift = offset + 8'd3;
    end else if (result.is_insert) begin
      result.shift = {6'd0, ~word[13:12]};
    end else begin
      result.shift = {1'b0, count} + 8'd4;
    end
    result.end_offset = result.is_delete ? delete_end : {1'b0, offset} + {7'd0, word[13:12]} + 9'd1;
    return result;
  endfunction

  logic [ACTION_BITS-1:0] list [8];
  logic [ACTION_BITS-1:0] last_word;
  logic [3:0] outer_rewrite;
  logic list_decode;
  word_decode_t decoded [8];
  logic [7:0] pending;
  logic [7:0] pending_next;
  logic [7:0] chosen;
  word_decode_t chosen_decode;
  logic [43:0] chosen_fields;

  assign list_decode = packet_s6 & ~slot_phase;

  always_ff @(posedge clk_pipe) begin
    if (packet_s5 & ~slot_phase) begin
      for (int index = 0; index < 4; index++) begin
        list[index] <= response_data[CTX_ACTION0 + ACTION_BITS*index +: ACTION_BITS];
      end
    end
    if (outer_time) begin
      for (int index = 0; index < 3; index++) begin
        list[4 + index] <= response_data[CTX_ACTION0 + ACTION_BITS*index +: ACTION_BITS];
      end
      last_word <= response_data[CTX_ACTION0 + ACTION_BITS*3 +: ACTION_BITS];
      outer_rewrite <= previous.rewrite;
    end
    if (list_decode) begin
      list[7] <= last_word;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (list_decode) begin
      for (int index = 0; index < 7; index++) begin
        decoded[index] <= decode(list[index][17:0]);
      end
      decoded[7] <= decode(last_word[17:0]);
    end
  end

  // the chosen entry is registered beside the pending bits, which keeps the
  // lowest-bit search off the path into the issue register
  assign pending_next = list_decode ? {previous.rewrite, outer_rewrite} : pending & ~chosen;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      pending <= '0;
      chosen <= '0;
    end else begin
      pending <= pending_next;
      chosen <= pending_next & (~pending_next + 8'd1);
    end
  end

  always_comb begin
    chosen_decode = '0;
    chosen_fields = '0;
    for (int index = 0; index < 8; index++) begin
      chosen_decode = chosen_decode | (decoded[index] & {$bits(word_decode_t){chosen[index]}});
      chosen_fields = chosen_fields | (list[index][ACTION_BITS-1:4] & {44{chosen[index]}});
    end
  end

  // issue register, word k at T14+k
  logic [7:0] word_offset;
  logic [2:0] word_size;
  logic [6:0] word_count;
  logic [31:0] word_data;
  logic [31:0] data_rotated;

  assign word_offset = chosen_fields[7:0];
  assign word_size = {1'b0, chosen_fields[9:8]} + 3'd1;
  assign word_count = (chosen_fields[13:8] == 6'd0) ? 7'd64 : {1'b0, chosen_fields[13:8]};
  assign word_data = chosen_fields[43:12];

  // byte j of the rotated data belongs at window bytes j, j+4, j+8 and so on
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [1:0] source;
      source = 2'(index) - word_offset[1:0];
      data_rotated[8*index +: 8] = word_data[8*source +: 8];
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      issue.valid <= 1'b0;
    end else begin
      issue.valid <= |pending;
    end
    issue.is_overwrite <= chosen_decode.is_overwrite;
    issue.is_insert <= chosen_decode.is_insert;
    issue.is_delete <= chosen_decode.is_delete;
    issue.offset <= word_offset;
    issue.end_offset <= chosen_decode.end_offset;
    issue.size <= word_size;
    issue.count <= word_count;
    issue.data <= word_data;
    issue.data_rotated <= data_rotated;
    issue.shift <= chosen_decode.shift;
  end

  always_ff @(posedge clk_pipe) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rst) begin
        issue_slices[slice].valid <= 1'b0;
      end else begin
        issue_slices[slice].valid <= |pending;
      end
      issue_slices[slice].is_overwrite <= chosen_decode.is_overwrite;
      issue_slices[slice].is_insert <= chosen_decode.is_insert;
      issue_slices[slice].is_delete <= chosen_decode.is_delete;
      issue_slices[slice].offset <= word_offset;
      issue_slices[slice].end_offset <= chosen_decode.end_offset;
      issue_slices[slice].shift <= chosen_decode.shift[6:0];
    end
  end

endmodule
