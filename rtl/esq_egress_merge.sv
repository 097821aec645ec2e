module esq_egress_merge
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LO_W-1:0] lane_in,
  output logic merge_valid,
  output logic merge_sop,
  output logic [OUT_BEAT_BITS-1:0] merge_data,
  output lane_desc_t merge_desc
);

  // the top merges the four lane outputs with an or, since every lane's
  // output register holds zeros outside its own beats and no two lanes drive
  // a beat in the same cycle, so this stage is the stream's input register
  lane_out_t stream;

  assign stream = lane_out_t'(lane_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= stream.valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_sop <= stream.sop;
    merge_data <= stream.data;
    merge_desc <= stream.desc;
  end

endmodule
