module esq_bank_context
  import esq_pkg::*;
(
  input  logic clk_pipe,
  input  logic rst,
  input  logic scan_en,
  input  logic [CXB_W-1:0] request,
  output logic [CXR_W-1:0] response,
  input  logic [CONTEXT_BITS-1:0] write_data,
  output logic read_toggle,
  output logic [CONTEXT_BITS-1:0] read_data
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
  logic access;
  logic [1:0] chip_enable;
  logic write_enable;
  logic [127:0] low_data [2];
  logic [127:0] high_data [2];

  assign access = t5_valid & !rst & !scan_en;
  assign chip_enable[0] = access & !t5_index[8];
  assign chip_enable[1] = access & t5_index[8];
  assign write_enable = t5_config & t5_write;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    esq_mem_context u_low (
      .clk         (clk_pipe),
      .chip_enable (chip_enable[pair]),
      .write_enable(write_enable & chip_enable[pair]),
      .address     (t5_index[7:0]),
      .write_data  (write_data[127:0]),
      .read_data   (low_data[pair])
    );

    esq_mem_context u_high (
      .clk         (clk_pipe),
      .chip_enable (chip_enable[pair]),
      .write_enable(write_enable & chip_enable[pair]),
      .address     (t5_index[7:0]),
      .write_data  (write_data[255:128]),
      .read_data   (high_data[pair])
    );
  end

  // t6 memory data
  logic t6_read;
  logic t6_config_read;
  logic [7:0] t6_pair;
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
  end

  always_comb begin
    for (int copy = 0; copy < 8; copy++) begin
      if (copy < 4) begin
        memory_data[32*copy +: 32] = t6_pair[copy] ? low_data[1][32*copy +: 32] : low_data[0][32*copy +: 32];
      end else begin
        memory_data[32*copy +: 32] = t6_pair[copy] ? high_data[1][32*(copy-4) +: 32] : high_data[0][32*(copy-4) +: 32];
      end
    end
  end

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
      read_toggle <= read_toggle ^ t6_config_read;
    end
  end

  assign read_data = outgoing.data;

endmodule
