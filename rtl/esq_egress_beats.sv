module esq_egress_beats
  import esq_pkg::*;
#(
  parameter int DESC_BITS = OD_COPIES + 2
) (
  input  logic clk,
  input  logic rst,

  input  logic packet_valid,
  input  logic packet_overflow,
  input  logic [DESC_BITS-1:0] packet_out_desc,
  input  logic [6:0] packet_encap_length,
  input  logic [7:0] packet_keep_end,
  input  logic [OUT_BEAT_BITS-1:0] packet_low,
  input  logic [OUT_BEAT_BITS-1:0] packet_high,
  input  logic [511:0] packet_template,

  output logic beat_first,
  input  logic [71:0] fill_enable,
  input  logic [575:0] fill_bytes,
  input  logic late_overflow,

  output logic [SHIFT_COPIES-1:0] fill_first,
  input  logic [OUT_BEAT_BITS-1:0] reset_beat,

  output logic approaching,
  output logic final_valid,
  output logic final_sop,
  output logic [OUT_BEAT_BITS-1:0] final_data,
  output logic [DESC_BITS-1:0] final_desc,
  output logic [1:0] final_kind,
  output logic final_overflow
);

  // packet stage
  logic [1:0] packet_kind;
  logic packet_second;
  logic [7:0] second_keep_end;

  assign packet_kind = packet_out_desc[OD_KIND +: 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_second <= 1'b0;
    end else begin
      packet_second <= packet_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      second_keep_end <= packet_keep_end;
    end
  end

  // a reset copy goes back to the sender, so its mac addresses trade places
  logic [OUT_BEAT_BITS-1:0] swapped;

  always_comb begin
    swapped = packet_low;
    if (packet_kind == KIND_RESET) begin
      swapped[47:0] = packet_low[95:48];
      swapped[95:48] = packet_low[47:0];
    end
  end

  // window bytes end at the kept length, template bytes go in front
  logic [OUT_BEAT_BITS-1:0] low_kept;
  logic [OUT_BEAT_BITS-1:0] high_kept;
  logic [511:0] template_kept;
  logic [OUT_BEAT_BITS-1:0] first_beat;

  always_comb begin
    for (int index = 0; index < OUT_BEAT_BITS / 8; index++) begin
      low_kept[8*index +: 8] = (index < packet_keep_end) ? swapped[8*index +: 8] : 8'd0;
      high_kept[8*index +: 8] = (index + OUT_BEAT_BITS / 8 < second_keep_end) ? packet_high[8*index +: 8] : 8'd0;
    end
    for (int index = 0; index < 64; index++) begin
      template_kept[8*index +: 8] = (index < packet_encap_length) ? packet_template[8*index +: 8] : 8'd0;
    end
  end

  assign first_beat = low_kept | {{(OUT_BEAT_BITS-512){1'b0}}, template_kept};

  // beat stage
  logic beat_valid;
  logic beat_sop;
  logic [OUT_BEAT_BITS-1:0] beat_data;
  logic [DESC_BITS-1:0] beat_desc;
  logic [1:0] beat_kind;
  logic beat_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= packet_valid | packet_second;
    end
  end

  always_ff @(posedge clk) begin
    beat_sop <= packet_valid;
    beat_data <= packet_valid ? first_beat : high_kept;
    beat_desc <= packet_valid ? packet_out_desc : '0;
  end

  // the second beat keeps the kind of its first
  always_ff @(posedge clk) begin
    if (packet_valid) begin
      beat_kind <= packet_kind;
      beat_overflow <= packet_overflow;
    end
  end

  assign beat_first = beat_valid & beat_sop;

  // generated fields and carried bytes go into the first beat
  logic [OUT_BEAT_BITS-1:0] filled;
  logic late;
  logic [DESC_BITS-1:0] late_desc;

  always_comb begin
    filled = beat_data;
    for (int index = 0; index < 72; index++) begin
      if (beat_sop & fill_enable[index]) begin
        filled[8*index +: 8] = fill_bytes[8*index +: 8];
      end
    end
  end

  // fill stage
  logic fill_valid;
  logic fill_sop;
  logic [OUT_BEAT_BITS-1:0] fill_data;
  logic [DESC_BITS-1:0] fill_desc;
  logic [1:0] fill_kind;
  logic fill_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= beat_valid;
    end
  end

  // a late overflow drops and flags the output, which is built as any other
  assign late = beat_sop & late_overflow;

  always_comb begin
    late_desc = '0;
    late_desc[OD_DROP] = late;
    late_desc[OD_ERROR] = late;
  end

  // first-beat and reset flags, one copy for every 8 bytes
  logic [SHIFT_COPIES-1:0] fill_reset;

  always_ff @(posedge clk) begin
    fill_sop <= beat_sop;
    fill_data <= filled;
    fill_desc <= beat_desc | late_desc;
    fill_kind <= beat_kind;
    fill_overflow <= beat_overflow | late;
    for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
      fill_first[copy] <= beat_sop;
      fill_reset[copy] <= beat_kind == KIND_RESET;
    end
  end

  // final stage, with the reset headers laid over the kept l2 bytes
  logic [OUT_BEAT_BITS-1:0] reset_overlay;

  always_comb begin
    for (int index = 0; index < OUT_BEAT_BITS / 8; index++) begin
      reset_overlay[8*index +: 8] = reset_beat[8*index +: 8] & {8{fill_reset[index * SHIFT_COPIES / (OUT_BEAT_BITS / 8)]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    final_sop <= fill_sop;
    final_data <= fill_data | reset_overlay;
    final_desc <= fill_desc;
    final_kind <= fill_kind;
    final_overflow <= fill_overflow;
  end

  // beats that can still reach the skid buffer before a freeze takes hold
  assign approaching = beat_valid | fill_valid | final_valid;

  // the checks wait for the first reset, because a gate-level run starts its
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

  first_and_second_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(packet_valid & packet_second));
`endif

endmodule
