module esq_egress_merge
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LO_W-1:0] lane0_in,
  input  logic [LO_W-1:0] lane1_in,
  input  logic [LO_W-1:0] lane2_in,
  input  logic [LO_W-1:0] lane3_in,
  output logic merge_valid,
  output logic merge_sop,
  output logic [OUT_BEAT_BITS-1:0] merge_data,
  output lane_desc_t merge_desc
);

  lane_out_t lanes [LANES];
  lane_out_t selected;
  logic [LANES-1:0] lane_valid;

  assign lanes[0] = lane_out_t'(lane0_in);
  assign lanes[1] = lane_out_t'(lane1_in);
  assign lanes[2] = lane_out_t'(lane2_in);
  assign lanes[3] = lane_out_t'(lane3_in);

  // the lanes never drive a beat in the same cycle, and a lane's output
  // register holds zeros outside its own beats, so a plain or merges them.
  // qualifying each stream here would fan its valid port out over 867 bits.
  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = lanes[lane].valid;
      selected = selected | lanes[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= selected.valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_sop <= selected.sop;
    merge_data <= selected.data;
    merge_desc <= selected.desc;
  end

  // the check waits for the first reset, because a gate-level run starts its
  // registers at random values, and so does the reset register itself
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  one_lane_at_a_time: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(lane_valid));
`endif

endmodule
