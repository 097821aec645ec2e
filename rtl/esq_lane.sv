module esq_lane
  import esq_pkg::*;
  import esq_lane_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0] lane_id,
  input  logic [BC_W-1:0] bc_in,
  output logic [LO_W-1:0] lo_out,
  output logic [CXQ_W-1:0] cxq_out,
  input  logic [CXB_W-1:0] cxb_in,
  output logic [CXR_W-1:0] cxb_out,
  input  logic [CXR_W-1:0] cxr_in,
  output logic [PQ_W-1:0] pq_out,
  input  logic [PQB_W-1:0] pqb_in,
  output logic [PV_W-1:0] pvb_out,
  input  logic [PV_W-1:0] pv_in,
  input  logic [CFG_W-1:0] cfg_in,
  output logic [31:0] cfg_rdata,
  output logic [CP_W-1:0] cp_out,
  output logic [LANE_EVENTS-1:0] ev_out
);

  // the reset and advance trees end with a register here, beside the clock
  // gates, so that every gate enable comes from a flop of this partition
  logic rst_local;
  logic advance_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    advance_local <= advance;
  end

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // pipeline clock
  logic pipe_enable;
  logic clk_pipe;

  assign pipe_enable = advance_local | rst_local;

  esq_clock_gate u_pipe_gate (
    .clk_in     (clk),
    .enable     (pipe_enable),
    .test_enable(scan_en),
    .clk_out    (clk_pipe)
  );

  // slot clock: once per slot, at the end of its second cycle
  logic slot_phase;
  logic slot_enable;
  logic clk_slot;

  assign slot_enable = (advance_local & slot_phase) | rst_local;

  esq_clock_gate u_slot_gate (
    .clk_in     (clk),
    .enable     (slot_enable),
    .test_enable(scan_en),
    .clk_out    (clk_slot)
  );

  // input register, slot line and window buffer
  logic packet_s5;
  logic packet_s6;
  logic packet_s10;
  logic packet_s11;
  logic copy_s11;
  job_t job_s5;
  job_t job_s6;
  job_t job_s12;
  logic ip_tracked_s6;
  logic l4_tracked_s6;
  logic [31:0] time_stamp;
  logic tcp_reset_s5;
  logic [3:0] ihl_s6;
  logic [8:0] l3_length_s6;
  logic [15:0] ip_checksum_init;
  logic [15:0] l4_checksum_init;
  logic window_load;
  logic [SLICES-1:0] window_load_slices;
  logic [8*WINDOW_BYTES-1:0] window_source;
  logic ring_packet;
  logic ring_copy;
  logic [5:0] ring_address;
  logic [255:0] ring_write_a;
  logic [255:0] ring_write_b;

  esq_lane_input u_input (
    .clk               (clk),
    .clk_pipe          (clk_pipe),
    .clk_slot          (clk_slot),
    .rst               (rst_local),
    .advance           (advance_local),
    .scan_en           (scan_en),
    .lane_id           (lane_id),
    .bc_in             (bc_in),
    .slot_phase        (slot_phase),
    .cxq_out           (cxq_out),
    .packet_s5         (packet_s5),
    .packet_s6         (packet_s6),
    .packet_s10        (packet_s10),
    .packet_s11        (packet_s11),
    .copy_s11          (copy_s11),
    .job_s5            (job_s5),
    .job_s6            (job_s6),
    .job_s12           (job_s12),
    .ip_tracked_s6     (ip_tracked_s6),
    .l4_tracked_s6     (l4_tracked_s6),
    .time_stamp        (time_stamp),
    .tcp_reset_s5      (tcp_reset_s5),
    .ihl_s6            (ihl_s6),
    .l3_length_s6      (l3_length_s6),
    .ip_checksum_init  (ip_checksum_init),
    .l4_checksum_init  (l4_checksum_init),
    .window_load       (window_load),
    .window_load_slices(window_load_slices),
    .window_source     (window_source),
    .ring_packet       (ring_packet),
    .ring_copy         (ring_copy),
    .ring_address      (ring_address),
    .ring_write_a      (ring_write_a),
    .ring_write_b      (ring_write_b)
  );

  // microsequencer
  rewrite_word_t issue;
  issue_slice_t [SLICES-1:0] issue_slices;
  summary_t summary_s12;
  logic event_rate_extra;
  logic event_mirror_extra;
  logic event_reset_bad;
  logic event_bad_opcode;

  esq_lane_sequencer u_sequencer (
    .clk_pipe          (clk_pipe),
    .clk_slot          (clk_slot),
    .rst               (rst_local),
    .slot_phase        (slot_phase),
    .cxr_in            (cxr_in),
    .packet_s5         (packet_s5),
    .packet_s6         (packet_s6),
    .job_s5            (job_s5),
    .job_s6            (job_s6),
    .time_stamp        (time_stamp),
    .tcp_reset_s5      (tcp_reset_s5),
    .pq_out            (pq_out),
    .cp_out            (cp_out),
    .issue             (issue),
    .issue_slices      (issue_slices),
    .summary_s12       (summary_s12),
    .event_rate_extra  (event_rate_extra),
    .event_mirror_extra(event_mirror_extra),
    .event_reset_bad   (event_reset_bad),
    .event_bad_opcode  (event_bad_opcode)
  );

  // rewrite datapath
  logic hold;
  logic word_first;
  logic overwrite_applied;
  logic [47:0] old_bytes;
  window_state_t state;
  logic [8*WORKING_BYTES-1:0] hold_window;
  logic [7:0] hold_length;
  logic hold_error;
  logic [7:0] hold_changed_end;
  logic [3:0] hold_present;
  logic [7:0] hold_position [4];
  logic event_rewrite_error;

  assign hold = packet_s10 & slot_phase;

  esq_lane_rewrite u_rewrite (
    .clk                (clk),
    .clk_pipe           (clk_pipe),
    .rst                (rst_local),
    .advance            (advance_local),
    .scan_en            (scan_en),
    .issue              (issue),
    .issue_slices       (issue_slices),
    .window_load        (window_load),
    .window_load_slices (window_load_slices),
    .window_source      (window_source),
    .job_s6             (job_s6),
    .ihl_s6             (ihl_s6),
    .l3_length_s6       (l3_length_s6),
    .ip_tracked_s6      (ip_tracked_s6),
    .l4_tracked_s6      (l4_tracked_s6),
    .hold               (hold),
    .word_first         (word_first),
    .overwrite_applied  (overwrite_applied),
    .old_bytes          (old_bytes),
    .state              (state),
    .hold_window        (hold_window),
    .hold_length        (hold_length),
    .hold_error         (hold_error),
    .hold_changed_end   (hold_changed_end),
    .hold_present       (hold_present),
    .hold_position      (hold_position),
    .event_rewrite_error(event_rewrite_error)
  );

  logic [15:0] ip_checksum;
  logic [15:0] l4_checksum;
  logic ip_updated;
  logic l4_updated;

  esq_lane_checksum u_checksum (
    .clk_pipe         (clk_pipe),
    .word_first       (word_first),
    .overwrite_applied(overwrite_applied),
    .issue            (issue),
    .old_bytes        (old_bytes),
    .state            (state),
    .ip_checksum_init (ip_checksum_init),
    .l4_checksum_init (l4_checksum_init),
    .ip_checksum      (ip_checksum),
    .l4_checksum      (l4_checksum),
    .ip_updated       (ip_updated),
    .l4_updated       (l4_updated)
  );

  // header staging ring
  logic [255:0] ring_read_a;
  logic [255:0] ring_read_b;

  esq_lane_staging u_staging (
    .clk_pipe    (clk_pipe),
    .rst         (rst_local),
    .ring_packet (ring_packet),
    .ring_copy   (ring_copy),
    .ring_address(ring_address),
    .ring_write_a(ring_write_a),
    .ring_write_b(ring_write_b),
    .ring_read_a (ring_read_a),
    .ring_read_b (ring_read_b)
  );

  // lane output
  logic event_packet;
  logic event_dropped;

  esq_lane_output u_output (
    .clk          (clk),
    .clk_pipe     (clk_pipe),
    .rst          (rst_local),
    .advance      (advance_local),
    .scan_en      (scan_en),
    .slot_phase   (slot_phase),
    .packet_s11   (packet_s11),
    .copy_s11     (copy_s11),
    .job_s12      (job_s12),
    .summary_s12  (summary_s12),
    .hold_window  (hold_window),
    .hold_length  (hold_length),
    .hold_error   (hold_error),
    .hold_changed_end(hold_changed_end),
    .hold_present (hold_present),
    .hold_position(hold_position),
    .ip_checksum  (ip_checksum),
    .l4_checksum  (l4_checksum),
    .ip_updated   (ip_updated),
    .l4_updated   (l4_updated),
    .ring_read_a  (ring_read_a),
    .ring_read_b  (ring_read_b),
    .pv_in        (pv_in),
    .lo_out       (lo_out),
    .event_packet (event_packet),
    .event_dropped(event_dropped)
  );

  // bank
  logic bank_exceed;

  esq_bank u_bank (
    .clk      (clk),
    .rst      (rst_local),
    .advance  (advance_local),
    .clk_pipe (clk_pipe),
    .scan_en  (scan_en),
    .lane_id  (lane_id),
    .cxb_in   (cxb_in),
    .cxb_out  (cxb_out),
    .pqb_in   (pqb_in),
    .pvb_out  (pvb_out),
    .cfg_in   (cfg_in),
    .cfg_rdata(cfg_rdata),
    .ev_exceed(bank_exceed)
  );

  // events, each from a register of its unit
  always_comb begin
    ev_out = '0;
    ev_out[EV_RATE_EXTRA] = event_rate_extra;
    ev_out[EV_MIRROR_EXTRA] = event_mirror_extra;
    ev_out[EV_REWRITE_ERROR] = event_rewrite_error;
    ev_out[EV_RESET_BAD] = event_reset_bad;
    ev_out[EV_BAD_OPCODE] = event_bad_opcode;
    ev_out[EV_EXCEED] = bank_exceed;
    ev_out[EV_DROPPED] = event_dropped;
    ev_out[EV_PACKET] = event_packet;
  end

endmodule
