module esq_lane_staging (
  input  logic clk_pipe,
  input  logic rst,
  input  logic ring_packet,
  input  logic ring_copy,
  input  logic [5:0] ring_address,
  input  logic [255:0] ring_write_a,
  input  logic [255:0] ring_write_b,
  output logic [255:0] ring_read_a,
  output logic [255:0] ring_read_b
);

  logic chip_enable;
  logic write_enable;

  assign chip_enable = (ring_packet | ring_copy) & ~rst;
  assign write_enable = ring_packet & ~rst;

  esq_mem_stage u_ring_a (
    .clk         (clk_pipe),
    .rst         (rst),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (ring_address),
    .write_data  (ring_write_a),
    .read_data   (ring_read_a)
  );

  esq_mem_stage u_ring_b (
    .clk         (clk_pipe),
    .rst         (rst),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (ring_address),
    .write_data  (ring_write_b),
    .read_data   (ring_read_b)
  );

endmodule
