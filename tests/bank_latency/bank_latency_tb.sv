`timescale 1ns/1ps

module bank_latency_tb;
  import esq_pkg::*;

  localparam real CLK_PERIOD = 0.741;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 60;
  localparam int APB_RESET_CYCLES = 5;
  localparam int ROUNDS = 2;
  localparam int PACKETS = 16 * ROUNDS;
  localparam int RESPONSE_LIMIT = 40;
  localparam int APB_LIMIT = 200;
  localparam int DRAIN_LIMIT = 2000;

  localparam bit [19:0] REG_MEM_SELECT = 20'h00010;
  localparam bit [19:0] REG_MEM_COMMAND = 20'h00014;
  localparam bit [19:0] REG_MEM_DATA = 20'h00100;
  localparam int MEMORY_CONTEXT = 0;
  localparam int MEMORY_BUCKET = 1;
  localparam int COMMAND_WRITE = 1;

  // rows used in every bank
  localparam int RATE_ROW = 3;
  localparam int PLAIN_ROW = 7;
  localparam int BUCKET_ROW = 5;
  localparam int PROFILE = 1;
  localparam bit [15:0] ROW_MARK = 16'hC0DE;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic in_sop = 1'b0;
  logic [511:0] in_data = '0;
  logic [127:0] in_desc = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic out_sop;
  logic [767:0] out_data;
  logic [63:0] out_desc;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [19:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  esq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sop     (in_sop),
    .in_data    (in_data),
    .in_desc    (in_desc),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_sop    (out_sop),
    .out_data   (out_data),
    .out_desc   (out_desc),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(APB_PERIOD / 3.0);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // probes: request registers at the lane ports, response registers inside the lanes
  logic [LANES-1:0][CXQ_W-1:0] context_request;
  logic [LANES-1:0] context_response_valid;
  logic [LANES-1:0][CONTEXT_BITS-1:0] context_response_data;
  logic [LANES-1:0][PQ_W-1:0] policer_request;
  logic [LANES-1:0] verdict_valid;
  logic [LANES-1:0] lane_advance;

  assign context_request[0] = dut.u_lane0.cxq_out;
  assign context_request[1] = dut.u_lane1.cxq_out;
  assign context_request[2] = dut.u_lane2.cxq_out;
  assign context_request[3] = dut.u_lane3.cxq_out;
  assign context_response_valid[0] = dut.u_lane0.u_sequencer.response_valid;
  assign context_response_valid[1] = dut.u_lane1.u_sequencer.response_valid;
  assign context_response_valid[2] = dut.u_lane2.u_sequencer.response_valid;
  assign context_response_valid[3] = dut.u_lane3.u_sequencer.response_valid;
  assign context_response_data[0] = dut.u_lane0.u_sequencer.response_data;
  assign context_response_data[1] = dut.u_lane1.u_sequencer.response_data;
  assign context_response_data[2] = dut.u_lane2.u_sequencer.response_data;
  assign context_response_data[3] = dut.u_lane3.u_sequencer.response_data;
  assign policer_request[0] = dut.u_lane0.pq_out;
  assign policer_request[1] = dut.u_lane1.pq_out;
  assign policer_request[2] = dut.u_lane2.pq_out;
  assign policer_request[3] = dut.u_lane3.pq_out;
  assign verdict_valid[0] = dut.u_lane0.u_output.verdict_valid;
  assign verdict_valid[1] = dut.u_lane1.u_output.verdict_valid;
  assign verdict_valid[2] = dut.u_lane2.u_output.verdict_valid;
  assign verdict_valid[3] = dut.u_lane3.u_output.verdict_valid;
  assign lane_advance = dut.lane_advance;

  int errors = 0;

  function automatic void error(string text);
    errors++;
    $display("BANK LATENCY ERROR %s", text);
  endfunction

  // requests in flight
  typedef struct {
    int lane;
    int bank;
    int index;
    longint cycle;
  } request_t;

  request_t context_pending[$];
  request_t policer_pending[$];
  longint cycle = 0;
  bit armed = 1'b0;
  int outputs = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed && out_valid === 1'b1 && out_ready === 1'b1 && out_sop === 1'b1) outputs <= outputs + 1;
  end

  function automatic void sample(string plane, request_t request);
    $display("SAMPLE %s lane %0d bank %0d request %0d response %0d cycles %0d", plane, request.lane, request.bank,
             request.cycle, cycle, cycle - request.cycle);
  endfunction

  // registers are sampled at the falling edge, where cycle numbers the rising edge that loaded them
  always @(negedge clk) begin
    if (armed) begin
      if (lane_advance !== '1) error($sformatf("pipeline frozen at cycle %0d", cycle));

      for (int lane = 0; lane < LANES; lane++) begin
        context_request_t context_word;
        policer_request_t policer_word;
        context_word = context_request_t'(context_request[lane]);
        policer_word = policer_request_t'(policer_request[lane]);
        if ($isunknown(context_word.valid) || (context_word.valid && $isunknown(context_word.bank)))
          error($sformatf("unknown context request of lane %0d at cycle %0d", lane, cycle));
        else if (context_word.valid)
          context_pending.push_back('{lane, int'(context_word.bank), int'(context_word.index), cycle});
        if ($isunknown(policer_word.valid) || (policer_word.valid && $isunknown(policer_word.bank)))
          error($sformatf("unknown policer request of lane %0d at cycle %0d", lane, cycle));
        else if (policer_word.valid)
          policer_pending.push_back('{lane, int'(policer_word.bank), int'(policer_word.index), cycle});
      end

      // a context response carries the bank and index of its row
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(context_response_valid[lane])) begin
          error($sformatf("unknown context response valid in lane %0d at cycle %0d", lane, cycle));
        end else if (context_response_valid[lane]) begin
          logic [CONTEXT_BITS-1:0] row;
          int found;
          row = context_response_data[lane];
          found = -1;
          for (int entry = 0; entry < context_pending.size() && found < 0; entry++) begin
            if (context_pending[entry].lane == lane && context_pending[entry].cycle < cycle) found = entry;
          end
          if (found < 0) begin
            error($sformatf("context response in lane %0d at cycle %0d with no request", lane, cycle));
          end else if (row[63:48] !== ROW_MARK || int'(row[42:41]) != context_pending[found].bank
                       || int'(row[40:32]) != context_pending[found].index) begin
            error($sformatf("context response in lane %0d at cycle %0d carries row %h, expected bank %0d row %0d",
                            lane, cycle, row[63:32], context_pending[found].bank, context_pending[found].index));
            context_pending.delete(found);
          end else begin
            sample("context", context_pending[found]);
            context_pending.delete(found);
          end
        end
      end

      // verdicts carry no tag and are matched in each lane's request order
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(verdict_valid[lane])) begin
          error($sformatf("unknown verdict valid in lane %0d at cycle %0d", lane, cycle));
        end else if (verdict_valid[lane]) begin
          int found;
          found = -1;
          for (int entry = 0; entry < policer_pending.size() && found < 0; entry++) begin
            if (policer_pending[entry].lane == lane && policer_pending[entry].cycle < cycle) found = entry;
          end
          if (found < 0) begin
            error($sformatf("verdict in lane %0d at cycle %0d with no request", lane, cycle));
          end else begin
            sample("policer", policer_pending[found]);
            policer_pending.delete(found);
          end
        end
      end

      for (int entry = context_pending.size() - 1; entry >= 0; entry--) begin
        if (cycle - context_pending[entry].cycle > longint'(RESPONSE_LIMIT)) begin
          error($sformatf("no context response for lane %0d bank %0d requested at cycle %0d",
                          context_pending[entry].lane, context_pending[entry].bank, context_pending[entry].cycle));
          context_pending.delete(entry);
        end
      end
      for (int entry = policer_pending.size() - 1; entry >= 0; entry--) begin
        if (cycle - policer_pending[entry].cycle > longint'(RESPONSE_LIMIT)) begin
          error($sformatf("no verdict for lane %0d bank %0d requested at cycle %0d",
                          policer_pending[entry].lane, policer_pending[entry].bank, policer_pending[entry].cycle));
          policer_pending.delete(entry);
        end
      end
    end
  end

  // apb master
  task automatic apb_write(bit [19:0] address, bit [31:0] data);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_LIMIT) begin
      @(negedge apb_clk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      error($sformatf("apb write at %h never completed", address));
      finish_run();
    end
    if (apb_pslverr !== 1'b0) error($sformatf("apb write at %h ended with pslverr", address));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_row(int memory, int bank, int index, bit [255:0] row, int words);
    apb_write(REG_MEM_SELECT, 32'(memory) | (32'(bank) << 2) | (32'(index) << 8));
    for (int word = 0; word < words; word++) apb_write(REG_MEM_DATA + 20'(4 * word), row[32*word +: 32]);
    apb_write(REG_MEM_COMMAND, COMMAND_WRITE);
  endtask

  // contexts and buckets
  function automatic bit [255:0] context_row(int bank, int index, bit valid, bit rate);
    bit [255:0] row;
    row = '0;
    row[CTX_VALID] = valid;
    row[63:48] = ROW_MARK;
    row[42:41] = 2'(bank);
    row[40:32] = 9'(index);
    if (rate) row[CTX_ACTION0 +: ACTION_BITS] = 48'(OP_RATE) | (48'(BUCKET_ROW) << 4) | (48'(bank) << 13)
                                                 | (48'(PROFILE) << 15);
    return row;
  endfunction

  task automatic load_banks();
    for (int bank = 0; bank < LANES; bank++) begin
      write_row(MEMORY_CONTEXT, bank, RATE_ROW, context_row(bank, RATE_ROW, 1'b1, 1'b1), 8);
      write_row(MEMORY_CONTEXT, bank, PLAIN_ROW, context_row(bank, PLAIN_ROW, 1'b0, 1'b0), 8);
      write_row(MEMORY_BUCKET, bank, BUCKET_ROW, 256'h0001_0000, 2);
    end
  endtask

  // ingress driver
  task automatic send_beat(bit sop, bit [127:0] desc);
    bit taken;
    @(negedge clk);
    in_valid = 1'b1;
    in_sop = sop;
    in_desc = sop ? desc : '0;
    do begin
      #(CLK_PERIOD / 4.0);
      taken = in_ready === 1'b1;
      @(posedge clk);
      if (!taken) @(negedge clk);
    end while (!taken);
  endtask

  // four packets in a row share a bank and meet every lane, whatever lane the round robin starts from
  task automatic send_packets();
    for (int packet = 0; packet < PACKETS; packet++) begin
      bit [127:0] desc;
      int outer_bank;
      int inner_bank;
      outer_bank = (packet / 4) % LANES;
      inner_bank = (outer_bank + 2) % LANES;
      desc = '0;
      desc[DESC_SEQ +: 16] = 16'(packet);
      desc[DESC_OUTER +: 11] = {2'(outer_bank), 9'(RATE_ROW)};
      desc[DESC_INNER +: 11] = {2'(inner_bank), 9'(PLAIN_ROW)};
      desc[DESC_LENGTH +: 16] = 16'd64;
      send_beat(1'b1, desc);
      send_beat(1'b0, desc);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sop = 1'b0;
  endtask

  task automatic finish_run();
    $display("BANK LATENCY DONE packets %0d outputs %0d errors %0d", PACKETS, outputs, errors);
    $finish;
  endtask

  initial begin
    int waited;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (in_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      error("in_ready still low 100 cycles after reset");
      finish_run();
    end

    load_banks();
    repeat (50) @(negedge clk);

    armed = 1'b1;
    send_packets();

    waited = 0;
    while ((outputs < PACKETS || context_pending.size() != 0 || policer_pending.size() != 0)
           && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (outputs != PACKETS) error($sformatf("%0d outputs for %0d packets", outputs, PACKETS));
    repeat (RESPONSE_LIMIT + 2) @(negedge clk);
    armed = 1'b0;
    finish_run();
  end

  // watchdog
  initial begin
    #200000;
    error("watchdog: the run did not finish");
    finish_run();
  end

endmodule
