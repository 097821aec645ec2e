module esq_advance
  import esq_pkg::*;
(
  input  logic clk,
  input  logic adv_req,
  output logic [LANES-1:0] lane_advance,
  output logic egress_advance,
  output logic top_advance
);

  // every clock gate sees adv_req through exactly three registers: the egress
  // output register, the copy here for its partition and the register beside
  // the gates in that partition. the top's own gates take the last one here.
  logic top_stage;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_advance[lane] <= adv_req;
    end
    egress_advance <= adv_req;
    top_stage <= adv_req;
  end

  always_ff @(posedge clk) begin
    top_advance <= top_stage;
  end

endmodule
