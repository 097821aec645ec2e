module esq_egress
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [LO_W-1:0] lane_in,

  output logic out_valid,
  output logic out_sop,
  output logic [OUT_BEAT_BITS-1:0] out_data,
  output logic [63:0] out_desc,
  input  logic out_ready,

  output logic adv_req,

  input  logic [CFG_W-1:0] cfg_in,
  output logic [31:0] cfg_rdata,
  input  logic [TA_W-1:0] template_access,

  output logic [EGRESS_EVENTS-1:0] ev_out
);

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // the reset and advance trees end with a register here, beside the clock
  // gates, so that every gate enable comes from a flop of this partition
  logic rst_local;
  logic advance_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    advance_local <= advance;
  end

  // pipeline clocks
  logic gate_enable;
  logic memory_enable;
  logic pipeline_clk;
  logic memory_clk;
  logic direct_access;
  logic direct_replay;
  logic direct_write;
  logic [6:0] direct_index;
  logic cancel;

  assign gate_enable = advance_local | rst_local;
  assign memory_enable = gate_enable | direct_access | direct_replay;

  esq_clock_gate u_gate_pipeline (
    .clk_in     (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .clk_out    (pipeline_clk)
  );

  esq_clock_gate u_gate_memory (
    .clk_in     (clk),
    .enable     (memory_enable),
    .test_enable(scan_en),
    .clk_out    (memory_clk)
  );

  // input register of the merged lane stream
  logic merge_valid;
  logic merge_sop;
  logic [OUT_BEAT_BITS-1:0] merge_data;
  lane_desc_t merge_desc;

  esq_egress_merge u_merge (
    .clk        (pipeline_clk),
    .rst        (rst_local),
    .lane_in    (lane_in),
    .merge_valid(merge_valid),
    .merge_sop  (merge_sop),
    .merge_data (merge_data),
    .merge_desc (merge_desc)
  );

  // descriptor fields for every stage
  logic template_read;
  logic [6:0] template_index;
  logic [6:0] template_length;
  logic window_valid;
  logic [SHIFT_COPIES-1:0][6:0] window_encap_copies;
  logic [SHIFT_COPIES-1:0][7:0] window_l3_copies;
  logic [SHIFT_COPIES-1:0][7:0] window_l4_copies;
  logic packet_valid;
  logic packet_overflow;
  logic [OD_COPIES+1:0] packet_out_desc;
  logic [6:0] packet_encap_length;
  logic [7:0] packet_keep_end;
  logic [7:0] packet_l3_offset;
  logic [15:0] packet_ipv4_total;
  logic [15:0] packet_ipv4_udp_length;
  logic [15:0] packet_ipv6_payload;

  esq_egress_descriptor u_descriptor (
    .clk                   (pipeline_clk),
    .rst                   (rst_local),
    .merge_valid           (merge_valid),
    .merge_sop             (merge_sop),
    .merge_desc            (merge_desc),
    .template_read         (template_read),
    .template_index        (template_index),
    .template_length       (template_length),
    .window_valid          (window_valid),
    .window_encap_copies   (window_encap_copies),
    .window_l3_copies      (window_l3_copies),
    .window_l4_copies      (window_l4_copies),
    .packet_valid          (packet_valid),
    .packet_overflow       (packet_overflow),
    .packet_out_desc       (packet_out_desc),
    .packet_encap_length   (packet_encap_length),
    .packet_keep_end       (packet_keep_end),
    .packet_l3_offset      (packet_l3_offset),
    .packet_ipv4_total     (packet_ipv4_total),
    .packet_ipv4_udp_length(packet_ipv4_udp_length),
    .packet_ipv6_payload   (packet_ipv6_payload)
  );

  // configuration registers and templates
  logic [511:0] assembly;
  logic [511:0] template_row;
  logic config_read;

  esq_egress_config u_config (
    .clk          (clk),
    .rst          (rst_local),
    .advance      (advance_local),
    .cfg_in       (cfg_in),
    .cfg_rdata    (cfg_rdata),
    .lookup_index (template_index),
    .lookup_length(template_length),
    .assembly     (assembly),
    .row_valid    (config_read),
    .row          (template_row),
    .direct_access(direct_access),
    .direct_replay(direct_replay),
    .direct_write (direct_write),
    .direct_index (direct_index),
    .cancel       (cancel)
  );

  esq_egress_templates u_templates (
    .clk            (pipeline_clk),
    .memory_clk     (memory_clk),
    .rst            (rst_local),
    .read_valid     (template_read),
    .read_index     (template_index),
    .template_access(template_access),
    .assembly       (assembly),
    .row            (template_row),
    .config_read    (config_read),
    .direct_access  (direct_access),
    .direct_replay  (direct_replay),
    .direct_write   (direct_write),
    .direct_index   (direct_index),
    .cancel         (cancel)
  );

  // window shift and header extraction
  logic [OUT_BEAT_BITS-1:0] packet_low;
  logic [OUT_BEAT_BITS-1:0] packet_high;
  logic [511:0] packet_template;
  logic [159:0] window_ip_header;
  logic [111:0] window_tcp_header;

  esq_egress_window u_window (
    .clk                (pipeline_clk),
    .merge_data         (merge_data),
    .window_valid       (window_valid),
    .window_encap_copies(window_encap_copies),
    .window_l3_copies   (window_l3_copies),
    .window_l4_copies   (window_l4_copies),
    .template_row       (template_row),
    .packet_low         (packet_low),
    .packet_high        (packet_high),
    .packet_template    (packet_template),
    .window_ip_header   (window_ip_header),
    .window_tcp_header  (window_tcp_header)
  );

  // encapsulation fields
  logic [71:0] fill_enable;
  logic [575:0] fill_bytes;
  logic late_overflow;

  esq_egress_encap u_encap (
    .clk                   (pipeline_clk),
    .packet_template       (packet_template),
    .packet_encap_length   (packet_encap_length),
    .packet_ipv4_total     (packet_ipv4_total),
    .packet_ipv4_udp_length(packet_ipv4_udp_length),
    .packet_ipv6_payload   (packet_ipv6_payload),
    .fill_enable           (fill_enable),
    .fill_bytes            (fill_bytes),
    .late_overflow         (late_overflow)
  );

  // tcp reset builder
  logic beat_first;
  logic [SHIFT_COPIES-1:0] fill_first;
  logic [OUT_BEAT_BITS-1:0] reset_beat;

  esq_egress_reset u_reset (
    .clk              (pipeline_clk),
    .window_ip_header (window_ip_header),
    .window_tcp_header(window_tcp_header),
    .packet_l3_offset (packet_l3_offset),
    .beat_first       (beat_first),
    .fill_first       (fill_first),
    .reset_beat       (reset_beat)
  );

  // output beats
  logic approaching;
  logic final_valid;
  logic final_sop;
  logic [OUT_BEAT_BITS-1:0] final_data;
  logic [OD_COPIES+1:0] final_desc;
  logic [1:0] final_kind;
  logic final_overflow;

  esq_egress_beats u_beats (
    .clk                (pipeline_clk),
    .rst                (rst_local),
    .packet_valid       (packet_valid),
    .packet_overflow    (packet_overflow),
    .packet_out_desc    (packet_out_desc),
    .packet_encap_length(packet_encap_length),
    .packet_keep_end    (packet_keep_end),
    .packet_low         (packet_low),
    .packet_high        (packet_high),
    .packet_template    (packet_template),
    .beat_first         (beat_first),
    .fill_enable        (fill_enable),
    .fill_bytes         (fill_bytes),
    .late_overflow      (late_overflow),
    .fill_first         (fill_first),
    .reset_beat         (reset_beat),
    .approaching        (approaching),
    .final_valid        (final_valid),
    .final_sop          (final_sop),
    .final_data         (final_data),
    .final_desc         (final_desc),
    .final_kind         (final_kind),
    .final_overflow     (final_overflow)
  );

  // skid buffer, output registers and freeze decision
  esq_egress_output u_output (
    .clk           (clk),
    .rst           (rst_local),
    .advance       (advance_local),
    .approaching   (approaching),
    .final_valid   (final_valid),
    .final_sop     (final_sop),
    .final_data    (final_data),
    .final_desc    (final_desc),
    .final_kind    (final_kind),
    .final_overflow(final_overflow),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_data      (out_data),
    .out_desc      (out_desc),
    .out_ready     (out_ready),
    .adv_req       (adv_req),
    .ev_out        (ev_out)
  );

endmodule
