module esq_advance
  import esq_pkg::*;
(
  input  logic clk,
  input  logic adv_req,
  input  logic hold,
  output logic [LANES-1:0] lane_advance,
  output logic egress_advance,
  output logic top_advance
);

  // every clock gate sees adv_req through exactly three registers: the egress
  // output register, the copy here for its partition and the register beside
  // the gates in that partition. the top's own gates take the last one here.
  logic [LANES-1:0] lane_stage;
  logic egress_stage;
  logic top_stage;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_stage[lane] <= adv_req & !hold;
    end
    egress_stage <= adv_req & !hold;
    top_stage <= adv_req & !hold;
  end

  // The hold also gates the copies on their way to the partitions, so that the
  // last register of every level takes 0 in the same cycle as top_advance and
  // a resume already in the tree is dropped rather than let through.
  assign lane_advance = lane_stage & {LANES{!hold}};
  assign egress_advance = egress_stage & !hold;

  always_ff @(posedge clk) begin
    top_advance <= top_stage & !hold;
  end

endmodule
