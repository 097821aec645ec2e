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
  input  logic [511:0] row,

  output logic direct_access,
  output logic direct_replay,
  output logic direct_write,
  output logic [6:0] direct_index,
  output logic cancel
);

  localparam logic [3:0] TARGET_EGRESS = 4'd4;

  // request register
  config_bus_t incoming;
  logic [31:0] request_data;

  assign incoming = config_bus_t'(cfg_in);

  // the length entry is decoded into the request register, so that reads and
  // writes of the table select with one flop each
  logic [127:0] entry_select;

  always_ff @(posedge clk) begin
    request_data <= incoming.write_data;
    for (int index = 0; index < 128; index++) begin
      entry_select[index] <= incoming.address[8:2] == index[6:0];
    end
  end

  // The hit is decoded here and qualifies the read answer at its end, because
  // the answer gathers words from both ends of the partition. The word address
  // is held once for each end, the low words sitting by the south memories and
  // the high words by the north ones.
  logic incoming_hit;
  logic incoming_assembly;
  logic incoming_length;
  logic incoming_direct;
  logic [3:0] word_low;
  logic [3:0] word_high;
  logic read_assembly;
  logic write_assembly;
  logic read_length;
  logic write_length;

  assign incoming_hit = incoming.valid & incoming.address[15:12] == TARGET_EGRESS & incoming.address[1:0] == 2'd0;
  assign incoming_assembly = incoming_hit & incoming.address[11:6] == 6'd0;
  assign incoming_length = incoming_hit & incoming.address[11:9] == 3'b001;
  assign incoming_direct = incoming_hit & incoming.address[11:2] == 10'h020 & incoming.write;

  always_ff @(posedge clk) begin
    word_low <= incoming.address[5:2];
    word_high <= incoming.address[5:2];
  end

  logic [15:0] word_select;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      word_select[index] = word_low == index[3:0];
      word_select[8 + index] = word_high == 4'(8 + index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_assembly <= 1'b0;
      write_assembly <= 1'b0;
      read_length <= 1'b0;
      write_length <= 1'b0;
    end else begin
      read_assembly <= incoming_assembly & !incoming.write;
      write_assembly <= incoming_assembly & incoming.write;
      read_length <= incoming_length & !incoming.write;
      write_length <= incoming_length & incoming.write;
    end
  end

  // direct access of a frozen pipeline
  // the request register holds the access in D3, the access register drives the
  // memories in D4, and the replay of the last pipeline read follows in D5
  logic direct_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      direct_request <= 1'b0;
      direct_access <= 1'b0;
      direct_replay <= 1'b0;
    end else begin
      direct_request <= incoming_direct;
      direct_access <= direct_request;
      direct_replay <= direct_access;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_request) begin
      direct_write <= request_data[4];
      direct_index <= request_data[14:8];
    end
  end

  // a cancelled template access leaves the pipeline within three advancing
  // cycles, and the mask is kept for seven as in the banks
  logic [2:0] cancel_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_cycles <= 3'd0;
    end else if (direct_request & request_data[5]) begin
      cancel_cycles <= 3'd7;
    end else if (advance & cancel) begin
      cancel_cycles <= cancel_cycles - 3'd1;
    end
  end

  assign cancel = cancel_cycles != 3'd0;

  // template assembly register
  logic [31:0] assembly_words [16];
  logic row_load;

  // the row is taken only at an edge that the pipeline clock also sees, because the
  // memory output changes at the next enabled memory edge. a direct read's row
  // is taken in D5, before the replay changes it.
  assign row_load = (row_valid & advance) | (direct_replay & !direct_write);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (row_load) begin
        assembly_words[index] <= row[32*index +: 32];
      end else if (write_assembly & word_select[index]) begin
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
      end else if (write_length & entry_select[index]) begin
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

  logic [31:0] word_read;

  always_comb begin
    word_read = 32'd0;
    for (int index = 0; index < 16; index++) begin
      word_read = word_read | (assembly_words[index] & {32{word_select[index]}});
    end
  end

  assign read_data = (word_read & {32{read_assembly}}) | {25'd0, length_read & {7{read_length}}};

  always_ff @(posedge clk) begin
    cfg_rdata <= read_data;
  end

endmodule
