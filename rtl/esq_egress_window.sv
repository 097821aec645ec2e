module esq_egress_window
  import esq_pkg::*;
(
  input  logic clk,

  input  logic [OUT_BEAT_BITS-1:0] merge_data,

  input  logic window_valid,
  input  logic [SHIFT_COPIES-1:0][6:0] window_encap_copies,
  input  logic [SHIFT_COPIES-1:0][7:0] window_l3_copies,
  input  logic [SHIFT_COPIES-1:0][7:0] window_l4_copies,
  input  logic [511:0] template_row,

  output logic [OUT_BEAT_BITS-1:0] packet_low,
  output logic [OUT_BEAT_BITS-1:0] packet_high,
  output logic [511:0] packet_template,
  output logic [159:0] window_ip_header,
  output logic [111:0] window_tcp_header
);

  localparam int BYTES = 2 * OUT_BEAT_BITS / 8;

  // beat 0 waits here for beat 1, which is then in the merge register
  logic [OUT_BEAT_BITS-1:0] window_low;

  always_ff @(posedge clk) begin
    window_low <= merge_data;
  end

  logic [8*BYTES-1:0] window;

  assign window = {merge_data, window_low};

  // window moved behind the encapsulation
  logic [8*BYTES-1:0] shifted;

  esq_egress_shifter #(
    .IN_BYTES  (BYTES),
    .OUT_BYTES (BYTES),
    .SHIFT_BITS(7),
    .RIGHT     (1'b1),
    .COPIES    (SHIFT_COPIES)
  ) u_encap_shift (
    .data_in (window),
    .shift   (window_encap_copies),
    .data_out(shifted)
  );

  // received ip and tcp headers for the reset builder
  esq_egress_shifter #(
    .IN_BYTES  (BYTES),
    .OUT_BYTES (20),
    .SHIFT_BITS(8),
    .RIGHT     (1'b0),
    .COPIES    (SHIFT_COPIES)
  ) u_ip_extract (
    .data_in (window),
    .shift   (window_l3_copies),
    .data_out(window_ip_header)
  );

  esq_egress_shifter #(
    .IN_BYTES  (BYTES),
    .OUT_BYTES (14),
    .SHIFT_BITS(8),
    .RIGHT     (1'b0),
    .COPIES    (SHIFT_COPIES)
  ) u_tcp_extract (
    .data_in (window),
    .shift   (window_l4_copies),
    .data_out(window_tcp_header)
  );

  // packet stage, the high half held for the second beat
  always_ff @(posedge clk) begin
    packet_low <= shifted[OUT_BEAT_BITS-1:0];
    packet_template <= template_row;
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      packet_high <= shifted[2*OUT_BEAT_BITS-1:OUT_BEAT_BITS];
    end
  end

endmodule
