module esq
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic in_sop,
  input  logic [511:0] in_data,
  input  logic [127:0] in_desc,
  output logic out_valid,
  input  logic out_ready,
  output logic out_sop,
  output logic [767:0] out_data,
  output logic [63:0] out_desc,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [19:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset tree
  logic [LANES-1:0] lane_rst;
  logic egress_rst;
  logic top_rst;
  logic core_alive;
  logic apb_rst;

  esq_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .lane_rst  (lane_rst),
    .egress_rst(egress_rst),
    .top_rst   (top_rst),
    .core_alive(core_alive),
    .apb_rst   (apb_rst)
  );

  // advance tree
  logic adv_req;
  logic hold;
  logic [LANES-1:0] lane_advance;
  logic egress_advance;
  logic top_advance;

  esq_advance u_advance (
    .clk           (clk),
    .adv_req       (adv_req),
    .hold          (hold),
    .lane_advance  (lane_advance),
    .egress_advance(egress_advance),
    .top_advance   (top_advance)
  );

  // ingress station
  logic block_first;
  logic start_window;
  logic dispatch_busy;
  logic window_ready;
  logic first_waiting;
  logic [IN_BEAT_BITS-1:0] hold_data;
  logic [INFO_BITS-1:0] hold_desc;
  logic [31:0] hold_stamp;
  logic framing_error;

  esq_ingress u_ingress (
    .clk          (clk),
    .rst          (top_rst),
    .advance      (top_advance),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_sop       (in_sop),
    .in_data      (in_data),
    .in_desc      (in_desc),
    .block_first  (block_first),
    .start_window (start_window),
    .dispatch_busy(dispatch_busy),
    .window_ready (window_ready),
    .first_waiting(first_waiting),
    .hold_data    (hold_data),
    .hold_desc    (hold_desc),
    .hold_stamp   (hold_stamp),
    .framing_error(framing_error)
  );

  // dispatcher
  logic config_request;
  logic config_start;
  logic [LANES-1:0][CP_W-1:0] copy_reports;
  logic [BC_W-1:0] broadcast;

  esq_dispatch u_dispatch (
    .clk           (clk),
    .rst           (top_rst),
    .advance       (top_advance),
    .scan_en       (scan_en),
    .window_ready  (window_ready),
    .first_waiting (first_waiting),
    .hold_data     (hold_data),
    .hold_desc     (hold_desc),
    .hold_stamp    (hold_stamp),
    .start_window  (start_window),
    .dispatch_busy (dispatch_busy),
    .block_first   (block_first),
    .config_request(config_request),
    .config_start  (config_start),
    .copy_reports  (copy_reports),
    .broadcast     (broadcast)
  );

  // crossbar
  logic [LANES-1:0][CXQ_W-1:0] lane_context_request;
  logic [LANES-1:0][CXB_W-1:0] bank_context_request;
  logic [LANES-1:0][CXR_W-1:0] bank_context_response;
  logic [LANES-1:0][CXR_W-1:0] lane_context_response;
  logic [LANES-1:0][PQ_W-1:0] lane_policer_request;
  logic [LANES-1:0][PQB_W-1:0] bank_policer_request;
  logic [LANES-1:0][PV_W-1:0] bank_verdict;
  logic [LANES-1:0][PV_W-1:0] lane_verdict;
  logic config_context;
  logic config_bucket;
  logic config_write;
  logic [1:0] config_bank;
  logic [8:0] config_index;

  esq_crossbar u_crossbar (
    .clk                  (clk),
    .rst                  (top_rst),
    .advance              (top_advance),
    .scan_en              (scan_en),
    .lane_context_request (lane_context_request),
    .bank_context_request (bank_context_request),
    .bank_context_response(bank_context_response),
    .lane_context_response(lane_context_response),
    .lane_policer_request (lane_policer_request),
    .bank_policer_request (bank_policer_request),
    .bank_verdict         (bank_verdict),
    .lane_verdict         (lane_verdict),
    .config_context       (config_context),
    .config_bucket        (config_bucket),
    .config_write         (config_write),
    .config_bank          (config_bank),
    .config_index         (config_index)
  );

  // apb crossing
  logic access_start;
  logic access_write;
  logic [19:0] access_address;
  logic [31:0] access_data;
  logic access_done;
  logic [31:0] access_read_data;
  logic access_error;

  esq_apb u_apb (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst             (top_rst),
    .core_alive      (core_alive),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_read_data(access_read_data),
    .access_error    (access_error)
  );

  // configuration controller
  logic [CFG_W-1:0] config_bus;
  logic [LANES:0][31:0] config_read_data;
  logic [TA_W-1:0] template_access;
  logic [LANES-1:0][LANE_EVENTS-1:0] lane_events;
  logic [EGRESS_EVENTS-1:0] egress_events;

  esq_config u_config (
    .clk             (clk),
    .rst             (top_rst),
    .advance         (top_advance),
    .scan_en         (scan_en),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_read_data(access_read_data),
    .access_error    (access_error),
    .config_bus      (config_bus),
    .config_read_data(config_read_data),
    .config_request  (config_request),
    .config_start    (config_start),
    .hold            (hold),
    .config_context  (config_context),
    .config_bucket   (config_bucket),
    .config_write    (config_write),
    .config_bank     (config_bank),
    .config_index    (config_index),
    .template_access (template_access),
    .lane_events     (lane_events),
    .egress_events   (egress_events),
    .framing_error   (framing_error)
  );

  // lanes: every lane takes the broadcast on its spine-facing edge and drives
  // its output there
  logic [LO_W-1:0] lane0_lo_out;
  logic [LO_W-1:0] lane1_lo_out;
  logic [LO_W-1:0] lane2_lo_out;
  logic [LO_W-1:0] lane3_lo_out;
  logic [LANES:0][SCAN_CHAINS-1:0] scan_chain;
  logic [2:0] egress_desc_unused;

  // scan: lanes 2, 0, 1 and 3, then the egress partition, so that each hop
  // runs to a neighbouring partition
  assign scan_chain[0] = scan_in;

  esq_lane u_lane0 (
    .clk      (clk),
    .rst      (lane_rst[0]),
    .advance  (lane_advance[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[1]),
    .scan_out (scan_chain[2]),
    .lane_id  (2'd0),
    .bc_in    (broadcast),
    .lo_out   (lane0_lo_out),
    .cxq_out  (lane_context_request[0]),
    .cxb_in   (bank_context_request[0]),
    .cxb_out  (bank_context_response[0]),
    .cxr_in   (lane_context_response[0]),
    .pq_out   (lane_policer_request[0]),
    .pqb_in   (bank_policer_request[0]),
    .pvb_out  (bank_verdict[0]),
    .pv_in    (lane_verdict[0]),
    .cfg_in   (config_bus),
    .cfg_rdata(config_read_data[0]),
    .cp_out   (copy_reports[0]),
    .ev_out   (lane_events[0])
  );

  esq_lane u_lane1 (
    .clk      (clk),
    .rst      (lane_rst[1]),
    .advance  (lane_advance[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[2]),
    .scan_out (scan_chain[3]),
    .lane_id  (2'd1),
    .bc_in    (broadcast),
    .lo_out   (lane1_lo_out),
    .cxq_out  (lane_context_request[1]),
    .cxb_in   (bank_context_request[1]),
    .cxb_out  (bank_context_response[1]),
    .cxr_in   (lane_context_response[1]),
    .pq_out   (lane_policer_request[1]),
    .pqb_in   (bank_policer_request[1]),
    .pvb_out  (bank_verdict[1]),
    .pv_in    (lane_verdict[1]),
    .cfg_in   (config_bus),
    .cfg_rdata(config_read_data[1]),
    .cp_out   (copy_reports[1]),
    .ev_out   (lane_events[1])
  );

  esq_lane u_lane2 (
    .clk      (clk),
    .rst      (lane_rst[2]),
    .advance  (lane_advance[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[0]),
    .scan_out (scan_chain[1]),
    .lane_id  (2'd2),
    .bc_in    (broadcast),
    .lo_out   (lane2_lo_out),
    .cxq_out  (lane_context_request[2]),
    .cxb_in   (bank_context_request[2]),
    .cxb_out  (bank_context_response[2]),
    .cxr_in   (lane_context_response[2]),
    .pq_out   (lane_policer_request[2]),
    .pqb_in   (bank_policer_request[2]),
    .pvb_out  (bank_verdict[2]),
    .pv_in    (lane_verdict[2]),
    .cfg_in   (config_bus),
    .cfg_rdata(config_read_data[2]),
    .cp_out   (copy_reports[2]),
    .ev_out   (lane_events[2])
  );

  esq_lane u_lane3 (
    .clk      (clk),
    .rst      (lane_rst[3]),
    .advance  (lane_advance[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[3]),
    .scan_out (scan_chain[4]),
    .lane_id  (2'd3),
    .bc_in    (broadcast),
    .lo_out   (lane3_lo_out),
    .cxq_out  (lane_context_request[3]),
    .cxb_in   (bank_context_request[3]),
    .cxb_out  (bank_context_response[3]),
    .cxr_in   (lane_context_response[3]),
    .pq_out   (lane_policer_request[3]),
    .pqb_in   (bank_policer_request[3]),
    .pvb_out  (bank_verdict[3]),
    .pv_in    (lane_verdict[3]),
    .cfg_in   (config_bus),
    .cfg_rdata(config_read_data[3]),
    .cp_out   (copy_reports[3]),
    .ev_out   (lane_events[3])
  );

  // reserved descriptor bits
  assign out_desc[63:61] = 3'b000;

  // lane streams
  // every lane's output register holds zeros outside its own beats, and no two
  // lanes drive a beat in the same cycle, so ors merge them. The pair streams
  // are kept, so that each facing pair merges where its pins meet across the
  // spine and synthesis cannot fold the merge into one four-input gate.
  (* keep *) logic [LO_W-1:0] west_stream;
  (* keep *) logic [LO_W-1:0] east_stream;
  logic [LO_W-1:0] lane_stream;

  assign west_stream = lane0_lo_out | lane2_lo_out;
  assign east_stream = lane1_lo_out | lane3_lo_out;
  assign lane_stream = west_stream | east_stream;

  // egress partition
  esq_egress u_egress (
    .clk            (clk),
    .rst            (egress_rst),
    .advance        (egress_advance),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_out),
    .lane_in        (lane_stream),
    .out_valid      (out_valid),
    .out_sop        (out_sop),
    .out_data       (out_data),
    .out_desc       ({egress_desc_unused, out_desc[60:0]}),
    .out_ready      (out_ready),
    .adv_req        (adv_req),
    .cfg_in         (config_bus),
    .cfg_rdata      (config_read_data[LANES]),
    .template_access(template_access),
    .ev_out         (egress_events)
  );

  // the merge holds only while at most one lane drives a beat; the check
  // waits for the first reset, because a gate-level run starts its registers
  // at random values
`ifndef SYNTHESIS
  logic reset_seen;
  logic [LANES-1:0] lane_valid;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if ((&lane_rst) === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign lane_valid = {lane3_lo_out[LO_W-1], lane2_lo_out[LO_W-1], lane1_lo_out[LO_W-1], lane0_lo_out[LO_W-1]};

  one_lane_at_a_time: assert property (@(posedge clk) disable iff ((|lane_rst) !== 1'b0 || !reset_seen) $onehot0(lane_valid));
`endif

endmodule
