module esq_bank
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic clk_pipe,
  input  logic scan_en,
  input  logic [1:0] lane_id,
  input  logic [CXB_W-1:0] cxb_in,
  output logic [CXR_W-1:0] cxb_out,
  input  logic [PQB_W-1:0] pqb_in,
  output logic [PV_W-1:0] pvb_out,
  input  logic [CFG_W-1:0] cfg_in,
  output logic [31:0] cfg_rdata,
  output logic ev_exceed
);

  logic [CONTEXT_BITS-1:0] context_assembly;
  logic context_read_toggle;
  logic [CONTEXT_BITS-1:0] context_read_data;
  logic [63:0] bucket_assembly;
  logic bucket_read_toggle;
  logic [63:0] bucket_read_state;
  logic [3:0] profile_select;
  logic [15:0] profile_rate;
  logic [3:0] profile_shift;
  logic [31:0] profile_burst;
  logic profile_drop;
  logic [CONTEXT_BITS-1:0] context_direct_data;
  logic [63:0] bucket_direct_state;
  logic direct_access;
  logic direct_replay;
  logic direct_bucket;
  logic direct_write;
  logic [8:0] direct_index;
  logic cancel;

  esq_bank_config u_config (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .lane_id            (lane_id),
    .cfg_in             (cfg_in),
    .cfg_rdata          (cfg_rdata),
    .context_assembly   (context_assembly),
    .context_read_toggle(context_read_toggle),
    .context_read_data  (context_read_data),
    .context_direct_data(context_direct_data),
    .bucket_assembly    (bucket_assembly),
    .bucket_read_toggle (bucket_read_toggle),
    .bucket_read_state  (bucket_read_state),
    .bucket_direct_state(bucket_direct_state),
    .direct_access      (direct_access),
    .direct_replay      (direct_replay),
    .direct_bucket      (direct_bucket),
    .direct_write       (direct_write),
    .direct_index       (direct_index),
    .cancel             (cancel),
    .profile_select     (profile_select),
    .profile_rate       (profile_rate),
    .profile_shift      (profile_shift),
    .profile_burst      (profile_burst),
    .profile_drop       (profile_drop)
  );

  // memory clock: the pipeline's advance, or a pulse of a direct access. The
  // staging ring stays on clk_pipe, because a direct access must never clock it.
  logic memory_enable;
  logic memory_clk;

  assign memory_enable = advance | rst | direct_access | direct_replay;

  esq_clock_gate u_memory_gate (
    .clk_in     (clk),
    .enable     (memory_enable),
    .test_enable(scan_en),
    .clk_out    (memory_clk)
  );

  esq_bank_context u_context (
    .clk_pipe     (clk_pipe),
    .memory_clk   (memory_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .request      (cxb_in),
    .response     (cxb_out),
    .write_data   (context_assembly),
    .read_toggle  (context_read_toggle),
    .read_data    (context_read_data),
    .direct_access(direct_access),
    .direct_replay(direct_replay),
    .direct_bucket(direct_bucket),
    .direct_write (direct_write),
    .direct_index (direct_index),
    .cancel       (cancel),
    .direct_data  (context_direct_data)
  );

  esq_bank_policer u_policer (
    .clk           (clk),
    .clk_pipe      (clk_pipe),
    .memory_clk    (memory_clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .request       (pqb_in),
    .verdict       (pvb_out),
    .ev_exceed     (ev_exceed),
    .write_state   (bucket_assembly),
    .read_toggle   (bucket_read_toggle),
    .read_state    (bucket_read_state),
    .profile_select(profile_select),
    .profile_rate  (profile_rate),
    .profile_shift (profile_shift),
    .profile_burst (profile_burst),
    .profile_drop  (profile_drop),
    .direct_access (direct_access),
    .direct_replay (direct_replay),
    .direct_bucket (direct_bucket),
    .direct_write  (direct_write),
    .direct_index  (direct_index),
    .cancel        (cancel),
    .direct_state  (bucket_direct_state)
  );

endmodule
