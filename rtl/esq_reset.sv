module esq_reset
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  output logic [LANES-1:0] lane_rst,
  output logic egress_rst,
  output logic top_rst,
  output logic core_alive,
  output logic apb_rst
);

  // core reset synchronizer
  logic core_rst_n_sync;

  esq_sync u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_rst_n_sync)
  );

  // The APB side takes the core reset from here, ahead of the tree, so that it
  // holds a transfer that starts once rst_n has fallen rather than cutting it.
  assign core_alive = core_rst_n_sync;

  // registered tree, three stages to every partition
  // the partitions hold the third stage beside their clock gates
  logic rst_stage1;
  logic rst_spine;

  always_ff @(posedge clk) begin
    rst_stage1 <= !core_rst_n_sync;
  end

  always_ff @(posedge clk) begin
    lane_rst[0] <= rst_stage1;
    lane_rst[1] <= rst_stage1;
    lane_rst[2] <= rst_stage1;
    lane_rst[3] <= rst_stage1;
    egress_rst <= rst_stage1;
    rst_spine <= rst_stage1;
  end

  always_ff @(posedge clk) begin
    top_rst <= rst_spine;
  end

  // apb reset synchronizer
  logic apb_rst_n_sync;

  esq_sync u_apb_sync (
    .clk(apb_clk),
    .d  (apb_rst_n),
    .q  (apb_rst_n_sync)
  );

  assign apb_rst = !apb_rst_n_sync;

endmodule
