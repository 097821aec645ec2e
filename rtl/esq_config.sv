module esq_config
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic access_start,
  input  logic access_write,
  input  logic [19:0] access_address,
  input  logic [31:0] access_data,
  output logic access_done,
  output logic [31:0] access_read_data,
  output logic access_error,
  output logic [CFG_W-1:0] config_bus,
  input  logic [LANES:0][31:0] config_read_data,
  output logic config_request,
  input  logic config_start,
  output logic hold,
  output logic config_context,
  output logic config_bucket,
  output logic config_write,
  output logic [1:0] config_bank,
  output logic [8:0] config_index,
  output logic [TA_W-1:0] template_access,
  input  logic [LANES-1:0][LANE_EVENTS-1:0] lane_events,
  input  logic [EGRESS_EVENTS-1:0] egress_events,
  input  logic framing_error
);

  localparam logic [31:0] ID_VALUE = 32'h0E5A_0001;
  localparam int COUNTERS = 13;
  localparam logic [3:0] EGRESS_TARGET = 4'd4;

  // Stages of a configuration slot, counted like the packet schedule from the
  // cycle in which the dispatch register shows the slot. The template access
  // takes the cycle of the egress template read, which is addressed from the
  // egress merge register, one cycle after lane beat 0 reaches the egress.
  localparam int CONTEXT_STAGE = 4;
  localparam int BUCKET_STAGE = 14;
  localparam int LANE_OUTPUT_STAGE = 25;
  localparam int TEMPLATE_STAGE = LANE_OUTPUT_STAGE + 1;
  localparam int LAST_STAGE = 31;

  // word offset of a direct access in every partition
  localparam logic [9:0] DIRECT_OFFSET = 10'h020;

  // address decode
  logic [17:0] word;
  logic aligned;
  logic hit_id;
  logic hit_status;
  logic hit_select;
  logic hit_command;
  logic hit_data;
  logic hit_length;
  logic hit_profile;
  logic hit_counter;
  logic [3:0] data_word;
  logic data_word_exists;
  logic command_valid;
  logic local_read;
  logic local_write;
  logic bus_access;
  logic command_access;

  // memory selection
  logic [1:0] select_memory;
  logic [1:0] select_bank;
  logic [8:0] select_index;

  assign word = access_address[19:2];
  assign aligned = access_address[1:0] == 2'd0;
  assign hit_id = word == 18'h00000;
  assign hit_status = word == 18'h00001;
  assign hit_select = word == 18'h00004;
  assign hit_command = word == 18'h00005;
  assign hit_data = word[17:4] == 14'h0004;
  assign hit_length = word == 18'h00060;
  assign hit_profile = (word[17:8] == 10'h004) & !word[5];
  assign hit_counter = (word[17:4] == 14'h0010) & (word[3:0] < 4'(COUNTERS));
  assign data_word = word[3:0];

  always_comb begin
    case (select_memory)
      2'd0: data_word_exists = data_word < 4'd8;
      2'd1: data_word_exists = data_word < 4'd2;
      2'd2: data_word_exists = 1'b1;
      default: data_word_exists = 1'b0;
    endcase
  end

  assign command_valid = ((access_data == 32'd1) | (access_data == 32'd2)) & (select_memory != 2'd3);
  assign local_read = aligned & !access_write & (hit_id | hit_status | hit_select | hit_counter);
  assign local_write = aligned & access_write & hit_select;
  assign bus_access = aligned & ((hit_data & data_word_exists) | hit_length | hit_profile);
  assign command_access = aligned & access_write & hit_command & command_valid;

  // decode registers
  // The decode is registered in the cycle after the address is captured, so an
  // access acts one cycle after access_start.
  logic access_go;
  logic decoded_local_read;
  logic decoded_local_write;
  logic decoded_bus;
  logic decoded_command;
  logic [31:0] decoded_data;
  logic [31:0] local_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_go <= 1'b0;
    end else begin
      access_go <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    decoded_local_read <= local_read;
    decoded_local_write <= local_write;
    decoded_bus <= bus_access;
    decoded_command <= command_access;
    decoded_data <= local_read ? local_data : 32'd0;
  end

  // access sequence
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUS,
    ACCESS_COMMAND,
    ACCESS_DIRECT
  } access_state_t;

  access_state_t access_state;
  logic [1:0] bus_wait;
  logic command_write;
  logic slot_active;
  logic [4:0] slot_stage;
  logic slot_taken;
  logic slot_finished;
  logic [2:0] direct_step;
  logic direct_start;
  logic direct_decide;
  logic direct_last;

  // a command that meets a frozen pipeline is made at the memory, D0 being the
  // cycle after direct_start
  // The command is decoded two cycles after the core takes it. One taken in a
  // frozen cycle is made directly even when the pipeline has resumed since,
  // because the frozen bound counts from the take.
  logic [1:0] advance_history;
  logic frozen_window;
  logic command_frozen;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_history <= 2'b11;
    end else begin
      advance_history <= {advance_history[0], advance};
    end
  end

  assign frozen_window = !advance | !advance_history[0] | !advance_history[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      command_frozen <= 1'b0;
    end else begin
      command_frozen <= access_go & decoded_command & (access_state == ACCESS_IDLE) & frozen_window;
    end
  end

  assign direct_start = (access_state == ACCESS_COMMAND) & !slot_finished & (!advance | command_frozen);
  assign direct_decide = (access_state == ACCESS_DIRECT) & (direct_step == 3'd1);
  assign direct_last = (access_state == ACCESS_DIRECT) & (direct_step == 3'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_go & decoded_bus) begin
            access_state <= ACCESS_BUS;
          end else if (access_go & decoded_command) begin
            access_state <= ACCESS_COMMAND;
          end
        end
        ACCESS_BUS: begin
          if (bus_wait == 2'd2) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_COMMAND: begin
          if (slot_finished) begin
            access_state <= ACCESS_IDLE;
          end else if (direct_start) begin
            access_state <= ACCESS_DIRECT;
          end
        end
        default: begin
          if (direct_last) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DIRECT) begin
      direct_step <= direct_step + 3'd1;
    end else begin
      direct_step <= 3'd0;
    end
  end

  // hold of the advance tree, high from D0 to D6
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= direct_start | (hold & !direct_last);
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE) begin
      bus_wait <= 2'd0;
    end else begin
      bus_wait <= bus_wait + 2'd1;
    end
    if (access_go) begin
      command_write <= access_data == 32'd1;
    end
  end

  // local registers
  logic [31:0] counters [COUNTERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      select_memory <= 2'd0;
      select_bank <= 2'd0;
      select_index <= 9'd0;
    end else if (access_go & decoded_local_write) begin
      select_memory <= access_data[1:0];
      select_bank <= access_data[3:2];
      select_index <= access_data[16:8];
    end
  end

  always_comb begin
    if (hit_id) begin
      local_data = ID_VALUE;
    end else if (hit_status) begin
      local_data = {30'd0, access_state == ACCESS_COMMAND, 1'b1};
    end else if (hit_select) begin
      local_data = {15'd0, select_index, 4'd0, select_bank, select_memory};
    end else begin
      local_data = 32'd0;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (word[3:0] == 4'(counter)) begin
          local_data = counters[counter];
        end
      end
    end
  end

  // response
  logic [31:0] bus_read_data;

  always_comb begin
    bus_read_data = 32'd0;
    for (int target = 0; target <= LANES; target++) begin
      bus_read_data = bus_read_data | config_read_data[target];
    end
  end

  always_comb begin
    access_done = 1'b0;
    access_read_data = 32'd0;
    access_error = 1'b0;
    case (access_state)
      ACCESS_IDLE: begin
        if (access_go & !decoded_bus & !decoded_command) begin
          access_done = 1'b1;
          access_error = !(decoded_local_read | decoded_local_write);
          access_read_data = decoded_data;
        end
      end
      ACCESS_BUS: begin
        access_done = bus_wait == 2'd2;
        access_read_data = bus_read_data;
      end
      ACCESS_COMMAND: begin
        access_done = slot_finished;
      end
      default: begin
        access_done = direct_last;
      end
    endcase
  end

  // slot of the waiting command
  // The command completes as soon as the memory has taken its slot access: a
  // context write at T6 and a read at T7, a bucket access in B4 (T19), a
  // template write at T27 and a read at T28. Waiting for T31 would keep a
  // command that a freeze catches after its access waiting for the rest of the
  // slot as well. A slot still running when its command ends, here or at D6,
  // is released, so that its own requests are masked until it has passed T31,
  // a later MEM_SELECT cannot make it issue, and no other slot starts.
  logic slot_released;
  logic [4:0] done_stage;
  logic slot_access_done;
  logic direct_skip;
  logic direct_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_taken <= 1'b0;
    end else if (access_state == ACCESS_IDLE) begin
      slot_taken <= 1'b0;
    end else if (config_start & advance) begin
      slot_taken <= 1'b1;
    end
  end

  always_comb begin
    case (select_memory)
      2'd0: done_stage = command_write ? 5'd6 : 5'd7;
      2'd1: done_stage = 5'd19;
      default: done_stage = command_write ? 5'd27 : 5'd28;
    endcase
  end

  assign slot_access_done = slot_stage >= done_stage;
  assign slot_finished = (access_state == ACCESS_COMMAND) & slot_taken & slot_active & slot_access_done;
  assign direct_skip = slot_taken & (!slot_active | slot_access_done);
  assign direct_cancel = slot_taken & slot_active & !slot_access_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_released <= 1'b0;
    end else if (slot_finished | (direct_decide & slot_taken & slot_active)) begin
      slot_released <= 1'b1;
    end else if (!slot_active) begin
      slot_released <= 1'b0;
    end
  end

  // configuration bus register
  logic bus_valid;
  logic bus_write;
  logic [13:0] bus_word;
  logic [31:0] bus_data;
  logic [3:0] bus_target;
  logic [9:0] bus_offset;

  // partition offsets in words
  always_comb begin
    if (hit_profile) begin
      bus_target = {2'd0, word[7:6]};
      bus_offset = {5'h02, word[4:0]};
    end else if (hit_length) begin
      bus_target = EGRESS_TARGET;
      bus_offset = {3'd1, select_index[6:0]};
    end else if (select_memory == 2'd2) begin
      bus_target = EGRESS_TARGET;
      bus_offset = {6'd0, data_word};
    end else if (select_memory == 2'd1) begin
      bus_target = {2'd0, select_bank};
      bus_offset = {6'h01, data_word};
    end else begin
      bus_target = {2'd0, select_bank};
      bus_offset = {6'h00, data_word};
    end
  end

  // direct access word: memory [1:0], write [4], cancel [5], index [16:8]
  logic direct_issue;
  logic [3:0] direct_target;
  logic [31:0] direct_word;

  assign direct_issue = direct_decide & !direct_skip;
  assign direct_target = (select_memory == 2'd2) ? EGRESS_TARGET : {2'd0, select_bank};
  assign direct_word = {15'd0, select_index, 2'd0, direct_cancel, command_write, 2'd0, select_memory};

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= (access_go & decoded_bus) | direct_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (access_go) begin
      bus_write <= access_write;
      bus_word <= {bus_target, bus_offset};
      bus_data <= access_data;
    end else if (direct_issue) begin
      bus_write <= 1'b1;
      bus_word <= {direct_target, DIRECT_OFFSET};
      bus_data <= direct_word;
    end
  end

  config_bus_t bus;

  always_comb begin
    bus.valid = bus_valid;
    bus.write = bus_write;
    bus.address = {bus_word, 2'd0};
    bus.write_data = bus_data;
  end

  assign config_bus = bus;

  // configuration slot, stepped with the pipeline
  logic gate_enable;
  logic pipe_clk;

  assign gate_enable = advance | rst;

  esq_clock_gate u_gate (
    .clk_in     (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .clk_out    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot_stage <= 5'd0;
    end else if (config_start) begin
      slot_active <= 1'b1;
      slot_stage <= 5'd0;
    end else if (slot_active) begin
      slot_active <= slot_stage != 5'(LAST_STAGE);
      slot_stage <= slot_stage + 5'd1;
    end
  end

  // The slot request is a register of its own because it sets in_ready. It falls
  // in the cycle that the dispatcher takes the slot, and it is withdrawn when
  // the command is made directly. A command that comes while a released slot
  // still runs asks for its slot once that one has ended.
  logic command_new;

  assign command_new = access_go & decoded_command & (access_state == ACCESS_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_request <= 1'b0;
    end else if (config_start & advance) begin
      config_request <= 1'b0;
    end else if (direct_start | (access_state == ACCESS_DIRECT)) begin
      config_request <= 1'b0;
    end else if ((command_new | ((access_state == ACCESS_COMMAND) & !slot_taken)) & !slot_active) begin
      config_request <= 1'b1;
    end
  end

  // fifth inputs of the crossbar, loaded one stage ahead of their registers
  logic slot_issues;

  assign slot_issues = slot_active & !slot_released;
  assign config_context = slot_issues & (slot_stage == 5'(CONTEXT_STAGE - 1)) & (select_memory == 2'd0);
  assign config_bucket = slot_issues & (slot_stage == 5'(BUCKET_STAGE - 1)) & (select_memory == 2'd1);
  assign config_write = command_write;
  assign config_bank = select_bank;
  assign config_index = select_index;

  // template access register
  // the egress registers the access again beside its memories, so it leaves
  // here a cycle ahead of the template read whose cycle it takes
  template_access_t template_register;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      template_register.valid <= 1'b0;
    end else begin
      template_register.valid <= slot_issues & (slot_stage == 5'(TEMPLATE_STAGE - 2)) & (select_memory == 2'd2);
    end
  end

  always_ff @(posedge pipe_clk) begin
    template_register.write <= command_write;
    template_register.index <= select_index[6:0];
  end

  assign template_access = template_register;

  // event registers
  // Event pulses come from registers on the pipeline clock and hold while the
  // pipeline is frozen, so each is taken only in a cycle that advances.
  logic [LANES-1:0][LANE_EVENTS-1:0] lane_events_seen;
  logic [EGRESS_EVENTS-1:0] egress_events_seen;
  logic framing_error_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_events_seen <= '0;
      egress_events_seen <= '0;
      framing_error_seen <= 1'b0;
    end else begin
      lane_events_seen <= lane_events & {(LANES * LANE_EVENTS){advance}};
      egress_events_seen <= egress_events & {EGRESS_EVENTS{advance}};
      framing_error_seen <= framing_error & advance;
    end
  end

  // counters
  function automatic logic [2:0] ones(input logic [LANES-1:0] pulses);
    logic [2:0] total;
    total = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + {2'd0, pulses[lane]};
    end
    return total;
  endfunction

  logic [LANE_EVENTS-1:0][LANES-1:0] lane_pulses;
  logic [2:0] increment [COUNTERS];

  always_comb begin
    for (int kind = 0; kind < LANE_EVENTS; kind++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_pulses[kind][lane] = lane_events_seen[lane][kind];
      end
    end
  end

  always_comb begin
    increment[0] = ones(lane_pulses[EV_PACKET]);
    increment[1] = {2'd0, egress_events_seen[EV_OUTPUT]};
    increment[2] = {2'd0, egress_events_seen[EV_MIRROR_OUT]};
    increment[3] = {2'd0, egress_events_seen[EV_RESET_OUT]};
    increment[4] = ones(lane_pulses[EV_DROPPED]);
    increment[5] = ones(lane_pulses[EV_RATE_EXTRA]);
    increment[6] = ones(lane_pulses[EV_MIRROR_EXTRA]);
    increment[7] = ones(lane_pulses[EV_REWRITE_ERROR]);
    increment[8] = {2'd0, egress_events_seen[EV_ENCAP_OVERFLOW]};
    increment[9] = ones(lane_pulses[EV_RESET_BAD]);
    increment[10] = ones(lane_pulses[EV_BAD_OPCODE]);
    increment[11] = {2'd0, framing_error_seen};
    increment[12] = ones(lane_pulses[EV_EXCEED]);
  end

  // the increment is added to the low three bits alone. their carry steps bits
  // 15 to 3, and the upper half steps when bits 15 to 3 are all ones as well,
  // so that no carry runs through the whole lower half.
  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      logic [3:0] bottom;
      bottom = {1'b0, counters[counter][2:0]} + {1'b0, increment[counter]};
      if (rst) begin
        counters[counter] <= 32'd0;
      end else begin
        counters[counter][2:0] <= bottom[2:0];
        if (bottom[3]) begin
          counters[counter][15:3] <= counters[counter][15:3] + 13'd1;
        end
        if (bottom[3] & (&counters[counter][15:3])) begin
          counters[counter][31:16] <= counters[counter][31:16] + 16'd1;
        end
      end
    end
  end

endmodule
