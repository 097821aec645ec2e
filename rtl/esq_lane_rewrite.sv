module esq_lane_rewrite
  import esq_pkg::*;
  import esq_lane_pkg::*;
(
  input  logic clk,
  input  logic clk_pipe,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  rewrite_word_t issue,
  input  issue_slice_t [SLICES-1:0] issue_slices,
  input  logic window_load,
  input  logic [SLICES-1:0] window_load_slices,
  input  logic [8*WINDOW_BYTES-1:0] window_source,
  input  job_t job_s6,
  input  logic [3:0] ihl_s6,
  input  logic [8:0] l3_length_s6,
  input  logic ip_tracked_s6,
  input  logic l4_tracked_s6,
  input  logic hold,
  output logic word_first,
  output logic overwrite_applied,
  output logic [47:0] old_bytes,
  output window_state_t state,
  output logic [8*WORKING_BYTES-1:0] hold_window,
  output logic [7:0] hold_length,
  output logic hold_error,
  output logic [7:0] hold_changed_end,
  output logic [3:0] hold_present,
  output logic [7:0] hold_position [4],
  output logic event_rewrite_error
);

  localparam int BYTES = WORKING_BYTES;

  logic unused_job;

  assign unused_job = ^{job_s6.entry, job_s6.slot, job_s6.seq, job_s6.copy_kind, job_s6.session};

  // does the word apply
  // Inserts and deletes stay in front of a network header.
  typedef struct packed {
    logic [7:0] length;
    logic [7:0] l3_offset;
    logic [1:0] l3_type;
  } fit_state_t;

  function automatic logic word_applies(input fit_state_t fit, input logic valid, input logic is_overwrite,
                                        input logic is_insert, input logic is_delete, input logic [7:0] offset,
                                        input logic [8:0] end_offset);
    logic front;
    logic overwrite_fits;
    logic insert_fits;
    logic delete_fits;
    front = ((fit.l3_type != L3_IPV4) & (fit.l3_type != L3_IPV6)) | (offset <= fit.l3_offset);
    overwrite_fits = end_offset <= {1'b0, fit.length};
    insert_fits = (offset <= fit.length) & front;
    delete_fits = (offset < fit.length) & front;
    return valid & ((is_overwrite & overwrite_fits) | (is_insert & insert_fits) | (is_delete & delete_fits));
  endfunction

  // A delete that runs past the end is cut short, its end offset is o+count.
  logic [7:0] length;
  logic applies;
  logic cut_short;

  assign length = state.length;
  assign applies = word_applies({state.length, state.l3_offset, state.l3_type}, issue.valid, issue.is_overwrite,
                                issue.is_insert, issue.is_delete, issue.offset, issue.end_offset);
  assign overwrite_applied = applies & issue.is_overwrite;
  assign cut_short = issue.end_offset > {1'b0, length};

  // a byte position after an insert or delete, with its present bit
  // A delete cut short removes every position from its offset on. A header
  // that started beyond the length is never reached by a word, so it may go too.
  function automatic logic [8:0] moved(input logic present, input logic [7:0] position);
    logic [8:0] result;
    result = {present, position};
    if (issue.is_insert) begin
      if (position >= issue.offset) begin
        result[7:0] = position + {5'd0, issue.size};
      end
    end else if (~cut_short & ({1'b0, position} >= issue.end_offset)) begin
      result[7:0] = position - {1'b0, issue.count};
    end else if (position >= issue.offset) begin
      result[8] = 1'b0;
    end
    return result;
  endfunction

  // changed end after the word
  // A delete cut short has an end offset beyond the length, and so beyond the
  // changed end, which then falls to the offset as max(o, x - c') gives.
  logic [7:0] changed_end;
  logic [7:0] changed_end_applied;

  assign changed_end = state.changed_end;

  always_comb begin
    changed_end_applied = changed_end;
    if (applies & issue.is_overwrite) begin
      if ({1'b0, changed_end} < issue.end_offset) begin
        changed_end_applied = issue.end_offset[7:0];
      end
    end else if (applies & issue.is_insert) begin
      changed_end_applied = (changed_end >= issue.offset) ? changed_end + {5'd0, issue.size} : issue.end_offset[7:0];
    end else if (applies & issue.is_delete) begin
      changed_end_applied = ({1'b0, changed_end} <= issue.end_offset) ? issue.offset : changed_end - {1'b0, issue.count};
    end
  end

  // lengths and offsets after the word
  // An overwrite of byte l3 sets the header length that the IPv4 checksum covers.
  window_state_t state_applied;
  logic [7:0] ihl_distance;

  assign ihl_distance = state.l3_offset - issue.offset;

  always_comb begin
    state_applied = state;
    state_applied.error = state.error | (issue.valid & ~applies);
    state_applied.changed_end = changed_end_applied;
    if (overwrite_applied & (ihl_distance < {5'd0, issue.size})) begin
      state_applied.ihl = issue.data[8*ihl_distance[1:0] +: 4];
    end
    if (applies & issue.is_insert) begin
      state_applied.length = length + {5'd0, issue.size};
    end else if (applies & issue.is_delete) begin
      state_applied.length = cut_short ? issue.offset : length - {1'b0, issue.count};
    end
    if (applies & ~issue.is_overwrite) begin
      {state_applied.l3_live, state_applied.l3_offset} = moved(state.l3_live, state.l3_offset);
      {state_applied.l4_live, state_applied.l4_offset} = moved(state.l4_live, state.l4_offset);
      // a segment end inside deleted bytes keeps its position and bound
      state_applied.segment_end = 8'(moved(1'b1, state.segment_end));
      {state_applied.ip_field.high_present, state_applied.ip_field.high_position} = moved(state.ip_field.high_present, state.ip_field.high_position);
      {state_applied.ip_field.low_present, state_applied.ip_field.low_position} = moved(state.ip_field.low_present, state.ip_field.low_position);
      {state_applied.l4_field.high_present, state_applied.l4_field.high_position} = moved(state.l4_field.high_present, state.l4_field.high_position);
      {state_applied.l4_field.low_present, state_applied.l4_field.low_position} = moved(state.l4_field.low_present, state.l4_field.low_position);
    end
  end

  // state of a new packet, loaded at T13
  // The transport segment ends where the network header's length field says.
  // Its end follows inserts and deletes like a header offset, and one that
  // lies at or beyond byte 128 does not bound the segment. Bit 8 of the
  // length stands for any nonzero high byte.
  window_state_t state_start;
  logic [7:0] l4_field;
  logic [9:0] segment_span;
  logic [9:0] segment_end;

  assign l4_field = (job_s6.l4_type == L4_TCP) ? 8'd16 : 8'd6;
  assign segment_span = (job_s6.l3_type == L3_IPV6) ? {1'b0, l3_length_s6} + 10'd40 : {1'b0, l3_length_s6};
  assign segment_end = {2'd0, job_s6.l3_offset} + segment_span;

  always_comb begin
    state_start.length = (job_s6.length > 16'd128) ? 8'd128 : job_s6.length[7:0];
    state_start.l3_offset = job_s6.l3_offset;
    state_start.l4_offset = job_s6.l4_offset;
    state_start.l3_live = 1'b1;
    state_start.l4_live = 1'b1;
    state_start.l3_type = job_s6.l3_type;
    state_start.l4_type = job_s6.l4_type;
    state_start.ihl = ihl_s6;
    state_start.segment_bound = ((job_s6.l3_type == L3_IPV4) | (job_s6.l3_type == L3_IPV6)) & (segment_end < 10'd128);
    state_start.segment_end = segment_end[7:0];
    state_start.ip_field.high_present = ip_tracked_s6;
    state_start.ip_field.low_present = ip_tracked_s6;
    state_start.ip_field.high_position = job_s6.l3_offset + 8'd10;
    state_start.ip_field.low_position = job_s6.l3_offset + 8'd11;
    state_start.l4_field.high_present = l4_tracked_s6;
    state_start.l4_field.low_present = l4_tracked_s6;
    state_start.l4_field.high_position = job_s6.l4_offset + l4_field;
    state_start.l4_field.low_position = job_s6.l4_offset + l4_field + 8'd1;
    state_start.changed_end = 8'd0;
    state_start.error = 1'b0;
  end

  always_ff @(posedge clk_pipe) begin
    state <= window_load ? state_start : state_applied;
  end

  // copies of the fit state, one per slice
  fit_state_t fit_start;
  fit_state_t fit_applied;
  fit_state_t slice_fit [SLICES];
  logic [SLICES-1:0] slice_applies;

  assign fit_start = {state_start.length, state_start.l3_offset, state_start.l3_type};
  assign fit_applied = {state_applied.length, state_applied.l3_offset, state_applied.l3_type};

  always_ff @(posedge clk_pipe) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_fit[slice] <= window_load_slices[slice] ? fit_start : fit_applied;
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_applies[slice] = word_applies(slice_fit[slice], issue_slices[slice].valid, issue_slices[slice].is_overwrite,
                                          issue_slices[slice].is_insert, issue_slices[slice].is_delete,
                                          issue_slices[slice].offset, issue_slices[slice].end_offset);
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      word_first <= 1'b0;
      event_rewrite_error <= 1'b0;
    end else begin
      word_first <= window_load;
      event_rewrite_error <= issue.valid & ~applies;
    end
  end

  // window register
  // One shifter serves all three words: an insert reads byte j-size, a delete
  // byte j+count and an overwrite takes its old bytes from o-1 on, all from
  // the window moved up by four bytes so that every shift is to the right.
  // Each level of the shifter takes its select from the copy of its slice.
  localparam int EXTENDED_BYTES = BYTES + 4;

  logic [8*BYTES-1:0] window;
  logic [7:0] level [8][EXTENDED_BYTES];
  logic [8*BYTES-1:0] shifted;
  logic [8*BYTES-1:0] applied;

  always_comb begin
    for (int index = 0; index < EXTENDED_BYTES; index++) begin
      level[0][index] = (index < 4) ? 8'd0 : window[8*(index-4) +: 8];
    end
    for (int step = 0; step < 7; step++) begin
      for (int index = 0; index < EXTENDED_BYTES; index++) begin
        logic select;
        select = issue_slices[(index / SLICE_BYTES < SLICES) ? index / SLICE_BYTES : SLICES - 1].shift[step];
        if (select) begin
          level[step+1][index] = (index + (1 << step) < EXTENDED_BYTES) ? level[step][index + (1 << step)] : 8'd0;
        end else begin
          level[step+1][index] = level[step][index];
        end
      end
    end
    for (int index = 0; index < BYTES; index++) begin
      shifted[8*index +: 8] = level[7][index];
    end
  end

  assign old_bytes = issue.shift[7] ? shifted[8*128 +: 48] : shifted[47:0];

  // The word's fit comes last, so that its fan-out runs beside the shifter.
  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      int slice;
      logic below_offset;
      logic below_end;
      slice = index / SLICE_BYTES;
      below_offset = 8'(index) < issue_slices[slice].offset;
      below_end = 9'(index) < issue_slices[slice].end_offset;
      if (~slice_applies[slice] | below_offset | (issue_slices[slice].is_overwrite & ~below_end)) begin
        applied[8*index +: 8] = window[8*index +: 8];
      end else if (~issue_slices[slice].is_delete & below_end) begin
        applied[8*index +: 8] = issue.data_rotated[8*(index % 4) +: 8];
      end else begin
        applied[8*index +: 8] = shifted[8*index +: 8];
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    for (int index = 0; index < BYTES; index++) begin
      if (window_load_slices[index / SLICE_BYTES]) begin
        window[8*index +: 8] <= (index < WINDOW_BYTES) ? window_source[8*index +: 8] : 8'd0;
      end else begin
        window[8*index +: 8] <= applied[8*index +: 8];
      end
    end
  end

  // result of the last word, held from T22 for the lane output
  logic hold_enable;
  logic hold_clk;

  assign hold_enable = (advance & hold) | rst;

  esq_clock_gate u_hold_gate (
    .clk_in     (clk),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .clk_out    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_window <= applied;
    hold_length <= state_applied.length;
    hold_error <= state_applied.error;
    hold_changed_end <= state_applied.changed_end;
    hold_present <= {state_applied.l4_field.low_present, state_applied.l4_field.high_present,
                     state_applied.ip_field.low_present, state_applied.ip_field.high_present};
    hold_position[0] <= state_applied.ip_field.high_position;
    hold_position[1] <= state_applied.ip_field.low_position;
    hold_position[2] <= state_applied.l4_field.high_position;
    hold_position[3] <= state_applied.l4_field.low_position;
  end

endmodule
