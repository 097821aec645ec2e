module esq_egress_config
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic [CFG_W-1:0] cfg_in,
  output logic [31:0] cfg_rdata,

  input  logic [6:0] lookup_index,
  output logic [6:0] lookup_length,

  output logic [511:0] assembly,
  input  logic row_valid,
  input  logic [511:0] row
);

  localparam logic [3:0] TARGET_EGRESS = 4'd4;

  // request register
  config_bus_t incoming;
  logic request_valid;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  assign incoming = config_bus_t'(cfg_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= incoming.valid;
    end
  end

  // the length entry is decoded into the request register, so that reads and
  // writes of the table select with one flop each
  logic [127:0] entry_select;

  always_ff @(posedge clk) begin
    request_write <= incoming.write;
    request_address <= incoming.address;
    request_data <= incoming.write_data;
    for (int index = 0; index < 128; index++) begin
      entry_select[index] <= incoming.address[8:2] == index[6:0];
    end
  end

  // address decode
  logic hit;
  logic assembly_hit;
  logic length_hit;
  logic [3:0] word;

  assign hit = request_valid & request_address[15:12] == TARGET_EGRESS & request_address[1:0] == 2'd0;
  assign assembly_hit = hit & request_address[11:6] == 6'd0;
  assign length_hit = hit & request_address[11:9] == 3'b001;
  assign word = request_address[5:2];

  // template assembly register
  logic [31:0] assembly_words [16];
  logic row_load;

  // the row is taken only at an edge that the pipeline clock also sees, because the
  // memory output changes at the next enabled memory edge
  assign row_load = row_valid & advance;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (row_load) begin
        assembly_words[index] <= row[32*index +: 32];
      end else if (assembly_hit & request_write & word == index[3:0]) begin
        assembly_words[index] <= request_data;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      assembly[32*index +: 32] = assembly_words[index];
    end
  end

  // template length table
  logic [6:0] lengths [128];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 128; index++) begin
      if (rst) begin
        lengths[index] <= 7'd0;
      end else if (length_hit & request_write & entry_select[index]) begin
        lengths[index] <= request_data[6:0];
      end
    end
  end

  assign lookup_length = lengths[lookup_index];

  // read answer, two cycles after cfg_in
  logic [6:0] length_read;
  logic [31:0] read_data;

  always_comb begin
    length_read = 7'd0;
    for (int index = 0; index < 128; index++) begin
      length_read = length_read | (lengths[index] & {7{entry_select[index]}});
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (assembly_hit) begin
      read_data = assembly_words[word];
    end else if (length_hit) begin
      read_data = {25'd0, length_read};
    end
  end

  always_ff @(posedge clk) begin
    if (hit & !request_write) begin
      cfg_rdata <= read_data;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
