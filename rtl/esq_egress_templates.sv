module esq_egress_templates
  import esq_pkg::*;
(
  input  logic clk,
  input  logic memory_clk,
  input  logic rst,
  input  logic read_valid,
  input  logic [6:0] read_index,
  input  logic [TA_W-1:0] template_access,
  input  logic [511:0] assembly,
  output logic [511:0] row,
  output logic config_read,
  input  logic direct_access,
  input  logic direct_replay,
  input  logic direct_write,
  input  logic [6:0] direct_index,
  input  logic cancel
);

  template_access_t access;
  logic config_access;
  logic [6:0] pipeline_index;
  logic [6:0] index;
  logic enable;
  logic write;
  logic row_pair;
  logic [5:0] last_address;
  logic row_select;
  logic config_row;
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

  // a configuration slot has no lane beat, so the two requests never meet.
  // the pulses of a direct access take the pins, the second one reading again
  // the row of the last pipeline edge.
  assign config_access = access.valid & !cancel;
  assign pipeline_index = config_access ? access.index : read_index;

  always_comb begin
    if (direct_access) begin
      index = direct_index;
      enable = !rst;
      write = !rst & direct_write;
    end else if (direct_replay) begin
      index = {row_pair, last_address};
      enable = !rst;
      write = 1'b0;
    end else begin
      index = pipeline_index;
      enable = !rst & (config_access | read_valid);
      write = !rst & config_access & access.write;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam logic PAIR_BIT = pair;
    logic selected;

    assign selected = index[6] == PAIR_BIT;

    esq_mem_stage u_low (
      .clk         (memory_clk),
      .rst         (rst),
      .chip_enable (enable & selected),
      .write_enable(write & selected),
      .address     (index[5:0]),
      .write_data  (assembly[255:0]),
      .read_data   (pair_row[pair][255:0])
    );

    esq_mem_stage u_high (
      .clk         (memory_clk),
      .rst         (rst),
      .chip_enable (enable & selected),
      .write_enable(write & selected),
      .address     (index[5:0]),
      .write_data  (assembly[511:256]),
      .read_data   (pair_row[pair][511:256])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_row <= 1'b0;
    end else begin
      config_row <= config_access & !access.write;
    end
  end

  assign config_read = config_row & !cancel;

  always_ff @(posedge clk) begin
    row_pair <= pipeline_index[6];
    last_address <= pipeline_index[5:0];
  end

  assign row_select = direct_replay ? direct_index[6] : row_pair;
  assign row = row_select ? pair_row[1] : pair_row[0];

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
