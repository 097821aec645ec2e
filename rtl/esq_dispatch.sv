module esq_dispatch
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic window_ready,
  input  logic first_waiting,
  input  logic [IN_BEAT_BITS-1:0] hold_data,
  input  logic [INFO_BITS-1:0] hold_desc,
  input  logic [31:0] hold_stamp,
  output logic start_window,
  output logic dispatch_busy,
  output logic block_first,
  input  logic config_request,
  output logic config_start,
  input  logic [LANES-1:0][CP_W-1:0] copy_reports,
  output logic [BC_W-1:0] broadcast
);

  logic gate_enable;
  logic pipe_clk;

  assign gate_enable = advance | rst;

  esq_clock_gate u_gate (
    .clk_in     (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .clk_out    (pipe_clk)
  );

  // copy report register
  // Only one lane reports in a cycle, because reports come at a fixed offset
  // from slots that never overlap.
  copy_report_t report;
  copy_report_t report_merged;
  logic [LANES-1:0] report_hit;
  logic [1:0] report_lane;

  always_comb begin
    report_merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      copy_report_t lane_report;
      lane_report = copy_report_t'(copy_reports[lane]);
      report_hit[lane] = lane_report.valid & (lane_report.count != 2'd0);
      report_merged = report_merged | (lane_report & {CP_W{report_hit[lane]}});
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      report.valid <= 1'b0;
    end else begin
      report.valid <= |report_hit;
    end
  end

  always_ff @(posedge pipe_clk) begin
    report_lane <= {report_hit[3] | report_hit[2], report_hit[3] | report_hit[1]};
    report.count <= report_merged.count;
    report.kind0 <= report_merged.kind0;
    report.session0 <= report_merged.session0;
    report.kind1 <= report_merged.kind1;
    report.session1 <= report_merged.session1;
    report.kind2 <= report_merged.kind2;
    report.session2 <= report_merged.session2;
    report.slot <= report_merged.slot;
    report.seq <= report_merged.seq;
    report.length <= report_merged.length;
    report.l3_offset <= report_merged.l3_offset;
    report.l4_offset <= report_merged.l4_offset;
    report.l3_type <= report_merged.l3_type;
    report.l4_type <= report_merged.l4_type;
  end

  // copy-token queue
  logic copies_waiting;
  logic last_token;
  logic [1:0] token_lane;
  logic [INFO_BITS-1:0] token;
  logic start_copy;

  esq_copy_queue u_queue (
    .clk       (pipe_clk),
    .rst       (rst),
    .push_lane (report_lane),
    .report    (report),
    .pop       (start_copy),
    .not_empty (copies_waiting),
    .last_token(last_token),
    .head_lane (token_lane),
    .head_token(token)
  );

  // slot decision
  // A complete window goes first, and no other job starts while a first beat
  // sits in the port registers. An empty slot takes its two cycles like any
  // other, because the lanes move their slot line once per cycle pair. The
  // dispatcher leaves reset in the first cycle of an empty slot, which is where
  // the lanes' slot phase leaves it.
  logic second_beat;
  logic slot_free;
  logic start_other;

  assign slot_free = !second_beat;
  assign dispatch_busy = second_beat;
  assign start_window = slot_free & window_ready;
  assign start_other = slot_free & !window_ready & !first_waiting;
  assign config_start = start_other & config_request;
  assign start_copy = start_other & !config_request & copies_waiting;

  // A first beat may enter in the decision of the last waiting job's slot,
  // because its window is due at the next decision. Otherwise the slot after
  // every copy burst and configuration access would stay empty.
  assign block_first = report.valid | (config_request & !config_start) | (copies_waiting & !(last_token & start_copy));

  // dispatch register
  logic job_valid;
  job_kind_t job_kind;
  logic [1:0] job_lane;
  logic job_beat;
  logic [IN_BEAT_BITS-1:0] job_data;
  logic [INFO_BITS-1:0] job_info;
  logic [1:0] next_lane;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      job_kind <= JOB_NONE;
      job_beat <= 1'b0;
      second_beat <= 1'b1;
      next_lane <= 2'd0;
    end else if (second_beat) begin
      job_beat <= 1'b1;
      second_beat <= 1'b0;
    end else begin
      job_valid <= start_window | config_start | start_copy;
      job_beat <= 1'b0;
      second_beat <= 1'b1;
      if (start_window) begin
        job_kind <= JOB_PACKET;
        next_lane <= next_lane + 2'd1;
      end else if (config_start) begin
        job_kind <= JOB_CONFIG;
      end else if (start_copy) begin
        job_kind <= JOB_COPY;
      end else begin
        job_kind <= JOB_NONE;
      end
    end
  end

  // Data and info are defined for packet beats and copy tokens only. The data
  // follows the beat register in every cycle to save a multiplexer.
  always_ff @(posedge pipe_clk) begin
    job_data <= hold_data;
    if (second_beat) begin
      job_info <= INFO_BITS'(hold_stamp);
    end else if (start_copy) begin
      job_info <= token;
    end else begin
      job_info <= hold_desc;
    end
    if (!second_beat) begin
      job_lane <= start_copy ? token_lane : next_lane;
    end
  end

  broadcast_t bundle;

  always_comb begin
    bundle.valid = job_valid;
    bundle.kind = job_kind;
    bundle.lane = job_lane;
    bundle.beat = job_beat;
    bundle.data = job_data;
    bundle.info = job_info;
  end

  assign broadcast = bundle;

endmodule
