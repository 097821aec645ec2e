module esq_crossbar
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic [LANES-1:0][CXQ_W-1:0] lane_context_request,
  output logic [LANES-1:0][CXB_W-1:0] bank_context_request,
  input  logic [LANES-1:0][CXR_W-1:0] bank_context_response,
  output logic [LANES-1:0][CXR_W-1:0] lane_context_response,
  input  logic [LANES-1:0][PQ_W-1:0] lane_policer_request,
  output logic [LANES-1:0][PQB_W-1:0] bank_policer_request,
  input  logic [LANES-1:0][PV_W-1:0] bank_verdict,
  output logic [LANES-1:0][PV_W-1:0] lane_verdict,
  input  logic config_context,
  input  logic config_bucket,
  input  logic config_write,
  input  logic [1:0] config_bank,
  input  logic [8:0] config_index
);

  logic gate_enable;
  logic pipe_clk;

  assign gate_enable = advance | rst;

  esq_clock_gate u_gate (
    .clk_in     (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .clk_out    (pipe_clk)
  );

  // context plane: request stations (t3)
  logic [LANES-1:0] context_station_valid;
  logic [1:0] context_station_bank [LANES];
  logic [8:0] context_station_index [LANES];

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      context_request_t request;
      request = context_request_t'(lane_context_request[lane]);
      if (rst) begin
        context_station_valid[lane] <= 1'b0;
      end else begin
        context_station_valid[lane] <= request.valid;
      end
      context_station_bank[lane] <= request.bank;
      context_station_index[lane] <= request.index;
    end
  end

  // context plane: selection of the requesting lane
  // The schedule issues at most one request per plane in any cycle, so each
  // plane steers by a single tag of lane and bank, and every multiplexer is an
  // AND-OR of the valid inputs.
  logic context_any;
  logic [1:0] context_lane;
  logic [1:0] context_bank;
  logic [8:0] context_index;

  always_comb begin
    context_any = |context_station_valid;
    context_lane = {context_station_valid[3] | context_station_valid[2], context_station_valid[3] | context_station_valid[1]};
    context_bank = 2'd0;
    context_index = 9'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      context_bank = context_bank | (context_station_bank[lane] & {2{context_station_valid[lane]}});
      context_index = context_index | (context_station_index[lane] & {9{context_station_valid[lane]}});
    end
  end

  // context plane: bank multiplexer registers (t4), fifth input for configuration
  logic [LANES-1:0] context_bank_valid;
  logic [LANES-1:0] context_bank_config;
  logic [LANES-1:0] context_bank_write;
  logic [8:0] context_bank_index [LANES];

  always_ff @(posedge pipe_clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (rst) begin
        context_bank_valid[bank] <= 1'b0;
      end else begin
        context_bank_valid[bank] <= (context_any & (context_bank == 2'(bank))) | (config_context & (config_bank == 2'(bank)));
      end
      context_bank_config[bank] <= config_context;
      context_bank_write[bank] <= config_write;
      context_bank_index[bank] <= config_context ? config_index : context_index;
    end
  end

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      bank_context_request_t request;
      request.valid = context_bank_valid[bank];
      request.config_access = context_bank_config[bank];
      request.write = context_bank_write[bank];
      request.index = context_bank_index[bank];
      bank_context_request[bank] = request;
    end
  end

  // context plane: tag pipeline t4 to t8
  localparam int CONTEXT_TAG_STAGES = 5;

  logic [CONTEXT_TAG_STAGES-1:0] context_tag_valid;
  logic [1:0] context_tag_lane [CONTEXT_TAG_STAGES];
  logic [1:0] context_tag_bank [CONTEXT_TAG_STAGES];

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      context_tag_valid <= '0;
    end else begin
      context_tag_valid <= {context_tag_valid[CONTEXT_TAG_STAGES-2:0], context_any};
    end
  end

  always_ff @(posedge pipe_clk) begin
    context_tag_lane[0] <= context_lane;
    context_tag_bank[0] <= context_bank;
    for (int stage = 1; stage < CONTEXT_TAG_STAGES; stage++) begin
      context_tag_lane[stage] <= context_tag_lane[stage-1];
      context_tag_bank[stage] <= context_tag_bank[stage-1];
    end
  end

  // context plane: response stations (t8)
  logic [LANES-1:0] response_station_valid;
  logic [CONTEXT_BITS-1:0] response_station_data [LANES];

  always_ff @(posedge pipe_clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      context_response_t response;
      response = context_response_t'(bank_context_response[bank]);
      if (rst) begin
        response_station_valid[bank] <= 1'b0;
      end else begin
        response_station_valid[bank] <= response.valid;
      end
      response_station_data[bank] <= response.data;
    end
  end

  // context plane: response multiplexer registers (t9)
  logic [1:0] response_bank;
  logic [1:0] response_lane;
  logic response_valid;
  logic [LANES-1:0] lane_response_valid;
  logic [CONTEXT_BITS-1:0] lane_response_data [LANES];

  assign response_bank = context_tag_bank[CONTEXT_TAG_STAGES-1];
  assign response_lane = context_tag_lane[CONTEXT_TAG_STAGES-1];
  assign response_valid = context_tag_valid[CONTEXT_TAG_STAGES-1] & response_station_valid[response_bank];

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        lane_response_valid[lane] <= 1'b0;
      end else begin
        lane_response_valid[lane] <= response_valid & (response_lane == 2'(lane));
      end
      lane_response_data[lane] <= response_station_data[response_bank];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      context_response_t response;
      response.valid = lane_response_valid[lane];
      response.data = lane_response_data[lane];
      lane_context_response[lane] = response;
    end
  end

  // policer plane: request stations (t13)
  logic [LANES-1:0] policer_station_valid;
  logic [1:0] policer_station_bank [LANES];
  logic [8:0] policer_station_index [LANES];
  logic [3:0] policer_station_profile [LANES];
  logic [15:0] policer_station_length [LANES];
  logic [31:0] policer_station_time [LANES];

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      policer_request_t request;
      request = policer_request_t'(lane_policer_request[lane]);
      if (rst) begin
        policer_station_valid[lane] <= 1'b0;
      end else begin
        policer_station_valid[lane] <= request.valid;
      end
      policer_station_bank[lane] <= request.bank;
      policer_station_index[lane] <= request.index;
      policer_station_profile[lane] <= request.profile;
      policer_station_length[lane] <= request.length;
      policer_station_time[lane] <= request.time_stamp;
    end
  end

  // policer plane: selection of the requesting lane
  logic policer_any;
  logic [1:0] policer_lane;
  logic [1:0] policer_bank;
  logic [8:0] policer_index;
  logic [3:0] policer_profile;
  logic [15:0] policer_length;
  logic [31:0] policer_time;

  always_comb begin
    policer_any = |policer_station_valid;
    policer_lane = {policer_station_valid[3] | policer_station_valid[2], policer_station_valid[3] | policer_station_valid[1]};
    policer_bank = 2'd0;
    policer_index = 9'd0;
    policer_profile = 4'd0;
    policer_length = 16'd0;
    policer_time = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      policer_bank = policer_bank | (policer_station_bank[lane] & {2{policer_station_valid[lane]}});
      policer_index = policer_index | (policer_station_index[lane] & {9{policer_station_valid[lane]}});
      policer_profile = policer_profile | (policer_station_profile[lane] & {4{policer_station_valid[lane]}});
      policer_length = policer_length | (policer_station_length[lane] & {16{policer_station_valid[lane]}});
      policer_time = policer_time | (policer_station_time[lane] & {32{policer_station_valid[lane]}});
    end
  end

  // policer plane: bank multiplexer registers (t14), fifth input for configuration
  logic [LANES-1:0] policer_bank_valid;
  logic [LANES-1:0] policer_bank_config;
  logic [LANES-1:0] policer_bank_write;
  logic [8:0] policer_bank_index [LANES];
  logic [3:0] policer_bank_profile [LANES];
  logic [15:0] policer_bank_length [LANES];
  logic [31:0] policer_bank_time [LANES];

  always_ff @(posedge pipe_clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (rst) begin
        policer_bank_valid[bank] <= 1'b0;
      end else begin
        policer_bank_valid[bank] <= (policer_any & (policer_bank == 2'(bank))) | (config_bucket & (config_bank == 2'(bank)));
      end
      policer_bank_config[bank] <= config_bucket;
      policer_bank_write[bank] <= config_write;
      policer_bank_index[bank] <= config_bucket ? config_index : policer_index;
      policer_bank_profile[bank] <= policer_profile;
      policer_bank_length[bank] <= policer_length;
      policer_bank_time[bank] <= policer_time;
    end
  end

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      bank_policer_request_t request;
      request.valid = policer_bank_valid[bank];
      request.config_access = policer_bank_config[bank];
      request.write = policer_bank_write[bank];
      request.index = policer_bank_index[bank];
      request.profile = policer_bank_profile[bank];
      request.length = policer_bank_length[bank];
      request.time_stamp = policer_bank_time[bank];
      bank_policer_request[bank] = request;
    end
  end

  // policer plane: tag pipeline t14 to t20
  localparam int POLICER_TAG_STAGES = 7;

  logic [POLICER_TAG_STAGES-1:0] policer_tag_valid;
  logic [1:0] policer_tag_lane [POLICER_TAG_STAGES];
  logic [1:0] policer_tag_bank [POLICER_TAG_STAGES];

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      policer_tag_valid <= '0;
    end else begin
      policer_tag_valid <= {policer_tag_valid[POLICER_TAG_STAGES-2:0], policer_any};
    end
  end

  always_ff @(posedge pipe_clk) begin
    policer_tag_lane[0] <= policer_lane;
    policer_tag_bank[0] <= policer_bank;
    for (int stage = 1; stage < POLICER_TAG_STAGES; stage++) begin
      policer_tag_lane[stage] <= policer_tag_lane[stage-1];
      policer_tag_bank[stage] <= policer_tag_bank[stage-1];
    end
  end

  // policer plane: verdict stations (t20)
  verdict_t verdict_station [LANES];

  always_ff @(posedge pipe_clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      verdict_t verdict;
      verdict = verdict_t'(bank_verdict[bank]);
      if (rst) begin
        verdict_station[bank].valid <= 1'b0;
      end else begin
        verdict_station[bank].valid <= verdict.valid;
      end
      verdict_station[bank].exceed <= verdict.exceed;
      verdict_station[bank].drop <= verdict.drop;
    end
  end

  // policer plane: verdict multiplexer registers (t21)
  logic [1:0] verdict_bank;
  logic [1:0] verdict_lane;
  verdict_t verdict_selected;
  verdict_t verdict_register [LANES];

  assign verdict_bank = policer_tag_bank[POLICER_TAG_STAGES-1];
  assign verdict_lane = policer_tag_lane[POLICER_TAG_STAGES-1];

  always_comb begin
    verdict_selected = verdict_station[verdict_bank];
    verdict_selected.valid = policer_tag_valid[POLICER_TAG_STAGES-1] & verdict_station[verdict_bank].valid;
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        verdict_register[lane].valid <= 1'b0;
      end else begin
        verdict_register[lane].valid <= verdict_selected.valid & (verdict_lane == 2'(lane));
      end
      verdict_register[lane].exceed <= verdict_selected.exceed;
      verdict_register[lane].drop <= verdict_selected.drop;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_verdict[lane] = verdict_register[lane];
    end
  end

endmodule
