module esq_advance
  import esq_pkg::*;
(
  input  logic clk,
  input  logic adv_req,
  output logic [LANES-1:0] lane_advance,
  output logic egress_advance,
  output logic top_advance
);

  // Every clock gate sees adv_req through exactly three registers: the egress
  // output register and the two here. The second stage is copied per partition
  // for distance, and the copies must stay equal in depth.
  logic advance_stage1;

  always_ff @(posedge clk) begin
    advance_stage1 <= adv_req;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_advance[lane] <= advance_stage1;
    end
    egress_advance <= advance_stage1;
    top_advance <= advance_stage1;
  end

endmodule
