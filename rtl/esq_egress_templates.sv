module esq_egress_templates
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic read_valid,
  input  logic [6:0] read_index,
  input  logic [TA_W-1:0] template_access,
  input  logic [511:0] assembly,
  output logic [511:0] row,
  output logic config_read
);

  template_access_t access;
  logic [6:0] index;
  logic enable;
  logic write;
  logic row_pair;
  logic [511:0] pair_row [2];

  // the access from the top is registered here, beside the memories
  template_access_t incoming;

  assign incoming = template_access_t'(template_access);

  always_ff @(posedge clk) begin
    if (rst) begin
      access.valid <= 1'b0;
    end else begin
      access.valid <= incoming.valid;
    end
    access.write <= incoming.write;
    access.index <= incoming.index;
  end

  // a configuration slot has no lane beat, so the two requests never meet
  assign index = access.valid ? access.index : read_index;
  assign enable = !rst & (access.valid | read_valid);
  assign write = !rst & access.valid & access.write;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam logic PAIR_BIT = pair;
    logic selected;

    assign selected = index[6] == PAIR_BIT;

    esq_mem_stage u_low (
      .clk         (clk),
      .chip_enable (enable & selected),
      .write_enable(write & selected),
      .address     (index[5:0]),
      .write_data  (assembly[255:0]),
      .read_data   (pair_row[pair][255:0])
    );

    esq_mem_stage u_high (
      .clk         (clk),
      .chip_enable (enable & selected),
      .write_enable(write & selected),
      .address     (index[5:0]),
      .write_data  (assembly[511:256]),
      .read_data   (pair_row[pair][511:256])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_read <= 1'b0;
    end else begin
      config_read <= access.valid & !access.write;
    end
  end

  always_ff @(posedge clk) begin
    row_pair <= index[6];
  end

  assign row = row_pair ? pair_row[1] : pair_row[0];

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

  one_request_per_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(access.valid & read_valid));
`endif

endmodule
