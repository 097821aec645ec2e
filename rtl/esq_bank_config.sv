module esq_bank_config
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic [1:0] lane_id,
  input  logic [CFG_W-1:0] cfg_in,
  output logic [31:0] cfg_rdata,
  output logic [CONTEXT_BITS-1:0] context_assembly,
  input  logic context_read_toggle,
  input  logic [CONTEXT_BITS-1:0] context_read_data,
  input  logic [CONTEXT_BITS-1:0] context_direct_data,
  output logic [63:0] bucket_assembly,
  input  logic bucket_read_toggle,
  input  logic [63:0] bucket_read_state,
  input  logic [63:0] bucket_direct_state,
  output logic direct_access,
  output logic direct_replay,
  output logic direct_bucket,
  output logic direct_write,
  output logic [8:0] direct_index,
  output logic cancel,
  input  logic [3:0] profile_select,
  output logic [15:0] profile_rate,
  output logic [3:0] profile_shift,
  output logic [31:0] profile_burst,
  output logic profile_drop
);

  // request register
  config_bus_t bus;
  logic selected;
  logic request_write;
  logic [11:0] offset;
  logic [31:0] request_data;

  assign bus = config_bus_t'(cfg_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= 1'b0;
    end else begin
      selected <= bus.valid & (bus.address[15:12] == {2'b00, lane_id});
    end
  end

  always_ff @(posedge clk) begin
    request_write <= bus.write;
    offset <= bus.address[11:0];
    request_data <= bus.write_data;
  end

  // address decode
  logic context_hit;
  logic bucket_hit;
  logic direct_hit;
  logic profile_hit;
  logic [2:0] context_word;
  logic bucket_word;
  logic [3:0] profile;
  logic burst_word;

  assign context_hit = selected & (offset[11:5] == 7'h00) & (offset[1:0] == 2'd0);
  assign bucket_hit = selected & (offset[11:3] == 9'h008) & (offset[1:0] == 2'd0);
  assign direct_hit = selected & (offset == 12'h080) & request_write;
  assign profile_hit = selected & (offset[11:7] == 5'h02) & (offset[1:0] == 2'd0);
  assign context_word = offset[4:2];
  assign bucket_word = offset[2];
  assign profile = offset[6:3];
  assign burst_word = offset[2];

  // loads from memory reads
  // a read in the pipeline flips a toggle on clk_pipe, and the load fires once when the
  // toggle differs from its copy here, so a frozen pipeline never loads the register twice.
  // the toggle's copy is kept once for each word of the row, so that a load
  // enable drives 32 bits
  logic [7:0] context_read_seen;
  logic bucket_read_seen;
  logic [7:0] context_load;
  logic bucket_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_read_seen <= '0;
      bucket_read_seen <= 1'b0;
    end else begin
      context_read_seen <= {8{context_read_toggle}};
      bucket_read_seen <= bucket_read_toggle;
    end
  end

  assign context_load = {8{context_read_toggle}} ^ context_read_seen;
  assign bucket_load = bucket_read_toggle ^ bucket_read_seen;

  // direct access of a frozen pipeline
  // the access register drives the memories in D4 and the replay of the frozen
  // read follows in D5, each with one pulse of the memory clock
  always_ff @(posedge clk) begin
    if (rst) begin
      direct_access <= 1'b0;
      direct_replay <= 1'b0;
    end else begin
      direct_access <= direct_hit;
      direct_replay <= direct_access;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_hit) begin
      direct_bucket <= request_data[0];
      direct_write <= request_data[4];
      direct_index <= request_data[16:8];
    end
  end

  // A cancelled slot leaves its request in the crossbar or in the bank's
  // stages, and the pipeline carries it through them in at most six advancing
  // cycles after the freeze. Every configuration request is masked for seven.
  logic [2:0] cancel_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_cycles <= 3'd0;
    end else if (direct_hit & request_data[5]) begin
      cancel_cycles <= 3'd7;
    end else if (advance & cancel) begin
      cancel_cycles <= cancel_cycles - 3'd1;
    end
  end

  assign cancel = cancel_cycles != 3'd0;

  logic context_direct_load;
  logic bucket_direct_load;

  assign context_direct_load = direct_replay & !direct_bucket & !direct_write;
  assign bucket_direct_load = direct_replay & direct_bucket & !direct_write;

  // assembly registers
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (context_direct_load) begin
        context_assembly[32*index +: 32] <= context_direct_data[32*index +: 32];
      end else if (context_load[index]) begin
        context_assembly[32*index +: 32] <= context_read_data[32*index +: 32];
      end else if (context_hit & request_write & (context_word == 3'(index))) begin
        context_assembly[32*index +: 32] <= request_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bucket_direct_load) begin
      bucket_assembly <= bucket_direct_state;
    end else if (bucket_load) begin
      bucket_assembly <= bucket_read_state;
    end else if (bucket_hit & request_write) begin
      for (int word = 0; word < 2; word++) begin
        if (bucket_word == 1'(word)) begin
          bucket_assembly[32*word +: 32] <= request_data;
        end
      end
    end
  end

  // profiles
  // the profiles clear from a registered copy of rst, which keeps the large fan-out off the
  // reset port. a write can't be lost, because the request register itself resets from rst.
  logic profile_clear;
  logic [15:0] rate [16];
  logic [3:0] shift [16];
  logic [31:0] burst [16];
  logic drop_on_exceed [16];

  always_ff @(posedge clk) begin
    profile_clear <= rst;
  end

  always_ff @(posedge clk) begin
    if (profile_clear) begin
      for (int p = 0; p < 16; p++) begin
        rate[p] <= 16'd0;
        shift[p] <= 4'd0;
        burst[p] <= 32'd0;
        drop_on_exceed[p] <= 1'b0;
      end
    end else if (profile_hit & request_write) begin
      if (burst_word) begin
        burst[profile] <= request_data;
      end else begin
        rate[profile] <= request_data[15:0];
        drop_on_exceed[profile] <= request_data[16];
        shift[profile] <= request_data[20:17];
      end
    end
  end

  assign profile_rate = rate[profile_select];
  assign profile_shift = shift[profile_select];
  assign profile_burst = burst[profile_select];
  assign profile_drop = drop_on_exceed[profile_select];

  // read data
  logic [31:0] read_data;

  always_comb begin
    if (request_write) begin
      read_data = 32'd0;
    end else if (context_hit) begin
      read_data = context_assembly[32*context_word +: 32];
    end else if (bucket_hit) begin
      read_data = bucket_assembly[32*bucket_word +: 32];
    end else if (profile_hit & burst_word) begin
      read_data = burst[profile];
    end else if (profile_hit) begin
      read_data = {11'd0, shift[profile], drop_on_exceed[profile], rate[profile]};
    end else begin
      read_data = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_data;
  end

endmodule
