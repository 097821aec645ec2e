module esq_bank_context
  import esq_pkg::*;
(
  input  logic clk_pipe,
  input  logic memory_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [CXB_W-1:0] request,
  output logic [CXR_W-1:0] response,
  input  logic [CONTEXT_BITS-1:0] write_data,
  output logic read_toggle,
  output logic [CONTEXT_BITS-1:0] read_data,
  input  logic direct_access,
  input  logic direct_replay,
  input  logic direct_bucket,
  input  logic direct_write,
  input  logic [8:0] direct_index,
  input  logic cancel,
  output logic [CONTEXT_BITS-1:0] direct_data
);

  // t5 input register
  bank_context_request_t incoming;
  logic t5_valid;
  logic t5_config;
  logic t5_write;
  logic [8:0] t5_index;

  assign incoming = bank_context_request_t'(request);

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      t5_valid <= 1'b0;
    end else begin
      t5_valid <= incoming.valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    t5_config <= incoming.config_access;
    t5_write <= incoming.write;
    t5_index <= incoming.index;
  end

  // context memories
  // enables stay low during reset and scan shift so that no row is overwritten.
  // the pulses of a direct access take the pins from the pipeline, which is
  // frozen then, and the second of them replays the read of the t6 row.
  logic [7:0] t6_index;
  logic [7:0] t6_pair;
  logic memory_on;
  logic direct_context;
  logic replay_context;
  logic pipeline_access;
  logic [1:0] chip_enable;
  logic write_enable;
  logic [7:0] address;
  logic [127:0] low_data [2];
  logic [127:0] high_data [2];

  assign memory_on = !rst & !scan_en;
  assign direct_context = direct_access & !direct_bucket;
  assign replay_context = direct_replay & !direct_bucket;
  assign pipeline_access = t5_valid & !(t5_config & cancel) & !direct_access & !direct_replay;

  always_comb begin
    if (direct_context) begin
      chip_enable[0] = memory_on & !direct_index[8];
      chip_enable[1] = memory_on & direct_index[8];
      write_enable = direct_write;
      address = direct_index[7:0];
    end else if (replay_context) begin
      chip_enable[0] = memory_on & !t6_pair[0];
      chip_enable[1] = memory_on & t6_pair[0];
      write_enable = 1'b0;
      address = t6_index;
    end else begin
      chip_enable[0] = memory_on & pipeline_access & !t5_index[8];
      chip_enable[1] = memory_on & pipeline_access & t5_index[8];
      write_enable = t5_config & t5_write;
      address = t5_index[7:0];
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    esq_mem_context u_low (
      .clk         (memory_clk),
      .rst         (rst),
      .chip_enable (chip_enable[pair]),
      .write_enable(write_enable & chip_enable[pair]),
      .address     (address),
      .write_data  (write_data[127:0]),
      .read_data   (low_data[pair])
    );

    esq_mem_context u_high (
      .clk         (memory_clk),
      .rst         (rst),
      .chip_enable (chip_enable[pair]),
      .write_enable(write_enable & chip_enable[pair]),
      .address     (address),
      .write_data  (write_data[255:128]),
      .read_data   (high_data[pair])
    );
  end

  // t6 memory data
  logic t6_read;
  logic t6_config_read;
  logic [7:0] pair_select;
  logic [CONTEXT_BITS-1:0] memory_data;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      t6_read <= 1'b0;
      t6_config_read <= 1'b0;
    end else begin
      t6_read <= t5_valid & !t5_config;
      t6_config_read <= t5_valid & t5_config & !t5_write;
    end
  end

  // the pair select is copied, one for each 32 bits of the row
  always_ff @(posedge clk_pipe) begin
    for (int copy = 0; copy < 8; copy++) begin
      t6_pair[copy] <= t5_index[8];
    end
    t6_index <= t5_index[7:0];
  end

  // in D5 the pairs show the row of a direct read, which the assembly register takes
  always_comb begin
    for (int copy = 0; copy < 8; copy++) begin
      pair_select[copy] = replay_context ? direct_index[8] : t6_pair[copy];
    end
  end

  always_comb begin
    for (int copy = 0; copy < 8; copy++) begin
      if (copy < 4) begin
        memory_data[32*copy +: 32] = pair_select[copy] ? low_data[1][32*copy +: 32] : low_data[0][32*copy +: 32];
      end else begin
        memory_data[32*copy +: 32] = pair_select[copy] ? high_data[1][32*(copy-4) +: 32] : high_data[0][32*(copy-4) +: 32];
      end
    end
  end

  assign direct_data = memory_data;

  // t7 response register
  context_response_t outgoing;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      outgoing.valid <= 1'b0;
    end else begin
      outgoing.valid <= t6_read;
    end
  end

  always_ff @(posedge clk_pipe) begin
    outgoing.data <= memory_data;
  end

  assign response = outgoing;

  // a configuration read is handed over from the t7 register rather than the
  // memory, so that the assembly register loads from a flop
  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      read_toggle <= 1'b0;
    end else begin
      read_toggle <= read_toggle ^ (t6_config_read & !cancel);
    end
  end

  assign read_data = outgoing.data;

endmodule
