`timescale 1ns/1ps

module esq_tb;
  import esq_model::*;
  import esq_stimulus::*;

  // ports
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
  logic out_ready = 1'b0;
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
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  esq dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sop(in_sop),
    .in_data(in_data),
    .in_desc(in_desc),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sop(out_sop),
    .out_data(out_data),
    .out_desc(out_desc),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register map
  localparam bit [19:0] REG_ID = 20'h00000;
  localparam bit [19:0] REG_STATUS = 20'h00004;
  localparam bit [19:0] REG_MEM_SELECT = 20'h00010;
  localparam bit [19:0] REG_MEM_COMMAND = 20'h00014;
  localparam bit [19:0] REG_MEM_DATA = 20'h00100;
  localparam bit [19:0] REG_TEMPLATE_LENGTH = 20'h00180;
  localparam bit [19:0] REG_PROFILE = 20'h01000;
  localparam bit [19:0] REG_COUNTERS = 20'h00400;
  localparam bit [31:0] ID_VALUE = 32'h0e5a0001;

  localparam int MEMORY_CONTEXT = 0;
  localparam int MEMORY_BUCKET = 1;
  localparam int MEMORY_TEMPLATE = 2;
  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_READ = 2;

  localparam int APB_LIMIT_CYCLES = 600;

  // timing at the ports
  localparam int LATENCY_CYCLES = 35;
  localparam int IN_READY_FALL_CYCLES = 7;
  localparam int IN_READY_RISE_CYCLES = 12;
  localparam int PHASE_SETTLE_CYCLES = 16;

  // run settings
  real clk_period = 0.741;
  real apb_period = 10.0;
  real apb_phase = 3.0;
  int unsigned phase_seed = 1;
  longint cycle = 0;
  longint apb_cycle = 0;

  // clocks, the apb phase taken from the seed
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period < 0.1) clk_period = 0.741;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", phase_seed));
    apb_phase = 0.5 + real'((phase_seed * 7919) % 900) / 100.0;
    #(apb_phase);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  // the bench is a class because a simulator may copy a module task into every caller
  class esq_bench;
    string test_name = "workload";
    int unsigned seed = 1;
    int core_reset_cycles;
    int apb_reset_cycles = 4;

    esq_state model;
    esq_random random;

    int errors = 0;
    int max_errors = 12;
    int stop_errors = 400;
    string first_error = "";
    bit checks_armed = 0;
    bit finished = 0;
    bit trace = 0;

    // values for the ports, which module processes put on them
    bit drive_in_valid = 0;
    bit drive_in_sop = 0;
    bit [511:0] drive_in_data = '0;
    bit [127:0] drive_in_desc = '0;
    bit drive_out_ready = 0;
    bit drive_rst_n = 0;
    bit drive_apb_rst_n = 0;
    bit drive_apb_psel = 0;
    bit drive_apb_penable = 0;
    bit drive_apb_pwrite = 0;
    bit [19:0] drive_apb_paddr = '0;
    bit [31:0] drive_apb_pwdata = '0;
    bit trace_ports = 0;

    function new();
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("test=%s", test_name));
      trace = $test$plusargs("trace");
      void'($value$plusargs("max_errors=%d", max_errors));
      void'($value$plusargs("stop_errors=%d", stop_errors));
      trace_ports = $test$plusargs("ports");
      random = new(seed);
      model = new();
      for (int k = 0; k < 16; k++) template_base[32*k +: 32] = random.next();
      foreach (profile_loaded[bank, profile]) profile_loaded[bank][profile] = 0;
      foreach (template_lengths[index]) template_lengths[index] = 0;
      core_reset_cycles = $rtoi(40.0 / clk_period);
      if (core_reset_cycles * clk_period < 40.0) core_reset_cycles++;
      if (core_reset_cycles < 8) core_reset_cycles = 8;
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) first_error = text;
      if (errors <= max_errors) $display("MISMATCH cycle %0d: %s", cycle, text);
    endfunction

    // ingress driver and window tracker

    typedef struct {
      bit sop;
      bit [511:0] data;
      bit [127:0] desc;
      int gap;
      bit second;
    } ingress_item_t;

    ingress_item_t ingress_queue[$];
    bit presenting = 0;
    bit ingress_hold = 0;
    int gap_left = -1;
    int accepted_beats = 0;

    bit pending_beat0 = 0;
    bit pending_restart = 0;
    bit [511:0] pending_data;
    bit [127:0] pending_desc;
    longint pending_stamp;
    int slot_phase = -1;
    longint last_accept_edge = -1;
    longint last_sop_edge = -1;
    int windows_accepted = 0;
    int policed_packets = 0;

    // scoreboard
    esq_output expected_packets[$];
    esq_result expected_results[$];
    esq_output expected_copies[$];
    esq_output expected_origins[$];
    int outputs_seen = 0;
    int packets_seen = 0;
    int copies_seen = 0;
    longint first_output_edge = -1;
    longint last_packet_edge = -1;
    int outputs_to_last_packet = 0;
    int latency_reference = -1;
    int latency_min = 1 << 30;
    int latency_max = -1;
    int latency_samples = 0;
    bit latency_figures = 0;

    // egress monitor
    bit have_beat0 = 0;
    bit [767:0] beat0_data;
    bit [63:0] beat0_desc;
    longint beat0_edge;
    bit held_valid = 0;
    bit held_sop;
    logic [767:0] held_data;
    logic [63:0] held_desc;
    longint ready_low_edge = -1000;
    longint output_edges[$];

    // out_ready policy
    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_FOLLOW = 3;
    int ready_policy = READY_HIGH;
    int ready_percent = 60;
    longint ready_window_start = -1;
    longint ready_window_end = -1;
    bit seen_valid = 0;

    // core reset tracking
    bit core_reset_on = 0;
    bit awaiting_in_ready = 0;
    longint reset_assert_edge = -1000;
    longint reset_release_edge = -1000;
    realtime reset_release_time = 0.0;

    function void push_packet(esq_packet packet, int gap_before, int gap_inside);
      ingress_item_t item;
      item.sop = 1;
      item.data = packet.beat(0);
      item.desc = packet.descriptor();
      item.gap = gap_before;
      item.second = 0;
      ingress_queue.push_back(item);
      item.sop = 0;
      item.data = packet.beat(1);
      for (int k = 0; k < 4; k++) item.desc[32*k +: 32] = random.next();
      item.gap = gap_inside;
      item.second = 1;
      ingress_queue.push_back(item);
    endfunction

    function void push_stray(bit sop, int gap_before);
      ingress_item_t item;
      item.sop = sop;
      for (int k = 0; k < 16; k++) item.data[32*k +: 32] = random.next();
      for (int k = 0; k < 4; k++) item.desc[32*k +: 32] = random.next();
      item.gap = gap_before;
      item.second = 0;
      ingress_queue.push_back(item);
    endfunction

    function void complete_window(bit [511:0] beat1, longint clock_edge);
      esq_packet packet = new();
      esq_result result;
      packet.from_beats(pending_data, beat1, pending_desc);
      packet.stamp = pending_stamp;
      packet.epoch = model.epoch;
      result = model.process(packet);
      if (trace) $display("cycle %0d window seq %0d outer %0d.%0d inner %0d.%0d length %0d l3 %0d/%0d l4 %0d/%0d stamp %0d rates %0d outputs %0d",
                          cycle, packet.seq, packet.outer[10:9], packet.outer[8:0], packet.inner[10:9], packet.inner[8:0],
                          packet.length, packet.l3_offset, packet.l3_type, packet.l4_offset, packet.l4_type, packet.stamp,
                          result.rates.size(), result.outputs.size());
      if (trace) $display("  outer %h\n  inner %h", model.contexts[packet.outer[10:9]][packet.outer[8:0]],
                          model.contexts[packet.inner[10:9]][packet.inner[8:0]]);
      if (result.open_case) fail($sformatf("bench fault: seq %0d reached a case the bench must not send (%s)",
                                           packet.seq, result.reason));
      windows_accepted++;
      if (result.rates.size() > 0) policed_packets++;
      result.outputs[0].accept_cycle = pending_stamp;
      result.outputs[0].latency_valid = (clock_edge == pending_stamp + 1);
      result.outputs[0].restarted = pending_restart;
      result.outputs[0].released = 0;
      expected_packets.push_back(result.outputs[0]);
      expected_results.push_back(result);
      for (int k = 1; k < result.outputs.size(); k++) begin
        expected_copies.push_back(result.outputs[k]);
        expected_origins.push_back(result.outputs[0]);
      end
    endfunction

    // a freeze can shift the slot phase, so it is learnt again once out_ready has been high for a while
    function void check_slot_phase(longint clock_edge, bit [15:0] seq);
      if (clock_edge < ready_low_edge + PHASE_SETTLE_CYCLES) return;
      if (slot_phase < 0) slot_phase = int'(clock_edge % 2);
      else if (int'(clock_edge % 2) != slot_phase)
        fail($sformatf("first beat of seq %0d accepted in the second cycle of a slot", seq));
    endfunction

    function void accept_beat(ingress_item_t item, longint clock_edge);
      accepted_beats++;
      last_accept_edge = clock_edge;
      if (item.sop) begin
        last_sop_edge = clock_edge;
        if (pending_beat0) model.count_framing_error();
        else check_slot_phase(clock_edge, item.desc[15:0]);
        pending_restart = pending_beat0;
        pending_beat0 = 1;
        pending_data = item.data;
        pending_desc = item.desc;
        pending_stamp = clock_edge;
      end else if (pending_beat0) begin
        pending_beat0 = 0;
        complete_window(item.data, clock_edge);
      end else begin
        model.count_framing_error();
      end
    endfunction

    function void match_output(esq_output seen, longint clock_edge);
      string message;
      if (trace) $display("cycle %0d output %s", cycle, seen.describe());
      outputs_seen++;
      output_edges.push_back(clock_edge);
      if (first_output_edge < 0) first_output_edge = clock_edge;
      if (seen.kind == KIND_PACKET) begin
        esq_output expected;
        packets_seen++;
        last_packet_edge = clock_edge;
        outputs_to_last_packet = outputs_seen;
        if (expected_packets.size() == 0) begin
          fail($sformatf("unexpected packet output: %s", seen.describe()));
          return;
        end
        // a missing packet is reported once, and the queue moves on to the one that left
        for (int k = 1; k < expected_packets.size() && expected_packets[0].seq != seen.seq; k++) begin
          if (expected_packets[k].seq == seen.seq) begin
            for (int skip = 0; skip < k; skip++) begin
              fail($sformatf("packet seq %0d never left, seq %0d left in its place", expected_packets[0].seq, seen.seq));
              expected_packets[0].released = 1;
              void'(expected_packets.pop_front());
              void'(expected_results.pop_front());
            end
            break;
          end
        end
        expected = expected_packets.pop_front();
        void'(expected_results.pop_front());
        expected.released = 1;
        expected.output_edge = clock_edge;
        message = expected.compare(seen);
        if (message != "") fail($sformatf("packet seq %0d: %s", expected.seq, message));
        // a window whose first beat came where a second was expected may have waited for its slot
        if (expected.latency_valid && ready_low_edge < expected.accept_cycle - 16) begin
          int latency = int'(clock_edge - expected.accept_cycle);
          latency_samples++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency_reference < 0) latency_reference = latency;
          if (latency != LATENCY_CYCLES && !(expected.restarted && latency == LATENCY_CYCLES + 1))
            fail($sformatf("packet seq %0d latency %0d cycles, expected %0d%s", expected.seq, latency, LATENCY_CYCLES,
                           expected.restarted ? " or one more after a framing error" : ""));
        end
      end else begin
        int found = -1;
        copies_seen++;
        foreach (expected_copies[k]) begin
          if (found < 0 && expected_copies[k].seq == seen.seq && expected_copies[k].kind == seen.kind &&
              (seen.kind == KIND_RESET || expected_copies[k].session == seen.session)) found = k;
        end
        if (found < 0) begin
          fail($sformatf("unexpected copy: %s", seen.describe()));
          return;
        end
        if (!expected_origins[found].released)
          fail($sformatf("copy kind %0d seq %0d left before its original", seen.kind, seen.seq));
        for (int k = 0; k < found; k++) begin
          if (expected_origins[k] == expected_origins[found]) begin
            fail($sformatf("copy kind %0d seq %0d left ahead of the packet's kind %0d copy", seen.kind, seen.seq,
                           expected_copies[k].kind));
            break;
          end
        end
        message = expected_copies[found].compare(seen);
        if (message != "") fail($sformatf("copy kind %0d seq %0d: %s", seen.kind, seen.seq, message));
        expected_copies.delete(found);
        expected_origins.delete(found);
      end
    endfunction

    function void take_beat(longint clock_edge);
      // an output cut short is reported, and the beat that cut it taken as the next beat 0
      if (have_beat0 && out_sop === 1'b1) begin
        fail($sformatf("output with out_desc %h has no second beat", beat0_desc));
        have_beat0 = 0;
      end
      if (!have_beat0) begin
        if (out_sop !== 1'b1) begin
          fail($sformatf("output beat without out_sop where beat 0 was due (out_desc %h)", out_desc));
          return;
        end
        if ($isunknown(out_desc)) fail("unknown bits in out_desc");
        for (int k = 0; k < int'(out_desc[25:18]) && k < 96; k++) begin
          if ($isunknown(out_data[8*k +: 8])) begin
            fail($sformatf("unknown header byte %0d", k));
            break;
          end
        end
        have_beat0 = 1;
        beat0_data = out_data;
        beat0_desc = out_desc;
        beat0_edge = clock_edge;
      end else begin
        esq_output seen = new();
        have_beat0 = 0;
        if (out_desc !== 64'd0) fail($sformatf("out_desc %h on beat 1 of an output", out_desc));
        if (beat0_desc[63:61] != 3'd0) fail($sformatf("out_desc bits 63:61 set: %h", beat0_desc));
        seen.from_beats(beat0_data, out_data, beat0_desc);
        for (int k = 96; k < seen.header_length && k < 192; k++) begin
          if ($isunknown(out_data[8*(k-96) +: 8])) begin
            fail($sformatf("unknown header byte %0d", k));
            break;
          end
        end
        match_output(seen, beat0_edge);
      end
    endfunction

    // memory command among back-to-back packets
    bit command_watch = 0;
    bit command_write;
    int command_bank;
    int command_index;
    bit [31:0] command_tokens;
    bit [31:0] command_last;
    bit command_tokens_known;
    bit command_last_known;
    int command_slot_windows;
    longint command_slot_edge;
    int command_refusals;

    function void take_command();
      if (command_write) model.write_bucket(command_bank, command_index, command_tokens, command_last);
      else model.expected_bucket(command_bank, command_index, command_tokens, command_tokens_known, command_last,
                                 command_last_known);
    endfunction

    // while a memory command waits, the first beat offered in the first cycle of a slot is refused and the
    // command takes that slot, so every window accepted before the refusal is ahead of the command
    function void refused_first_beat(longint clock_edge);
      if (freeze_on_slot && command_slot_windows < 0) begin
        command_slot_windows = windows_accepted;
        command_slot_edge = clock_edge;
        command_refusals = 1;
        hold_output(clock_edge + freeze_slot_offset);
      end else if (command_slot_windows < 0) begin
        if (pending_beat0) fail("bench fault: a window was half accepted when the memory command took its slot");
        command_slot_windows = windows_accepted;
        command_slot_edge = clock_edge;
        command_refusals = 1;
        take_command();
      end else if (clock_edge == command_slot_edge + 2 * command_refusals) begin
        command_refusals++;
      end
    endfunction

    // one core cycle: drive after the falling edge, sample well before the rising edge
    task core_loop();
      forever begin
        longint clock_edge;
        @(negedge clk);

        // ingress
        if (!presenting && !ingress_hold && ingress_queue.size() > 0) begin
          if (gap_left < 0) gap_left = ingress_queue[0].gap;
          if (gap_left > 0) gap_left--;
          else presenting = 1;
        end
        drive_in_valid = presenting;
        if (presenting) begin
          drive_in_sop = ingress_queue[0].sop;
          drive_in_data = ingress_queue[0].data;
          drive_in_desc = ingress_queue[0].desc;
        end else begin
          drive_in_sop = 1'b0;
        end

        // egress
        case (ready_policy)
          READY_HIGH: drive_out_ready = 1'b1;
          READY_LOW: drive_out_ready = 1'b0;
          READY_RANDOM: drive_out_ready = random.chance(ready_percent);
          default: drive_out_ready = seen_valid;
        endcase
        if (cycle + 1 >= ready_window_start && cycle + 1 < ready_window_end) drive_out_ready = 1'b0;

        #(clk_period / 4.0);
        clock_edge = cycle + 1;

        if (trace_ports) $display("cycle %0d in_valid %b in_ready %b in_sop %b seq %0d out_valid %b out_ready %b out_sop %b",
                                  clock_edge, in_valid, in_ready, in_sop, in_desc[15:0], out_valid, out_ready, out_sop);

        // control outputs are never unknown once reset has acted
        if (checks_armed && ($isunknown(in_ready) || $isunknown(out_valid) || (out_valid && $isunknown(out_sop))))
          fail($sformatf("unknown control output: in_ready %b out_valid %b out_sop %b", in_ready, out_valid, out_sop));

        // a port behind a reset takes nothing
        if (core_reset_on && clock_edge >= reset_assert_edge + IN_READY_FALL_CYCLES && in_ready !== 1'b0)
          fail($sformatf("in_ready high %0d cycles after rst_n fell", clock_edge - reset_assert_edge + 1));
        if (!core_reset_on && clock_edge <= reset_release_edge + 2 && in_ready !== 1'b0)
          fail("in_ready high before the reset synchronizer could let go");
        if ((core_reset_on && clock_edge >= reset_assert_edge + 10) || (!core_reset_on && clock_edge <= reset_release_edge + 2)) begin
          if (out_valid !== 1'b0) fail("out_valid high while the core is in reset");
        end

        // in_ready back after a reset
        if (awaiting_in_ready && !core_reset_on) begin
          if (in_ready === 1'b1) begin
            awaiting_in_ready = 0;
            if (trace) $display("cycle %0d in_ready rose %0d cycles after rst_n", cycle, clock_edge - reset_release_edge + 1);
          end else if (clock_edge >= reset_release_edge + IN_READY_RISE_CYCLES) begin
            awaiting_in_ready = 0;
            fail($sformatf("in_ready still low %0d cycles after rst_n rose", IN_READY_RISE_CYCLES + 1));
          end
        end

        // a held beat stays as it was
        if (checks_armed && held_valid && !core_reset_on && clock_edge > reset_release_edge + 6) begin
          if (out_valid !== 1'b1) fail("out_valid dropped before its beat was taken");
          else if (out_sop !== held_sop || out_data !== held_data || out_desc !== held_desc)
            fail("output beat changed while out_ready was low");
        end
        held_valid = (out_valid === 1'b1) && !drive_out_ready;
        held_sop = out_sop;
        held_data = out_data;
        held_desc = out_desc;
        seen_valid = (out_valid === 1'b1);
        if (!drive_out_ready) begin
          ready_low_edge = clock_edge;
          slot_phase = -1;
        end

        if (resume_watch >= 0 && clock_edge >= resume_watch && out_valid !== 1'b1) begin
          output_low_edge = clock_edge;
          resume_watch = -1;
        end

        if (presenting && in_ready === 1'b1) begin
          accept_beat(ingress_queue.pop_front(), clock_edge);
          presenting = 0;
          gap_left = -1;
        end else if (presenting && command_watch && ingress_queue[0].sop && slot_phase >= 0 &&
                     int'(clock_edge % 2) == slot_phase) begin
          refused_first_beat(clock_edge);
        end
        // nothing before the power-on reset has acted is judged
        if (checks_armed && out_valid === 1'b1 && drive_out_ready) take_beat(clock_edge);

        @(posedge clk);
        cycle++;
        cycle_time = $realtime;
        // the run goes on past the printed mismatches, so that later checks and the figures are still seen
        if (errors > stop_errors && !finished) stop_run();
      end
    endtask

    // edge times, for bounds that mix the two clocks
    realtime cycle_time = 0;

    function realtime clock_time(longint clock_edge);
      return cycle_time + real'(clock_edge - cycle) * clk_period;
    endfunction

    function longint edge_after(realtime moment);
      longint clock_edge = cycle + 1;
      while (clock_time(clock_edge - 1) > moment + 1.0e-3) clock_edge--;
      while (clock_time(clock_edge) <= moment + 1.0e-3) clock_edge++;
      return clock_edge;
    endfunction

    // apb rising edges after the moment, up to the one that ended the last transfer
    function int apb_edges_after(realtime moment);
      int edges = 0;
      for (realtime rising = apb_last_end_time; rising > moment + 1.0e-3; rising -= apb_period) edges++;
      return edges;
    endfunction

    // waits

    task next_cycle(int count = 1);
      repeat (count) @(posedge clk);
      #(clk_period * 0.1);
    endtask

    task next_apb_cycle(int count = 1);
      repeat (count) @(posedge apb_clk);
      #1.0;
    endtask

    function bit traffic_idle();
      return ingress_queue.size() == 0 && !presenting && expected_packets.size() == 0 && expected_copies.size() == 0;
    endfunction

    task drain(int limit = 4000);
      int waited = 0;
      while (!traffic_idle() && waited < limit) begin
        next_cycle();
        waited++;
      end
      if (!traffic_idle()) begin
        if (ingress_queue.size() > 0) fail($sformatf("%0d ingress beats never accepted", ingress_queue.size()));
        foreach (expected_packets[k]) begin
          if (k < 4) fail($sformatf("expected packet seq %0d never left", expected_packets[k].seq));
        end
        foreach (expected_copies[k]) begin
          if (k < 4) fail($sformatf("expected copy kind %0d seq %0d never left", expected_copies[k].kind,
                                    expected_copies[k].seq));
        end
        stop_run();
      end
      next_cycle(12);
    endtask

    task wait_accepted(int beats);
      int waited = 0;
      while (accepted_beats < beats && waited < 4000) begin
        next_cycle();
        waited++;
      end
      if (accepted_beats < beats) begin
        fail("in_ready never let the bench's beats in");
        stop_run();
      end
    endtask

    // apb master

    int apb_transfers = 0;
    int apb_transfer_cycles = 0;
    bit [31:0] apb_last_data;
    bit apb_last_error;
    bit apb_last_done;
    int apb_last_cycles;
    realtime apb_last_setup_time;
    realtime apb_last_end_time;
    bit apb_claimed = 0;

    // A transfer that follows at once starts its setup phase in the cycle after the last one completed,
    // as APB allows, which saves the idle cycle that the bus would otherwise spend between them.
    task apb_access(bit write, bit [19:0] address, bit [31:0] data);
      int waited = 0;
      longint start;
      apb_last_done = 0;
      apb_last_error = 0;
      apb_last_data = 32'd0;
      @(negedge apb_clk);
      apb_claimed = 1;
      if (!drive_apb_rst_n) return;
      start = apb_cycle;
      apb_last_setup_time = $realtime + apb_period / 2.0;
      drive_apb_psel = 1'b1;
      drive_apb_penable = 1'b0;
      drive_apb_pwrite = write;
      drive_apb_paddr = address;
      drive_apb_pwdata = write ? data : random.next();
      @(negedge apb_clk);
      if (!drive_apb_rst_n) return;
      drive_apb_penable = 1'b1;
      forever begin
        #(apb_period / 4.0);
        if (!drive_apb_rst_n) return;
        if (checks_armed && $isunknown(apb_pready)) fail("unknown apb_pready");
        if (apb_pready === 1'b1) begin
          if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
            fail($sformatf("unknown apb response at %h", address));
          apb_last_data = apb_prdata;
          apb_last_error = apb_pslverr;
          apb_last_done = 1;
          apb_last_cycles = int'(apb_cycle - start) + 1;
          apb_last_end_time = $realtime + apb_period / 4.0;
          apb_transfers++;
          apb_transfer_cycles += apb_last_cycles;
          apb_claimed = 0;
          fork
            begin
              @(negedge apb_clk);
              if (!apb_claimed) begin
                drive_apb_psel = 1'b0;
                drive_apb_penable = 1'b0;
              end
            end
          join_none
          return;
        end
        waited++;
        if (waited > APB_LIMIT_CYCLES) begin
          fail($sformatf("apb %s at %h never completed", write ? "write" : "read", address));
          stop_run();
        end
        @(negedge apb_clk);
        if (!drive_apb_rst_n) return;
      end
    endtask

    task apb_write(bit [19:0] address, bit [31:0] data);
      apb_access(1, address, data);
      if (apb_last_done && apb_last_error) fail($sformatf("apb write at %h ended with pslverr", address));
    endtask

    task apb_read(bit [19:0] address, output bit [31:0] data);
      apb_access(0, address, 32'd0);
      if (apb_last_done && apb_last_error) fail($sformatf("apb read at %h ended with pslverr", address));
      data = apb_last_data;
    endtask

    task apb_expect(bit [19:0] address, bit [31:0] value, string what);
      bit [31:0] data;
      apb_read(address, data);
      if (data != value) fail($sformatf("%s at %h: expected %h read %h", what, address, value, data));
    endtask

    // configuration through the assembly registers

    bit [31:0] assembly[3][4][16];
    bit assembly_known[3][4][16];
    bit [31:0] selection;
    bit selection_known = 0;

    function void forget_assembly();
      foreach (assembly_known[memory, bank, word]) assembly_known[memory][bank][word] = 0;
      selection_known = 0;
    endfunction

    task select_row(int memory, int bank, int index);
      bit [31:0] value = (32'(index) << 8) | (32'(bank) << 2) | 32'(memory);
      if (selection_known && selection == value) return;
      apb_write(REG_MEM_SELECT, value);
      selection = value;
      selection_known = 1;
    endtask

    task fill_words(int memory, int bank, bit [31:0] words[16], int count);
      int slot = (memory == MEMORY_TEMPLATE) ? 0 : bank;
      for (int k = 0; k < count; k++) begin
        if (!assembly_known[memory][slot][k] || assembly[memory][slot][k] != words[k]) begin
          apb_write(REG_MEM_DATA + 20'(4 * k), words[k]);
          assembly[memory][slot][k] = words[k];
          assembly_known[memory][slot][k] = 1;
        end
      end
    endtask

    task write_context(int bank, int index, bit [255:0] row);
      bit [31:0] words[16];
      for (int k = 0; k < 8; k++) words[k] = row[32*k +: 32];
      select_row(MEMORY_CONTEXT, bank, index);
      fill_words(MEMORY_CONTEXT, bank, words, 8);
      apb_write(REG_MEM_COMMAND, COMMAND_WRITE);
      model.write_context(bank, index, row);
    endtask

    task write_bucket(int bank, int index, bit [31:0] tokens, bit [31:0] last);
      bit [31:0] words[16];
      words[0] = tokens;
      words[1] = last;
      select_row(MEMORY_BUCKET, bank, index);
      fill_words(MEMORY_BUCKET, bank, words, 2);
      apb_write(REG_MEM_COMMAND, COMMAND_WRITE);
      model.write_bucket(bank, index, tokens, last);
    endtask

    // words past the template's length keep what the assembly register holds
    task write_template(int index, bit [511:0] row, int length);
      bit [31:0] words[16];
      bit [511:0] written;
      int needed = (length > 16) ? (length + 3) / 4 : 4;
      for (int k = 0; k < 16; k++) begin
        words[k] = row[32*k +: 32];
        if (k >= needed && assembly_known[MEMORY_TEMPLATE][0][k]) words[k] = assembly[MEMORY_TEMPLATE][0][k];
      end
      select_row(MEMORY_TEMPLATE, 0, index);
      fill_words(MEMORY_TEMPLATE, 0, words, 16);
      apb_write(REG_MEM_COMMAND, COMMAND_WRITE);
      apb_write(REG_TEMPLATE_LENGTH, 32'(length));
      for (int k = 0; k < 16; k++) written[32*k +: 32] = words[k];
      model.write_template(index, written);
      model.template_length[index] = length;
      template_lengths[index] = length;
    endtask

    task write_profile(int bank, int profile, int rate, bit drop, int shift, bit [31:0] burst);
      bit [19:0] address = REG_PROFILE + 20'(256 * bank + 8 * profile);
      apb_write(address, {11'd0, 4'(shift), drop, 16'(rate)});
      apb_write(address + 20'd4, burst);
      model.write_profile(bank, profile, 16'(rate), drop, 4'(shift), burst);
    endtask

    // every word, or every third one to save transfers
    task check_context(int bank, int index, int step = 1);
      bit [31:0] data;
      select_row(MEMORY_CONTEXT, bank, index);
      apb_write(REG_MEM_COMMAND, COMMAND_READ);
      for (int k = 0; k < 8; k++) assembly_known[MEMORY_CONTEXT][bank][k] = 0;
      for (int k = 0; k < 8; k += step) begin
        apb_read(REG_MEM_DATA + 20'(4 * k), data);
        assembly[MEMORY_CONTEXT][bank][k] = data;
        assembly_known[MEMORY_CONTEXT][bank][k] = 1;
        if (model.context_known[bank][index] && data != model.contexts[bank][index][32*k +: 32])
          fail($sformatf("context %0d.%0d word %0d read back %h, written %h", bank, index, k, data,
                         model.contexts[bank][index][32*k +: 32]));
      end
    endtask

    task check_bucket(int bank, int index);
      bit [31:0] tokens;
      bit [31:0] last;
      string message;
      select_row(MEMORY_BUCKET, bank, index);
      apb_write(REG_MEM_COMMAND, COMMAND_READ);
      apb_read(REG_MEM_DATA, tokens);
      apb_read(REG_MEM_DATA + 20'd4, last);
      assembly[MEMORY_BUCKET][bank][0] = tokens;
      assembly[MEMORY_BUCKET][bank][1] = last;
      assembly_known[MEMORY_BUCKET][bank][0] = 1;
      assembly_known[MEMORY_BUCKET][bank][1] = 1;
      message = model.check_bucket(bank, index, tokens, last);
      if (message != "") fail(message);
    endtask

    // the words that hold the template's bytes
    task check_template(int index);
      bit [31:0] data;
      int words = (template_lengths[index] > 16) ? (template_lengths[index] + 3) / 4 : 4;
      if (words > 16) words = 16;
      select_row(MEMORY_TEMPLATE, 0, index);
      apb_write(REG_MEM_COMMAND, COMMAND_READ);
      for (int k = 0; k < 16; k++) assembly_known[MEMORY_TEMPLATE][0][k] = 0;
      for (int k = 0; k < words; k++) begin
        apb_read(REG_MEM_DATA + 20'(4 * k), data);
        assembly[MEMORY_TEMPLATE][0][k] = data;
        assembly_known[MEMORY_TEMPLATE][0][k] = 1;
        if (model.template_known[index] && data != model.templates[index][32*k +: 32])
          fail($sformatf("template %0d word %0d read back %h, written %h", index, k, data,
                         model.templates[index][32*k +: 32]));
      end
      apb_expect(REG_TEMPLATE_LENGTH, 32'(model.template_length[index]), $sformatf("template %0d length", index));
    endtask

    // the words that a write changed, read back through a memory command
    task check_template_words(int index, int words[$]);
      bit [31:0] data;
      select_row(MEMORY_TEMPLATE, 0, index);
      apb_write(REG_MEM_COMMAND, COMMAND_READ);
      for (int k = 0; k < 16; k++) assembly_known[MEMORY_TEMPLATE][0][k] = 0;
      foreach (words[k]) begin
        apb_read(REG_MEM_DATA + 20'(4 * words[k]), data);
        if (data != model.templates[index][32*words[k] +: 32])
          fail($sformatf("template %0d word %0d read back %h, written %h", index, words[k], data,
                         model.templates[index][32*words[k] +: 32]));
      end
    endtask

    task check_counters();
      bit [31:0] data;
      for (int k = 0; k < COUNTERS; k++) begin
        apb_read(REG_COUNTERS + 20'(4 * k), data);
        if (data != model.counters[k])
          fail($sformatf("counter %s: expected %0d read %0d", counter_name(k), model.counters[k], data));
      end
    endtask

    // resets

    task flush_after_reset();
      foreach (expected_results[k]) model.lose(expected_results[k]);
      expected_packets.delete();
      expected_results.delete();
      expected_copies.delete();
      expected_origins.delete();
      have_beat0 = 0;
      pending_beat0 = 0;
      held_valid = 0;
      slot_phase = -1;
      model.core_reset();
      forget_assembly();
    endtask

    // while the core is in reset the bench offers the given packet, which must be taken in the first free cycle
    task core_reset(esq_packet waiting = null);
      next_cycle();
      drive_rst_n = 1'b0;
      core_reset_on = 1;
      reset_assert_edge = cycle + 1;
      next_cycle(10);
      ingress_queue.delete();
      presenting = 0;
      gap_left = -1;
      if (waiting != null) push_packet(waiting, 0, 0);
      next_cycle(core_reset_cycles - 10);
      drive_rst_n = 1'b1;
      core_reset_on = 0;
      reset_release_edge = cycle + 1;
      reset_release_time = $realtime;
      awaiting_in_ready = 1;
      flush_after_reset();
    endtask

    task apb_reset();
      @(posedge apb_clk);
      #1.0;
      drive_apb_rst_n = 1'b0;
      drive_apb_psel = 1'b0;
      drive_apb_penable = 1'b0;
      next_apb_cycle(apb_reset_cycles);
      drive_apb_rst_n = 1'b1;
    endtask

    task both_resets(esq_packet waiting = null);
      fork
        apb_reset();
        core_reset(waiting);
      join
    endtask

    task power_on();
      drive_rst_n = 1'b0;
      drive_apb_rst_n = 1'b0;
      core_reset_on = 1;
      reset_assert_edge = 0;
      next_apb_cycle(apb_reset_cycles + 2);
      next_cycle(2);
      drive_apb_rst_n = 1'b1;
      drive_rst_n = 1'b1;
      core_reset_on = 0;
      reset_release_edge = cycle + 1;
      reset_release_time = $realtime;
      awaiting_in_ready = 1;
      next_cycle(8);
      checks_armed = 1;
      forget_assembly();
      apb_expect(REG_ID, ID_VALUE, "ID");
      apb_expect(REG_STATUS, 32'd1, "STATUS after reset");
    endtask

    // traffic setup shared by the runs

    localparam int TEMPLATE_VXLAN = 0;
    localparam int TEMPLATE_IPV6 = 1;
    localparam int TEMPLATE_GENEVE = 2;
    localparam int TEMPLATE_VLAN = 3;

    esq_flow flows[$];
    esq_flow safe_flow;
    esq_bucket_use bucket_uses[$];
    int tunnel_templates[$];
    int sessions = 4;
    bit [15:0] next_seq = 16'd1;
    int profile_rates[4][16];
    int profile_shifts[4][16];
    bit profile_drops[4][16];
    bit [31:0] profile_bursts[4][16];
    bit profile_loaded[4][16];
    int used_rows[4][$];
    int template_lengths[TEMPLATES];
    bit [10:0] invalid_handle;

    typedef struct {
      int bank;
      int index;
      int layout;
    } placed_t;

    int used_buckets[4][$];

    function bit listed(int list[$], int value);
      for (int k = 0; k < list.size(); k++) if (list[k] == value) return 1;
      return 0;
    endfunction

    // row 0 stays out of use: a command held over a core reset may land there if the selection is cleared
    function int free_row(int bank);
      int index = random.range(1, 511);
      while (listed(used_rows[bank], index)) index = random.range(1, 511);
      used_rows[bank].push_back(index);
      return index;
    endfunction

    function int free_bucket(int bank);
      int index = random.range(0, 511);
      while (listed(used_buckets[bank], index)) index = random.range(0, 511);
      used_buckets[bank].push_back(index);
      return index;
    endfunction

    // templates differ from one base in a few words, so that loading them takes few transfers
    bit [511:0] template_base;

    function bit [511:0] tunnel_template(int kind);
      bit [511:0] row = template_base;
      row[8*0 +: 8] = row[8*0 +: 8] & 8'hfe;
      row[32*11 +: 32] = random.next();
      if (kind == TEMPLATE_IPV6) begin
        row[8*12 +: 8] = 8'h86;
        row[8*13 +: 8] = 8'hdd;
        row[8*14 +: 8] = 8'h60;
        row[8*20 +: 8] = 8'd17;
      end else if (kind == TEMPLATE_VLAN) begin
        row[8*12 +: 8] = 8'h81;
        row[8*13 +: 8] = 8'h00;
        row[8*14 +: 8] = row[8*14 +: 8] & 8'h0f;
      end else begin
        row[8*12 +: 8] = 8'h08;
        row[8*13 +: 8] = 8'h00;
        row[8*14 +: 8] = 8'h45;
        row[8*23 +: 8] = 8'd17;
      end
      return row;
    endfunction

    // mirror templates carry a link header only, except every fourth session's
    function bit [511:0] mirror_template(int session);
      bit [511:0] row = template_base;
      if (session % 4 == 3) return tunnel_template(TEMPLATE_VXLAN);
      row[32*4 +: 32] = random.next();
      row[8*12 +: 8] = 8'h81;
      row[8*13 +: 8] = 8'h00;
      row[8*14 +: 8] = row[8*14 +: 8] & 8'h3f;
      return row;
    endfunction

    function int mirror_length(int session);
      case (session % 4)
        0: return 14;
        1: return 18;
        2: return 22;
        default: return 50;
      endcase
    endfunction

    task load_profile(int bank, int profile, int rate, bit drop, int shift, bit [31:0] burst);
      profile_rates[bank][profile] = rate;
      profile_shifts[bank][profile] = shift;
      profile_drops[bank][profile] = drop;
      profile_bursts[bank][profile] = burst;
      profile_loaded[bank][profile] = 1;
      write_profile(bank, profile, rate, drop, shift, burst);
    endtask

    task load_templates(int mirror_sessions, bit ipv6 = 1);
      write_template(TEMPLATE_VXLAN, tunnel_template(TEMPLATE_VXLAN), 50);
      write_template(TEMPLATE_VLAN, tunnel_template(TEMPLATE_VLAN), 18);
      tunnel_templates = '{TEMPLATE_VXLAN, TEMPLATE_VLAN};
      if (ipv6) begin
        write_template(TEMPLATE_IPV6, tunnel_template(TEMPLATE_IPV6), 62);
        tunnel_templates.push_back(TEMPLATE_IPV6);
      end
      sessions = mirror_sessions;
      for (int session = 0; session < mirror_sessions; session++) begin
        write_template(MIRROR_TEMPLATE_BASE + session, mirror_template(session), mirror_length(session));
      end
    endtask

    // two profiles and two buckets in every bank, buckets full
    task load_buckets(int per_bank);
      for (int bank = 0; bank < 4; bank++) begin
        load_profile(bank, 0, 6, 0, 0, 32'd20000);
        if (per_bank > 1) load_profile(bank, 1, 5, 1, 2, 32'd4000);
        for (int k = 0; k < per_bank; k++) begin
          esq_bucket_use bucket = new();
          bucket.bank = bank;
          bucket.index = free_bucket(bank);
          bucket.profile = k % 2;
          bucket_uses.push_back(bucket);
          write_bucket(bank, bucket.index, profile_bursts[bank][bucket.profile], 32'd0);
        end
      end
    endtask

    // registers again after a core reset, and buckets full
    task reload_after_reset();
      foreach (profile_loaded[bank, profile]) begin
        if (profile_loaded[bank][profile])
          write_profile(bank, profile, profile_rates[bank][profile], profile_drops[bank][profile],
                        profile_shifts[bank][profile], profile_bursts[bank][profile]);
      end
      for (int index = 0; index < TEMPLATES; index++) begin
        if (model.template_known[index] && template_lengths[index] > 0) begin
          select_row(MEMORY_TEMPLATE, 0, index);
          apb_write(REG_TEMPLATE_LENGTH, 32'(template_lengths[index]));
          model.template_length[index] = template_lengths[index];
        end
      end
      foreach (bucket_uses[k]) begin
        write_bucket(bucket_uses[k].bank, bucket_uses[k].index, profile_bursts[bucket_uses[k].bank][bucket_uses[k].profile],
                     random.next());
      end
    endtask

    task remember_template_lengths();
      foreach (template_lengths[index]) template_lengths[index] = model.template_length[index];
    endtask

    // a flow is kept only when the model can give every outcome for packets of it
    function bit flow_usable(esq_flow flow);
      int lengths[3];
      lengths[0] = flow.layout.header_end() + 2;
      lengths[1] = 128;
      lengths[2] = 1500;
      if (lengths[0] < 60) lengths[0] = 60;
      foreach (lengths[k]) begin
        esq_packet packet = make_packet(random, flow.layout, lengths[k], 16'd0, flow.outer, flow.inner);
        esq_result result = model.evaluate(packet);
        if (result.open_case) return 0;
      end
      return 1;
    endfunction

    // contexts in every bank, and flows that pair contexts of one layout
    task load_flows(esq_mix mix, int contexts_per_bank, int flow_count, int layouts[$]);
      placed_t placed[$];
      int invalid_bank = random.range(0, 3);
      int invalid_index = free_row(invalid_bank);
      esq_bucket_use buckets[$];
      foreach (bucket_uses[k]) buckets.push_back(bucket_uses[k]);
      invalid_handle = handle(invalid_bank, invalid_index);

      // an invalid context with live words in it
      write_context(invalid_bank, invalid_index,
                    context_row(0, 8'hff, 1, 1, 7'd0, word_drop(), word_mirror(1), word_overwrite(0, 4, 32'hffffffff),
                                word_reset()));

      for (int bank = 0; bank < 4; bank++) begin
        for (int k = 0; k < contexts_per_bank; k++) begin
          placed_t entry;
          esq_layout layout;
          entry.bank = bank;
          entry.index = free_row(bank);
          entry.layout = layouts[random.range(0, layouts.size() - 1)];
          layout = new(entry.layout);
          write_context(bank, entry.index, random_context(random, layout, mix, buckets, sessions, tunnel_templates));
          placed.push_back(entry);
        end
      end

      for (int attempt = 0; attempt < 40 * flow_count && flows.size() < flow_count; attempt++) begin
        esq_flow flow = new();
        placed_t outer = placed[random.range(0, placed.size() - 1)];
        placed_t inner = placed[random.range(0, placed.size() - 1)];
        flow.layout = new(outer.layout);
        flow.outer = handle(outer.bank, outer.index);
        if (random.chance(mix.invalid_inner) || inner.layout != outer.layout) flow.inner = invalid_handle;
        else flow.inner = handle(inner.bank, inner.index);
        if (flow_usable(flow)) flows.push_back(flow);
      end
      if (flows.size() == 0) begin
        fail("bench fault: no usable flow");
        stop_run();
      end
    endtask

    // copies that packets of the flow ask for, at most, over a few samples
    function int flow_copies(esq_flow flow);
      int most = 0;
      for (int k = 0; k < 4; k++) begin
        esq_packet packet = make_packet(random, flow.layout, 200, 16'd0, flow.outer, flow.inner);
        esq_result result;
        packet.data[flow.layout.l4 + 13][2] = 0;
        result = model.evaluate(packet);
        if (result.outputs.size() - 1 > most) most = result.outputs.size() - 1;
      end
      return most;
    endfunction

    // a packet of the flow that the model can predict
    function esq_packet flow_packet(esq_flow flow, int length = -1);
      for (int attempt = 0; attempt < 30; attempt++) begin
        int size = (length > 0) ? length : pick_length(random, flow.layout, flow.short_percent);
        esq_packet packet = make_packet(random, flow.layout, size, next_seq, flow.outer, flow.inner);
        esq_result result = model.evaluate(packet);
        if (!result.open_case) begin
          next_seq++;
          return packet;
        end
      end
      fail("bench fault: no predictable packet for a flow");
      return null;
    endfunction

    function void send(esq_flow flow, int gap_before = 0, int gap_inside = 0, int length = -1);
      esq_packet packet = flow_packet(flow, length);
      if (packet != null) push_packet(packet, gap_before, gap_inside);
    endfunction

    function void send_random(int count, int gap_percent = 0);
      for (int k = 0; k < count; k++) begin
        int choice = random.range(0, flows.size() - 1);
        int gap = random.chance(gap_percent) ? random.range(1, 3) : 0;
        send(flows[choice], gap, 0);
      end
    endfunction

    // no encapsulation and no mirror, so that it is predictable before registers are loaded again
    task make_safe_flow();
      int bank = 0;
      int index = free_row(bank);
      esq_bucket_use bucket = bucket_uses[0];
      esq_layout layout = new(LAYOUT_IPV4_TCP);
      write_context(bank, index, context_row(1, 8'd77, 1, 0, 7'd0, word_rate(bucket.bank, bucket.index, bucket.profile),
                                             word_overwrite(layout.l3 + 8, 1, 32'h3f), word_reset(), word_nop()));
      safe_flow = new();
      safe_flow.layout = layout;
      safe_flow.outer = handle(bank, index);
      safe_flow.inner = invalid_handle;
    endtask

    task standard_setup(esq_mix mix, int contexts_per_bank, int flow_count, int mirror_sessions = 4,
                        int buckets_per_bank = 2, bit ipv6_template = 1);
      int layouts[$] = '{LAYOUT_IPV4_TCP, LAYOUT_VLAN_IPV4_TCP, LAYOUT_IPV4_UDP, LAYOUT_IPV6_TCP, LAYOUT_IPV6_UDP,
                         LAYOUT_MPLS, LAYOUT_IPV4_OPTIONS_TCP, LAYOUT_IPV4_ICMP};
      load_templates(mirror_sessions, ipv6_template);
      load_buckets(buckets_per_bank);
      load_flows(mix, contexts_per_bank, flow_count, layouts);
      make_safe_flow();
      remember_template_lengths();
    endtask

    // end of a run

    task stop_run();
      if (finished) return;
      finished = 1;
      $display("outputs %0d (packets %0d, copies %0d), windows %0d, latency %0d..%0d over %0d packets",
               outputs_seen, packets_seen, copies_seen, windows_accepted, latency_min, latency_max, latency_samples);
      $display("apb: %0d transfers, %0d apb cycles", apb_transfers, apb_transfer_cycles);
      $display("FIGURE cycles %0d", cycle);
      if (errors > 0) $display("BENCH FAIL %s: %0d mismatches, first: %s", test_name, errors, first_error);
      else $display("BENCH PASS");
      $finish;
    endtask

    task finish_run();
      drain();
      next_cycle(40);
      if (have_beat0) fail("half an output at the end of the run");
      check_counters();
      stop_run();
    endtask

    // runs

    // a flow on contexts written for it; the inner handle is the invalid context unless given
    task add_flow(output esq_flow flow, input int layout, input int outer_bank, input bit [255:0] outer_row,
                            input int inner_bank = -1, input bit [255:0] inner_row = 256'd0);
      int outer_index = free_row(outer_bank);
      flow = new();
      flow.layout = new(layout);
      write_context(outer_bank, outer_index, outer_row);
      flow.outer = handle(outer_bank, outer_index);
      flow.inner = invalid_handle;
      if (inner_bank >= 0) begin
        int inner_index = free_row(inner_bank);
        write_context(inner_bank, inner_index, inner_row);
        flow.inner = handle(inner_bank, inner_index);
      end
      if (!flow_usable(flow)) fail($sformatf("bench fault: directed flow on %0d.%0d has open outcomes", outer_bank,
                                             outer_index));
    endtask

    task send_flow(esq_flow flow, int count, int gap_percent = 0, int length = -1);
      for (int k = 0; k < count; k++) begin
        int gap = random.chance(gap_percent) ? random.range(1, 6) : 0;
        send(flow, gap, 0, length);
      end
    endtask

    task expect_in_ready_after_reset();
      int waited = 0;
      while (in_ready !== 1'b1 && waited < 24) begin
        next_cycle();
        waited++;
      end
      if (in_ready !== 1'b1) fail("in_ready still low 24 cycles after the core reset ended");
    endtask


    task run_workload();
      esq_mix mix = new();
      esq_flow plain[$];
      esq_flow copying[$];
      esq_flow flow;
      esq_layout layout = new(LAYOUT_IPV4_TCP);
      int outputs_before;
      int packets_before;
      int mirrors_before;
      int resets_before;
      int policed_before;
      int outputs;
      int packets;
      real span;
      real egress_rate;
      real ingress_rate;
      mix.reset = 4;
      mix.mirror = 4;
      mix.rate = 35;
      mix.drop = 1;
      mix.bad = 0;
      mix.insert = 6;
      mix.delete = 4;
      standard_setup(mix, 3, 24);

      // about one packet in eight asks for a copy
      foreach (flows[k]) begin
        if (flow_copies(flows[k]) > 0) copying.push_back(flows[k]);
        else plain.push_back(flows[k]);
      end
      add_flow(flow, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd9, 1, 1, 7'(TEMPLATE_VXLAN), word_rate(bucket_uses[2].bank,
               bucket_uses[2].index, bucket_uses[2].profile), word_mirror(1), word_overwrite(layout.l3 + 8, 1, 32'h3f),
               word_nop()));
      copying.push_back(flow);
      add_flow(flow, LAYOUT_VLAN_IPV4_TCP, 2, context_row(1, 8'd10, 1, 0, 7'd0, word_reset(), word_rate(bucket_uses[5].bank,
               bucket_uses[5].index, bucket_uses[5].profile), word_nop(), word_nop()));
      copying.push_back(flow);
      if (plain.size() == 0) plain = copying;
      remember_template_lengths();
      drain();

      // measurement over the sustained part only
      outputs_before = outputs_seen;
      packets_before = windows_accepted;
      mirrors_before = model.counters[COUNT_MIRRORS];
      resets_before = model.counters[COUNT_RESETS];
      policed_before = policed_packets;
      first_output_edge = -1;
      for (int k = 0; k < 520; k++) begin
        if (random.chance(12)) send(copying[random.range(0, copying.size() - 1)]);
        else send(plain[random.range(0, plain.size() - 1)]);
      end
      drain();

      // every output up to the last packet output counts, copies included, because each takes a slot;
      // the copies of the last packets follow idle slots once the source stops, so they are left out.
      // copies are about a tenth of the outputs in this mix, so the ingress rate stays that much lower
      outputs = outputs_to_last_packet - outputs_before;
      packets = windows_accepted - packets_before;
      span = real'(last_packet_edge - first_output_edge);
      egress_rate = 1350.0 * (outputs - 1) / span;
      ingress_rate = 1350.0 * (packets - 1) / span;
      $display("FIGURE egress_mpps %0.1f", egress_rate);
      $display("FIGURE ingress_mpps %0.1f", ingress_rate);
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("workload: %0d outputs over %0d cycles, %0d of them copies, %0d mirror copies and %0d tcp resets in all, %0d of %0d packets policed",
               outputs, int'(span), outputs - packets, model.counters[COUNT_MIRRORS] - mirrors_before,
               model.counters[COUNT_RESETS] - resets_before, policed_packets - policed_before, packets);
      if (egress_rate < 675.0) fail($sformatf("egress rate %0.1f Mpps below 675", egress_rate));
      if (latency_samples == 0) fail("no packet latency measured");
      if (latency_max > 40) fail($sformatf("latency %0d cycles above 40", latency_max));
      if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    endtask

    // apb transfers of one kind, for the reset sweeps

    localparam int PROBE_READ_ID = 0;
    localparam int PROBE_PROFILE = 1;
    localparam int PROBE_COMMAND = 2;
    localparam int PROBE_DATA = 3;
    localparam int PROBE_LENGTH = 4;
    localparam int PROBE_TEMPLATE = 83;

    int probe_bank;
    int probe_index;
    bit [255:0] probe_old;
    bit [255:0] probe_new;
    bit [31:0] probe_value;
    bit probe_done;
    bit probe_error;
    bit [31:0] probe_data;

    // everything but the transfer under test
    task probe_prepare(int kind);
      probe_value = random.next();
      if (kind == PROBE_COMMAND) begin
        probe_new[31:0] = probe_old[31:0] ^ random.next();
        probe_new[95:64] = ~probe_old[95:64];
        select_row(MEMORY_CONTEXT, probe_bank, probe_index);
        apb_write(REG_MEM_DATA, probe_new[31:0]);
        apb_write(REG_MEM_DATA + 20'd8, probe_new[95:64]);
        assembly_known[MEMORY_CONTEXT][probe_bank][0] = 0;
        assembly_known[MEMORY_CONTEXT][probe_bank][2] = 0;
      end else if (kind == PROBE_DATA) begin
        select_row(MEMORY_CONTEXT, probe_bank, probe_index);
      end else if (kind == PROBE_LENGTH) begin
        probe_value[31:7] = 25'd0;
        probe_value[0] = 1'b1;
        select_row(MEMORY_TEMPLATE, 0, PROBE_TEMPLATE);
      end
    endtask

    task probe_transfer(int kind);
      case (kind)
        PROBE_READ_ID: apb_access(0, REG_ID, 32'd0);
        PROBE_PROFILE: apb_access(1, REG_PROFILE + 20'(256 * 3 + 8 * 9), probe_value);
        PROBE_COMMAND: apb_access(1, REG_MEM_COMMAND, COMMAND_WRITE);
        PROBE_LENGTH: apb_access(1, REG_TEMPLATE_LENGTH, probe_value);
        default: apb_access(1, REG_MEM_DATA + 20'd20, probe_value);
      endcase
      probe_done = apb_last_done;
      probe_error = apb_last_error;
      probe_data = apb_last_data;
    endtask

    // the outcome of a transfer that a reset (0 none, 1 apb, 2 core) may have cut
    task probe_check(int kind, int reset_kind);
      bit [31:0] data;
      bit [31:0] old_value;
      if (kind == PROBE_READ_ID) begin
        if (probe_done && !probe_error && probe_data != ID_VALUE)
          fail($sformatf("ID read across a reset completed with %h", probe_data));
        if (reset_kind == 0 && (!probe_done || probe_error)) fail("ID read failed without a reset");
      end else if (kind == PROBE_PROFILE) begin
        old_value = {11'd0, model.shift[3][9], model.drop_on_exceed[3][9], model.rate[3][9]};
        apb_read(REG_PROFILE + 20'(256 * 3 + 8 * 9), data);
        if (reset_kind == 0 && data != {11'd0, probe_value[20:0]})
          fail($sformatf("profile write of %h reads back %h", probe_value[16:0], data));
        if (reset_kind == 1 && data != {11'd0, probe_value[20:0]} && data != old_value)
          fail($sformatf("profile after a write cut by the apb reset reads %h, written %h, before %h", data,
                         probe_value[16:0], old_value));
        if (reset_kind == 2 && data != {11'd0, probe_value[20:0]} && data != 32'd0)
          fail($sformatf("profile after a write cut by a core reset reads %h, written %h", data, probe_value[16:0]));
        if (reset_kind == 2 && probe_done && probe_error && data != 32'd0)
          fail($sformatf("profile write ended with pslverr over a core reset but reads %h", data));
        model.write_profile(3, 9, data[15:0], data[16], data[20:17], model.burst[3][9]);
      end else if (kind == PROBE_COMMAND) begin
        // the rows differ in words 0 and 2, which are read back
        bit [63:0] seen;
        bit [63:0] old_words = {probe_old[95:64], probe_old[31:0]};
        bit [63:0] new_words = {probe_new[95:64], probe_new[31:0]};
        model.context_known[probe_bank][probe_index] = 0;
        selection_known = 0;
        select_row(MEMORY_CONTEXT, probe_bank, probe_index);
        apb_write(REG_MEM_COMMAND, COMMAND_READ);
        for (int k = 0; k < 8; k++) assembly_known[MEMORY_CONTEXT][probe_bank][k] = 0;
        apb_read(REG_MEM_DATA, data);
        seen[31:0] = data;
        apb_read(REG_MEM_DATA + 20'd8, data);
        seen[63:32] = data;
        if (reset_kind == 0 && seen != new_words)
          fail($sformatf("context %0d.%0d reads back other than written", probe_bank, probe_index));
        // a command held over a core reset may write a cleared assembly register
        if (reset_kind != 0 && seen != old_words && seen != new_words && !(reset_kind == 2 && seen == 64'd0))
          fail($sformatf("context %0d.%0d after a cut write is neither the old nor the new row", probe_bank, probe_index));
        probe_old[31:0] = seen[31:0];
        probe_old[95:64] = seen[63:32];
      end else if (kind == PROBE_LENGTH) begin
        // the reset clears the length, so only a write that completed after the reset may be seen
        bit after = probe_done && !probe_error && apb_last_end_time > reset_release_time;
        selection_known = 0;
        select_row(MEMORY_TEMPLATE, 0, PROBE_TEMPLATE);
        apb_read(REG_TEMPLATE_LENGTH, data);
        if (reset_kind == 0 && data != probe_value)
          fail($sformatf("template %0d length write of %0d reads back %0d", PROBE_TEMPLATE, probe_value, data));
        if (reset_kind == 2 && data != 32'd0 && !(after && data == probe_value))
          fail($sformatf("template %0d length reads %0d after a core reset, written %0d in a transfer that %s",
                         PROBE_TEMPLATE, data, probe_value, !probe_done ? "never completed" : probe_error ?
                         "ended with pslverr" : "ended before the reset did"));
        model.template_length[PROBE_TEMPLATE] = data[6:0];
      end else begin
        old_value = assembly[MEMORY_CONTEXT][probe_bank][5];
        apb_read(REG_MEM_DATA + 20'd20, data);
        if (reset_kind == 0 && data != probe_value)
          fail($sformatf("assembly word write of %h reads back %h", probe_value, data));
        if (reset_kind != 0 && data != probe_value && data != old_value)
          fail($sformatf("assembly word after a cut write reads %h, written %h, before %h", data, probe_value, old_value));
        assembly[MEMORY_CONTEXT][probe_bank][5] = data;
        assembly_known[MEMORY_CONTEXT][probe_bank][5] = 1;
      end
    endtask

    task probe_length(int kind, output int cycles);
      probe_prepare(kind);
      probe_transfer(kind);
      cycles = apb_last_cycles;
      probe_check(kind, 0);
    endtask

    // a reset (0 core, 1 apb, 2 both) starts in every apb cycle of the transfer and one past it
    task sweep(int kind, int which);
      int cycles;
      bit [31:0] scratch;
      probe_length(kind, cycles);
      for (int offset = 0; offset <= cycles + 1; offset++) begin
        probe_prepare(kind);
        fork
          probe_transfer(kind);
          begin
            next_apb_cycle(offset);
            if (which == 1) begin
              apb_reset();
            end else begin
              next_cycle(random.range(0, 12));
              if (which == 0) core_reset(flow_packet(safe_flow));
              else both_resets(flow_packet(safe_flow));
            end
          end
        join

        // the first transfers after the reset, which no stale acknowledge may complete
        apb_expect(REG_ID, ID_VALUE, $sformatf("ID right after a reset at apb cycle %0d", offset));
        scratch = random.next();
        apb_write(REG_PROFILE + 20'(256 * 3 + 8 * 10 + 4), scratch);
        apb_expect(REG_PROFILE + 20'(256 * 3 + 8 * 10 + 4), scratch, "burst written right after a reset");
        if (which != 1) expect_in_ready_after_reset();
        if (which != 1 && offset == 0) apb_expect(REG_STATUS, 32'd1, "STATUS after a core reset");
        probe_check(kind, (which == 1) ? 1 : 2);
      end
    endtask

    // a core reset in each core cycle of a window of the transfer, for a write that lands in the
    // partition's first reset cycle
    task sweep_core(int kind, int first, int last);
      int cycles;
      probe_length(kind, cycles);
      for (int offset = first; offset <= last; offset++) begin
        probe_prepare(kind);
        fork
          probe_transfer(kind);
          begin
            @(negedge apb_clk);
            next_cycle(offset);
            core_reset(flow_packet(safe_flow));
          end
        join
        expect_in_ready_after_reset();
        probe_check(kind, 2);
      end
    endtask

    // buckets and rows that nothing touches after they are written
    int sentinel_bank;
    int sentinel_index;
    int sentinel_bucket;

    task write_sentinels();
      bit [255:0] row;
      bit [31:0] tokens;
      bit [31:0] last;
      sentinel_bank = random.range(0, 3);
      sentinel_index = free_row(sentinel_bank);
      sentinel_bucket = free_bucket(sentinel_bank);
      for (int k = 0; k < 8; k++) row[32*k +: 32] = random.next();
      write_context(sentinel_bank, sentinel_index, row);
      tokens = random.next();
      last = random.next();
      write_bucket(sentinel_bank, sentinel_bucket, tokens, last);
      probe_bank = (sentinel_bank + 1) % 4;
      probe_index = free_row(probe_bank);
      write_context(probe_bank, probe_index, 256'd0);
      probe_old = 256'd0;
    endtask

    task check_sentinels();
      check_context(sentinel_bank, sentinel_index, 3);
      check_bucket(sentinel_bank, sentinel_bucket);
      check_template(MIRROR_TEMPLATE_BASE + 1);
    endtask


    task run_reset_core();
      esq_mix mix = new();
      esq_flow counted;
      esq_flow overflowing;
      esq_flow idle_pair[2];
      esq_flow policed[8];
      int template_words[2] = '{3, 12};
      bit [31:0] template_kept[2];
      bit [47:0] rates[16];
      bit [31:0] kept[8];
      bit kept_known[8];
      bit [31:0] data;
      int empty_profile = 9;
      int empty_bucket;
      standard_setup(mix, 1, 4, 2, 1, 0);
      write_sentinels();

      // every counter reaches 8 before the reset, so that the reset is seen to clear each one; the rate
      // word that exceeds names a profile never loaded, whose burst is zero, and its bucket is written
      // anyway because a four-state simulator carries an unwritten row's unknown tokens into the verdict
      empty_bucket = free_bucket(1);
      write_bucket(1, empty_bucket, 32'd0, 32'd0);
      add_flow(counted, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd31, 1, 0, 7'd0, word_drop(),
               word_rate(1, empty_bucket, empty_profile), word_rate(bucket_uses[2].bank, bucket_uses[2].index,
               bucket_uses[2].profile), word_mirror(0)),
               2, context_row(1, 8'd32, 0, 0, 7'd0, word_mirror(1), word_mirror(0), word_overwrite(158, 2, 32'h1),
               {44'h5a5, 4'd9}));
      // the changed end reaches 144, beyond the 142 window bytes that a 50-byte header leaves
      add_flow(overflowing, LAYOUT_IPV4_UDP, 3, context_row(1, 8'd33, 1, 1, 7'(TEMPLATE_VXLAN), word_reset(),
               word_insert(12, 4, 32'h01000081), word_insert(12, 4, 32'h02000081), word_insert(12, 4, 32'h03000081)),
               0, context_row(1, 8'd34, 0, 0, 7'd0, word_overwrite(138, 2, 32'h5a5a), word_insert(12, 4, 32'h04000081),
               word_nop(), word_nop()));
      send_flow(counted, 8);
      send_flow(overflowing, 8, 0, 1500);
      send_flow(safe_flow, 8);
      for (int k = 0; k < 8; k++) push_stray(0, 2);
      drain();

      // a packet with RST set gives no reset copy
      for (int k = 0; k < 24 && model.counters[COUNT_RESETS] < 8; k++) begin
        send(safe_flow);
        drain();
      end
      check_counters();
      for (int k = 0; k < COUNTERS; k++) begin
        if (model.counters[k] < 8) fail($sformatf("bench fault: counter %s below 8 before the reset", counter_name(k)));
      end

      // in mid-traffic, with a packet and a held apb read waiting for the end of the reset
      select_row(MEMORY_CONTEXT, 0, free_row(0));
      for (int k = 1; k < 8; k += 5) begin
        assembly[MEMORY_CONTEXT][0][k] = random.next();
        assembly_known[MEMORY_CONTEXT][0][k] = 1;
        apb_write(REG_MEM_DATA + 20'(4 * k), assembly[MEMORY_CONTEXT][0][k]);
      end
      select_row(MEMORY_TEMPLATE, 0, PROBE_TEMPLATE);
      foreach (template_kept[k]) begin
        template_kept[k] = random.next();
        assembly[MEMORY_TEMPLATE][0][template_words[k]] = template_kept[k];
        assembly_known[MEMORY_TEMPLATE][0][template_words[k]] = 1;
        apb_write(REG_MEM_DATA + 20'(4 * template_words[k]), template_kept[k]);
      end
      send_random(50);
      next_cycle(random.range(20, 80));
      foreach (kept[k]) begin
        kept[k] = assembly[MEMORY_CONTEXT][0][k];
        kept_known[k] = assembly_known[MEMORY_CONTEXT][0][k];
      end
      fork
        core_reset(flow_packet(safe_flow));
        begin
          next_cycle(12);
          apb_expect(REG_ID, ID_VALUE, "ID read held over a core reset");
        end
      join
      expect_in_ready_after_reset();
      drain();
      check_counters();

      // the reset cleared the selection, profiles and template lengths, and kept the assembly registers
      apb_expect(REG_MEM_SELECT, 32'd0, "MEM_SELECT after a core reset");
      foreach (kept[k]) begin
        if (kept_known[k]) begin
          apb_read(REG_MEM_DATA + 20'(4 * k), data);
          if (data != kept[k]) fail($sformatf("context assembly word %0d after a core reset reads %h, held %h", k, data, kept[k]));
        end
      end
      select_row(MEMORY_TEMPLATE, 0, PROBE_TEMPLATE);
      foreach (template_kept[k]) begin
        apb_read(REG_MEM_DATA + 20'(4 * template_words[k]), data);
        if (data != template_kept[k])
          fail($sformatf("template assembly word %0d after a core reset reads %h, held %h", template_words[k], data,
                         template_kept[k]));
      end
      apb_expect(REG_PROFILE + 20'(256 * 2), 32'd0, "profile rate after a core reset");
      apb_expect(REG_PROFILE + 20'(256 * 2 + 4), 32'd0, "profile burst after a core reset");
      foreach (template_lengths[index]) begin
        if (template_lengths[index] > 0) begin
          select_row(MEMORY_TEMPLATE, 0, index);
          apb_expect(REG_TEMPLATE_LENGTH, 32'd0, $sformatf("template %0d length after a core reset", index));
        end
      end

      // a core reset at every third cycle of a packet's way through the pipeline and of its copy
      for (int offset = 0; offset < 48; offset += 3) begin
        int beats_before = accepted_beats;
        send_flow(safe_flow, 4);
        wait_accepted(beats_before + 1);
        next_cycle(offset);
        core_reset(flow_packet(safe_flow));
        send_flow(safe_flow, 4);
        drain();
      end
      check_counters();

      // core resets in policer traffic: the bucket reads of eight packets come one a cycle, each in a
      // quarter of a bank of its own, and a reset starts in each of those cycles
      for (int combo = 0; combo < 16; combo++) begin
        int bank = combo % 4;
        int index = 128 * (combo / 4) + random.range(0, 127);
        while (listed(used_buckets[bank], index)) index = 128 * (combo / 4) + random.range(0, 127);
        used_buckets[bank].push_back(index);
        write_bucket(bank, index, random.next(), random.next());
        rates[combo] = word_rate(bank, index, 0);
      end
      foreach (policed[k]) begin
        add_flow(policed[k], LAYOUT_IPV4_TCP, k % 4, context_row(1, 8'(40 + k), 1, 0, 7'd0, rates[2 * k], word_nop(),
                 word_nop(), word_nop()),
                 (k + 1) % 4, context_row(1, 8'(50 + k), 0, 0, 7'd0, rates[2 * k + 1], word_nop(), word_nop(), word_nop()));
      end
      for (int offset = 10; offset < 28; offset++) begin
        int beats_before = accepted_beats;
        foreach (policed[k]) send(policed[k]);
        wait_accepted(beats_before + 1);
        next_cycle(offset);
        core_reset(flow_packet(safe_flow));
        drain();
      end
      check_counters();

      // an idle core reset leaves every bucket as it was, the last one updated and row 0 of each bank included
      add_flow(idle_pair[0], LAYOUT_IPV4_TCP, 0, context_row(1, 8'd35, 1, 0, 7'd0, word_rate(0, bucket_uses[0].index, 0),
               word_nop(), word_nop(), word_nop()),
               1, context_row(1, 8'd36, 0, 0, 7'd0, word_rate(1, bucket_uses[1].index, 0), word_nop(), word_nop(), word_nop()));
      add_flow(idle_pair[1], LAYOUT_IPV4_TCP, 2, context_row(1, 8'd37, 1, 0, 7'd0, word_rate(2, bucket_uses[2].index, 0),
               word_nop(), word_nop(), word_nop()),
               3, context_row(1, 8'd38, 0, 0, 7'd0, word_rate(3, bucket_uses[3].index, 0), word_nop(), word_nop(), word_nop()));
      send(idle_pair[0]);
      send(idle_pair[1]);
      drain();
      foreach (bucket_uses[k]) check_bucket(bucket_uses[k].bank, bucket_uses[k].index);
      for (int bank = 0; bank < 4; bank++) begin
        if (!listed(used_buckets[bank], 0)) begin
          used_buckets[bank].push_back(0);
          write_bucket(bank, 0, random.next(), random.next());
        end
      end

      // and clears every profile of a bank in which each holds a value of its own
      for (int profile = 0; profile < 16; profile++) begin
        bit [31:0] value = random.next();
        write_profile(1, profile, value[15:0] | 16'd1, 1, value[20:17] | 4'd1, random.next() | 32'd1);
      end
      core_reset();
      expect_in_ready_after_reset();
      foreach (bucket_uses[k]) check_bucket(bucket_uses[k].bank, bucket_uses[k].index);
      for (int bank = 0; bank < 4; bank++) check_bucket(bank, 0);
      for (int profile = 0; profile < 16; profile++) begin
        apb_expect(REG_PROFILE + 20'(256 + 8 * profile), 32'd0, $sformatf("bank 1 profile %0d rate after a core reset", profile));
        apb_expect(REG_PROFILE + 20'(256 + 8 * profile + 4), 32'd0, $sformatf("bank 1 profile %0d burst after a core reset", profile));
      end

      // a stray second beat in every cycle counts a framing error in every cycle, so that for one of
      // sixteen reset starts the counter's low bits carry in the reset's first cycle
      for (int offset = 0; offset < 16; offset++) begin
        for (int k = 0; k < 40 + offset; k++) push_stray(0, 0);
        next_cycle(20 + offset);
        core_reset();
        expect_in_ready_after_reset();
        apb_expect(REG_COUNTERS + 20'(4 * COUNT_FRAMING), 32'd0, "framing errors after a core reset in a run of them");
      end

      // in every apb cycle of a register write; a cut memory command is in the run with both resets
      sweep(PROBE_PROFILE, 0);
      sweep_core(PROBE_LENGTH, 16, 24);

      // memories keep their contents
      check_sentinels();
      reload_after_reset();
      send_random(40);
    endtask

    task run_reset_apb();
      esq_mix mix = new();
      bit traffic_on = 1;
      standard_setup(mix, 1, 4, 2, 1, 0);
      write_sentinels();
      fork
        begin
          while (traffic_on) begin
            if (ingress_queue.size() < 16) send_random(8);
            next_cycle(4);
          end
        end
        begin
          sweep(PROBE_READ_ID, 1);
          sweep(PROBE_PROFILE, 1);
          sweep(PROBE_COMMAND, 1);
          traffic_on = 0;
        end
      join
      drain();

      // a memory command held by a frozen pipeline, cut by an apb reset while the core holds it
      ready_policy = READY_LOW;
      send_random(24);
      next_cycle(90);
      if (out_valid !== 1'b1) fail("no beat waiting at the output while out_ready is low");
      probe_prepare(PROBE_COMMAND);
      fork
        probe_transfer(PROBE_COMMAND);
        begin
          next_apb_cycle(8);
          apb_reset();
        end
      join
      fork
        apb_expect(REG_ID, ID_VALUE, "ID read behind a cut memory command");
        begin
          next_apb_cycle(12);
          ready_policy = READY_HIGH;
        end
      join
      drain();
      probe_check(PROBE_COMMAND, 1);
      check_sentinels();
    endtask

    task run_reset_both();
      esq_mix mix = new();
      standard_setup(mix, 1, 4, 2, 1, 0);
      write_sentinels();
      sweep(PROBE_COMMAND, 2);

      // in mid-traffic
      reload_after_reset();
      send_random(40);
      next_cycle(random.range(20, 60));
      both_resets(flow_packet(safe_flow));
      apb_expect(REG_ID, ID_VALUE, "ID right after both resets");
      expect_in_ready_after_reset();
      drain();
      check_counters();
      check_sentinels();
      reload_after_reset();
      send_random(30);
    endtask


    // The ordering models' counterexamples with a freeze: out_ready falls for one cycle at every offset
    // over the updates of a short sequence, behind packets whose outputs are then near the egress, so that
    // some offset stops the pipeline in each cycle of each update from B0 to B4.
    task replay_freezes();
      esq_flow outer_only;
      esq_flow neighbour_then_target;
      esq_flow both_words;
      esq_flow filler;
      esq_layout layout = new(LAYOUT_IPV4_TCP);
      int bank = 1;
      int profile = 11;
      int target = free_bucket(bank);
      int other = free_bucket(bank);

      ready_policy = READY_HIGH;
      load_profile(bank, profile, 2, 1, 0, 32'hffff0000);
      write_bucket(bank, target, 32'hffff0000, 32'd0);
      write_bucket(bank, other, 32'hffff0000, 32'd0);
      add_flow(outer_only, LAYOUT_IPV4_TCP, 3, context_row(1, 8'd50, 1, 0, 7'd0, word_rate(bank, target, profile),
               word_nop(), word_nop(), word_nop()));
      add_flow(neighbour_then_target, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd51, 1, 0, 7'd0,
               word_rate(bank, other, profile), word_nop(), word_nop(), word_nop()),
               2, context_row(1, 8'd52, 0, 0, 7'd0, word_rate(bank, target, profile), word_nop(), word_nop(), word_nop()));
      add_flow(both_words, LAYOUT_IPV4_UDP, 1, context_row(1, 8'd53, 1, 0, 7'd0, word_rate(bank, target, profile),
               word_nop(), word_nop(), word_nop()),
               1, context_row(1, 8'd54, 0, 0, 7'd0, word_rate(bank, target, profile), word_nop(), word_nop(), word_nop()));
      add_flow(filler, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd55, 1, 0, 7'd0, word_overwrite(layout.l3 + 8, 1, 32'h12),
               word_nop(), word_nop(), word_nop()));
      remember_template_lengths();

      // a full bucket needs no time base, and its first update gives one
      send(outer_only);
      send(neighbour_then_target);
      drain();
      check_bucket(bank, target);
      check_bucket(bank, other);
      write_bucket(bank, target, 32'd1000000, model.policer_time(cycle));
      write_bucket(bank, other, 32'd1000000, model.policer_time(cycle));

      for (int offset = 4; offset <= 36; offset++) begin
        int beats_before = accepted_beats;
        for (int k = 0; k < 12; k++) send(filler);
        send(outer_only);
        send(neighbour_then_target, 2);
        send(both_words);
        send(filler);
        wait_accepted(beats_before + 25);
        ready_window_start = last_sop_edge + offset;
        ready_window_end = last_sop_edge + offset + 1;
        drain();
        if (offset % 11 == 3) check_bucket(bank, target);
      end
      ready_window_start = -1;
      ready_window_end = -1;
      check_bucket(bank, target);
      check_bucket(bank, other);
    endtask

    task run_freeze();
      esq_mix mix = new();
      esq_flow copy_flow;
      esq_flow plain_flow;
      esq_layout layout = new(LAYOUT_IPV4_TCP);
      int latency;
      int span;
      int start;
      mix.mirror = 10;
      mix.reset = 8;
      standard_setup(mix, 1, 8, 4, 1, 0);
      add_flow(copy_flow, LAYOUT_IPV4_TCP, 1,
               context_row(1, 8'd3, 1, 1, 7'(TEMPLATE_VXLAN), word_mirror(2), word_reset(),
                           word_overwrite(layout.l3 + 8, 1, 32'h11), word_nop()));
      add_flow(plain_flow, LAYOUT_IPV4_TCP, 2,
               context_row(1, 8'd4, 1, 0, 7'd0, word_overwrite(layout.l3 + 16, 4, 32'h0a0b0c0d), word_nop(),
                           word_nop(), word_nop()));

      // where the outputs of one packet and its copies leave
      drain();
      output_edges.delete();
      send(copy_flow);
      drain();
      if (output_edges.size() != 3 || latency_reference < 0) begin
        fail("the packet with two copies did not give three outputs");
        return;
      end
      latency = latency_reference;
      span = int'(output_edges[2] - output_edges[0]) + latency + 2;

      // out_ready low at every point of the packet and its copies
      start = latency - 6;
      for (int offset = start; offset <= span; offset++) begin
        for (int width = 1; width <= 3; width += 2) begin
          int beats_before = accepted_beats;
          send(copy_flow);
          send(plain_flow);
          wait_accepted(beats_before + 1);
          ready_window_start = last_sop_edge + offset;
          ready_window_end = last_sop_edge + offset + width;
          drain();
        end
      end
      ready_window_start = -1;
      ready_window_end = -1;

      // out_valid rises at the fixed latency for a packet that enters an empty pipeline while out_ready is low
      ready_policy = READY_FOLLOW;
      for (int k = 0; k < 4; k++) begin
        int beats_before = accepted_beats;
        int waited = 0;
        longint accepted;
        send(k % 2 == 0 ? plain_flow : copy_flow);
        wait_accepted(beats_before + 1);
        accepted = last_sop_edge;
        while (out_valid !== 1'b1 && waited < 100) begin
          next_cycle();
          waited++;
        end
        if (out_valid !== 1'b1) fail("no output for a packet while the traffic manager waits for out_valid");
        else if (cycle + 1 - accepted != LATENCY_CYCLES)
          fail($sformatf("out_valid rose %0d cycles after the first beat while out_ready was low, expected %0d",
                         cycle + 1 - accepted, LATENCY_CYCLES));
        drain();
      end
      ready_policy = READY_HIGH;

      // random backpressure, then a traffic manager that waits for out_valid
      ready_policy = READY_RANDOM;
      ready_percent = 45;
      send_random(150);
      drain(8000);
      ready_policy = READY_FOLLOW;
      send_random(150);
      drain(8000);

      replay_freezes();

      // a core reset while frozen
      ready_policy = READY_LOW;
      send_random(24);
      next_cycle(90);
      if (out_valid !== 1'b1) fail("no beat waiting at the output while out_ready is low");
      core_reset(flow_packet(safe_flow));
      next_cycle(20);
      ready_policy = READY_HIGH;
      expect_in_ready_after_reset();
      drain();
      check_counters();
      reload_after_reset();
      send_random(40);
      drain();

      // a core reset while the skid buffer drains, then traffic through the skid buffer; the flow needs
      // no register that the reset clears
      for (int offset = 0; offset <= 8; offset++) begin
        ready_policy = READY_LOW;
        send_flow(safe_flow, 16);
        next_cycle(60);
        fork
          begin
            next_cycle(offset);
            ready_policy = READY_HIGH;
          end
          core_reset();
        join
        expect_in_ready_after_reset();
        ready_policy = READY_RANDOM;
        send_flow(safe_flow, 16);
        drain();
        ready_policy = READY_HIGH;
      end
    endtask


    function int free_row_between(int bank, int first, int last);
      int index = random.range(first, last);
      while (listed(used_rows[bank], index)) index = random.range(first, last);
      used_rows[bank].push_back(index);
      return index;
    endfunction

    // Every bit of the action words reaches the output through overwrites of four bytes, from rows in the
    // lower and the upper memories of each bank, once with each value. A flow pairs rows that write apart.
    task check_context_bits();
      esq_flow flow;
      for (int bank = 0; bank < 4; bank++) begin
        bit [31:0] data[4];
        int rows[2][2];
        bit [7:0] queue = 8'(random.next());
        foreach (data[k]) data[k] = random.next();
        for (int value = 0; value < 2; value++) begin
          int base = 96 + 16 * value;
          bit [255:0] row = context_row(1, queue, 1, 0, 7'd0, word_overwrite(base, 4, data[0]),
                                        word_overwrite(base + 4, 4, data[1]), word_overwrite(base + 8, 4, data[2]),
                                        word_overwrite(base + 12, 4, data[3]));
          rows[value][0] = free_row_between(bank, 1, 255);
          rows[value][1] = free_row_between(bank, 256, 511);
          write_context(bank, rows[value][0], row);
          write_context(bank, rows[value][1], row);
          queue = ~queue;
          foreach (data[k]) data[k] = ~data[k];
        end
        for (int half = 0; half < 2; half++) begin
          flow = new();
          flow.layout = new(LAYOUT_MPLS);
          flow.outer = handle(bank, rows[0][half]);
          flow.inner = handle(bank, rows[1][1 - half]);
          if (!flow_usable(flow)) fail("bench fault: context bit flow has open outcomes");
          send_flow(flow, 2, 0, 128);
          flow = new();
          flow.layout = new(LAYOUT_MPLS);
          flow.outer = handle(bank, rows[1][half]);
          flow.inner = handle(bank, rows[0][1 - half]);
          if (!flow_usable(flow)) fail("bench fault: context bit flow has open outcomes");
          send_flow(flow, 2, 0, 128);
        end
      end
      drain();
    endtask

    task run_apb();
      esq_mix mix = new();
      esq_flow spare_flow;
      bit [31:0] data;
      int spare_bank;
      int spare_index;
      int spare_bucket;
      bit [255:0] spare_row;
      bit [19:0] unmapped[$] = '{20'h00008, 20'h00018, 20'h00184, 20'h00434, 20'h01080, 20'h02000, 20'hffffc,
                                 20'h00102, 20'h00403};
      bit [19:0] read_only[$] = '{REG_ID, REG_STATUS, REG_COUNTERS, REG_COUNTERS + 20'h2c, REG_COUNTERS + 20'h30};
      bit [31:0] commands[$] = '{32'd0, 32'd3, 32'h8000_0001};

      // every template length reads 0 from reset and holds a value of its own, which a read leaves alone;
      // one read is as good as the next for the same register, so every sixteenth is read twice
      for (int index = 0; index < TEMPLATES; index++) begin
        select_row(MEMORY_TEMPLATE, 0, index);
        apb_expect(REG_TEMPLATE_LENGTH, 32'd0, $sformatf("template %0d length from reset", index));
        model.template_length[index] = (37 * index + 11) % 128;
        apb_write(REG_TEMPLATE_LENGTH, 32'(model.template_length[index]));
        apb_expect(REG_TEMPLATE_LENGTH, 32'(model.template_length[index]), $sformatf("template %0d length", index));
        if (index % 16 == 5)
          apb_expect(REG_TEMPLATE_LENGTH, 32'(model.template_length[index]), $sformatf("template %0d length read again", index));
      end

      // everything loads with out_ready low from reset
      standard_setup(mix, 1, 6, 4, 2);
      check_context(flows[0].outer[10:9], flows[0].outer[8:0]);
      check_context(flows[1].outer[10:9], flows[1].outer[8:0], 3);
      check_template(TEMPLATE_VLAN);
      check_template(MIRROR_TEMPLATE_BASE);
      check_bucket(bucket_uses[1].bank, bucket_uses[1].index);
      check_bucket(bucket_uses[6].bank, bucket_uses[6].index);

      // register map
      apb_expect(REG_ID, ID_VALUE, "ID");
      apb_expect(REG_STATUS, 32'd1, "STATUS");
      foreach (unmapped[k]) begin
        apb_access(0, unmapped[k], 32'd0);
        if (!apb_last_error || apb_last_data != 32'd0)
          fail($sformatf("read at %h: pslverr %0d data %h, expected pslverr and zero", unmapped[k], apb_last_error,
                         apb_last_data));
        if (k % 4 == 0) begin
          apb_access(1, unmapped[k], random.next());
          if (!apb_last_error) fail($sformatf("write at %h without pslverr", unmapped[k]));
        end
      end

      // read-only registers, MEM_COMMAND reads and unknown commands end with pslverr and change nothing
      foreach (read_only[k]) begin
        apb_access(1, read_only[k], random.next());
        if (!apb_last_done || !apb_last_error) fail($sformatf("write to read-only %h without pslverr", read_only[k]));
      end
      apb_expect(REG_ID, ID_VALUE, "ID after a write to it");
      apb_expect(REG_STATUS, 32'd1, "STATUS after a write to it");
      check_counters();
      apb_access(0, REG_MEM_COMMAND, 32'd0);
      if (!apb_last_done || !apb_last_error) fail("MEM_COMMAND read without pslverr");
      foreach (commands[k]) begin
        apb_access(1, REG_MEM_COMMAND, commands[k]);
        if (!apb_last_done || !apb_last_error) fail($sformatf("MEM_COMMAND %0d without pslverr", commands[k]));
      end

      // the selection reads back field by field
      selection_known = 0;
      apb_write(REG_MEM_SELECT, 32'h0001_a50e);
      apb_expect(REG_MEM_SELECT, 32'h0001_a50e, "MEM_SELECT");
      apb_write(REG_MEM_SELECT, 32'h0000_5a01);
      apb_expect(REG_MEM_SELECT, 32'h0000_5a01, "MEM_SELECT");
      for (int bank = 0; bank < 4; bank++) begin
        int profile = (bank == 2) ? 7 : 15;
        bit [31:0] value = random.next();
        bit [31:0] burst = random.next();
        write_profile(bank, profile, value[15:0], value[16], value[20:17], burst);
        apb_expect(REG_PROFILE + 20'(256 * bank + 8 * profile), {11'd0, value[20:0]}, "profile rate");
        apb_expect(REG_PROFILE + 20'(256 * bank + 8 * profile + 4), burst, "profile burst");
      end
      select_row(MEMORY_TEMPLATE, 0, 100);
      apb_write(REG_TEMPLATE_LENGTH, 32'd33);
      apb_expect(REG_TEMPLATE_LENGTH, 32'd33, "template length");
      model.template_length[100] = 33;

      // packets with out_ready still low wait in the output buffer
      send_random(4);
      next_cycle(120);
      if (out_valid !== 1'b1) fail("out_valid low with packets waiting");
      ready_policy = READY_HIGH;
      drain();

      // apb traffic during packets
      spare_bank = random.range(0, 3);
      spare_index = free_row(spare_bank);
      spare_bucket = free_bucket(spare_bank);
      spare_row = context_row(1, 8'd200, 1, 1, 7'd100, word_mirror(3), word_rate(spare_bank, spare_bucket, 1),
                              word_overwrite(22, 1, 32'h20), word_nop());
      send_random(300);
      fork
        begin
          write_template(100, tunnel_template(TEMPLATE_VLAN), 26);
          write_context(spare_bank, spare_index, spare_row);
          write_bucket(spare_bank, spare_bucket, profile_bursts[spare_bank][1], 32'd5);
          for (int k = 0; k < 3; k++) begin
            int low = packets_seen;
            apb_read(REG_COUNTERS, data);
            if (data < low || data > windows_accepted)
              fail($sformatf("packets counter %0d outside %0d..%0d during traffic", data, low, windows_accepted));
            apb_expect(REG_ID, ID_VALUE, "ID during traffic");
          end
          check_context(spare_bank, spare_index);
          check_template(100);
        end
      join
      drain();
      check_bucket(spare_bank, spare_bucket);

      check_context_bits();

      // the rows written during traffic carry packets
      spare_flow = new();
      spare_flow.layout = new(LAYOUT_IPV4_TCP);
      spare_flow.outer = handle(spare_bank, spare_index);
      spare_flow.inner = invalid_handle;
      if (!flow_usable(spare_flow)) fail("bench fault: spare flow has open outcomes");
      send_flow(spare_flow, 6);
      drain();

      // a template length above 64 is kept as written, and every packet that uses it overflows
      select_row(MEMORY_TEMPLATE, 0, 100);
      apb_write(REG_TEMPLATE_LENGTH, 32'd97);
      apb_expect(REG_TEMPLATE_LENGTH, 32'd97, "template length above 64");
      model.template_length[100] = 97;
      template_lengths[100] = 97;
      send_flow(spare_flow, 4);
      drain();
    endtask


    task run_framing();
      esq_mix mix = new();
      standard_setup(mix, 1, 8, 2, 1, 0);
      for (int k = 0; k < 160; k++) begin
        int choice = random.range(0, 99);
        esq_flow flow = flows[random.range(0, flows.size() - 1)];
        if (choice < 12) begin
          push_stray(0, random.range(0, 3));
        end else if (choice < 24) begin
          push_stray(1, random.range(0, 3));
          send(flow, random.range(0, 2), 0);
        end else if (choice < 60) begin
          int gap_before = random.range(0, 2);
          int gap_inside = random.range(1, 5);
          send(flow, gap_before, gap_inside);
        end else begin
          send(flow, 0, 0);
        end
      end
      drain();
    endtask


    // a packet of the flow with its headers at the given offsets, or null where the model leaves it open
    function esq_packet placed_packet(esq_flow flow, int kind, int l3, int l4, int length);
      esq_layout layout = new(kind);
      esq_packet packet;
      layout.l3 = l3;
      layout.l4 = l4;
      packet = make_packet(random, layout, length, 16'd0, flow.outer, flow.inner);
      if (model.evaluate(packet).open_case) return null;
      return packet;
    endfunction

    function void push_placed(esq_packet packet);
      packet.seq = next_seq;
      next_seq++;
      push_packet(packet, 0, 0);
    endfunction

    function bit send_placed(esq_flow flow, int kind, int l3, int l4, int length);
      esq_packet packet = placed_packet(flow, kind, l3, l4, length);
      if (packet == null) return 0;
      push_placed(packet);
      return 1;
    endfunction

    // both bytes of the ipv4 header checksum differ between the window and the model's output
    function bit ipv4_checksum_changes(esq_packet packet);
      esq_output result = model.evaluate(packet).outputs[0];
      int field = packet.l3_offset + 10;
      int moved = field + $signed(result.length_change);
      if (packet.l3_type != L3_IPV4 || result.drop) return 0;
      return result.data[moved] != packet.data[field] && result.data[moved + 1] != packet.data[field + 1];
    endfunction

    // The checksum fields are written into the lane output at their final positions. IPv4 headers at every
    // offset, with 2-byte overwrites 9 bytes apart so that each header has one across a word, and one near the
    // end of the window for the transport checksums, take each field to every position of both beats that
    // a header inside the window allows. A flow skips the offsets where one of its overwrites would land on
    // the version byte, since a longer IPv4 header over the transport checksum is the checksum_overlap run.
    task sweep_checksum_positions();
      esq_flow spread[4];
      bit [31:0] data = random.next();
      int offered = 0;
      int sent = 0;
      int added = 0;
      int short_offsets = 0;
      int kinds[2] = '{LAYOUT_IPV4_TCP, LAYOUT_IPV4_UDP};
      int version_bytes[4][$] = '{'{3, 4, 21, 22, 39, 40, 57, 58, 75, 76, 93, 94, 111, 112},
                                   '{12, 13, 30, 31, 48, 49, 66, 67, 84, 85, 102, 103, 120, 121}, '{80, 98},
                                   '{9, 10, 27, 28, 45, 46, 63, 64, 81, 82, 99, 100}};
      add_flow(spread[0], LAYOUT_IPV4_TCP, 0, context_row(1, 8'd60, 1, 0, 7'd0, word_overwrite(3, 2, data),
               word_overwrite(21, 2, data >> 8), word_overwrite(39, 2, data >> 16), word_overwrite(57, 2, data >> 12)),
               1, context_row(1, 8'd61, 0, 0, 7'd0, word_overwrite(75, 2, ~data), word_overwrite(93, 2, ~data >> 8),
               word_overwrite(111, 2, ~data >> 16), word_overwrite(124, 4, data)));
      add_flow(spread[1], LAYOUT_IPV4_TCP, 2, context_row(1, 8'd62, 1, 0, 7'd0, word_overwrite(12, 2, data),
               word_overwrite(30, 2, data >> 8), word_overwrite(48, 2, data >> 16), word_overwrite(66, 2, data >> 12)),
               3, context_row(1, 8'd63, 0, 0, 7'd0, word_overwrite(84, 2, ~data), word_overwrite(102, 2, ~data >> 8),
               word_overwrite(120, 2, ~data >> 16), word_overwrite(125, 2, ~data)));

      // twenty bytes inserted in front take the fields into the second beat and past byte 128
      add_flow(spread[2], LAYOUT_IPV4_TCP, 1, context_row(1, 8'd64, 1, 0, 7'd0, word_insert(0, 4, data),
               word_insert(0, 4, ~data), word_insert(0, 4, data), word_insert(0, 4, ~data)),
               0, context_row(1, 8'd65, 0, 0, 7'd0, word_insert(0, 4, data), word_overwrite(100, 1, data),
               word_overwrite(118, 1, data >> 8), word_overwrite(144, 4, ~data)));

      // the header's fields beside the checksum where the flows above cover it or skip the offset
      add_flow(spread[3], LAYOUT_IPV4_TCP, 3, context_row(1, 8'd66, 1, 0, 7'd0, word_overwrite(9, 2, data >> 4),
               word_overwrite(27, 2, data >> 20), word_overwrite(45, 2, ~data >> 4), word_overwrite(63, 2, ~data >> 20)),
               2, context_row(1, 8'd67, 0, 0, 7'd0, word_overwrite(81, 2, data >> 8), word_overwrite(99, 2, ~data >> 8),
               word_nop(), word_nop()));
      remember_template_lengths();

      for (int l3 = 0; l3 <= 100; l3++) begin
        esq_packet changing[$];
        int changing_flows[$];
        int changing_kinds[$];
        int extra = 0;
        int attempts = 0;
        for (int flow = 0; flow < 4; flow++) begin
          if (flow == 2 && l3 < 56) continue;
          if (flow == 3 && changing.size() > 0) continue;
          if (listed(version_bytes[flow], l3)) continue;
          foreach (kinds[index]) begin
            int kind = kinds[index];
            esq_packet packet;
            if (kind == LAYOUT_IPV4_TCP && l3 > 90) continue;
            offered++;
            packet = placed_packet(spread[flow], kind, l3, l3 + 20, random.range(128, 200));
            if (packet == null) continue;
            sent++;
            if (ipv4_checksum_changes(packet)) begin
              changing.push_back(packet);
              changing_flows.push_back(flow);
              changing_kinds.push_back(kind);
            end else begin
              push_placed(packet);
            end
          end
        end

        // The dispatcher deals windows to the lanes in turn, so the packets that change the IPv4 checksum
        // go last and back to back, and more of them follow until four in a row have reached every lane.
        foreach (changing[k]) push_placed(changing[k]);
        while (changing.size() > 0 && changing.size() + extra < 4 && attempts < 16) begin
          int pick = extra % changing.size();
          esq_packet packet = placed_packet(spread[changing_flows[pick]], changing_kinds[pick], l3, l3 + 20,
                                            random.range(128, 200));
          attempts++;
          if (packet == null || !ipv4_checksum_changes(packet)) continue;
          push_placed(packet);
          extra++;
        end
        added += extra;
        if (changing.size() + extra < 4) short_offsets++;
        if (l3 % 20 == 19) drain();
      end
      drain();
      if (10 * sent < 9 * offered) fail($sformatf("bench fault: the model leaves %0d of %0d placed packets open",
                                                 offered - sent, offered));
      if (short_offsets > 0) fail($sformatf("bench fault: %0d l3 offsets change the ipv4 checksum on fewer than four lanes",
                                            short_offsets));
      $display("checksum sweep: %0d placed packets and %0d more for the lanes", sent, added);
    endtask

    // A delete is cut short where its end o + c passes the end of the window, and the end also decides which
    // offsets move. Each context is both handles of its flow, so that its deletes fill all eight words of the
    // list, and the lengths take every delete's end across the window's end.
    task sweep_delete_ends();
      bit [255:0] rows[2];
      rows[0] = context_row(1, 8'd70, 1, 0, 7'd0, word_delete(118, 10), word_delete(107, 13), word_delete(90, 23),
                            word_delete(60, 6));
      rows[1] = context_row(1, 8'd71, 1, 0, 7'd0, word_delete(120, 5), word_nop(), word_delete(96, 7),
                            word_delete(107, 13));
      foreach (rows[k]) begin
        esq_flow cut = new();
        int bank = 2 * k + 1;
        int index = free_row(bank);
        write_context(bank, index, rows[k]);
        cut.layout = new(LAYOUT_MPLS);
        cut.outer = handle(bank, index);
        cut.inner = handle(bank, index);
        if (!flow_usable(cut)) fail("bench fault: delete flow has open outcomes");
        remember_template_lengths();
        for (int length = 60; length <= 128; length++) send(cut, 0, 0, length);
        drain();
      end
    endtask

    // Deletes at the front take the window to every length from 1 to 98 bytes.
    task sweep_header_lengths();
      esq_flow shorter[2];
      add_flow(shorter[0], LAYOUT_MPLS, 2, context_row(1, 8'd76, 1, 0, 7'd0, word_delete(0, 59), word_nop(), word_nop(),
               word_nop()));
      add_flow(shorter[1], LAYOUT_MPLS, 3, context_row(1, 8'd77, 1, 0, 7'd0, word_delete(0, 30), word_nop(), word_nop(),
               word_nop()));
      remember_template_lengths();
      foreach (shorter[k]) begin
        for (int length = 60; length <= 128; length++) send(shorter[k], 0, 0, length);
        drain();
      end
    endtask

    // Inserts and deletes of every size and count move bytes by every power of two up to 64, including bytes
    // past 128 that inserts have pushed up.
    task sweep_shifts();
      esq_flow moves[3];
      add_flow(moves[0], LAYOUT_MPLS, 0, context_row(1, 8'd72, 1, 0, 7'd0, word_insert(0, 3, 32'h332211),
               word_insert(0, 1, 32'h44), word_insert(0, 3, 32'h776655), word_insert(0, 1, 32'h88)),
               3, context_row(1, 8'd73, 1, 0, 7'd0, word_insert(0, 2, 32'haa99), word_delete(0, 1), word_delete(0, 3),
               word_delete(0, 4)));
      add_flow(moves[1], LAYOUT_MPLS, 1, context_row(1, 8'd74, 1, 0, 7'd0, word_insert(0, 4, 32'h04030201),
               word_insert(0, 4, 32'h08070605), word_insert(0, 4, 32'h0c0b0a09), word_insert(0, 4, 32'h100f0e0d)),
               2, context_row(1, 8'd75, 1, 0, 7'd0, word_delete(0, 12), word_insert(5, 4, 32'h14131211),
               word_delete(3, 28), word_delete(1, 0)));
      add_flow(moves[2], LAYOUT_MPLS, 0, context_row(1, 8'd78, 1, 0, 7'd0, word_insert(0, 4, 32'h24232221),
               word_insert(0, 4, 32'h28272625), word_insert(0, 4, 32'h2c2b2a29), word_insert(0, 4, 32'h302f2e2d)),
               1, context_row(1, 8'd79, 1, 0, 7'd0, word_insert(0, 3, 32'h333231), word_insert(0, 1, 32'h34),
               word_delete(0, 1), word_delete(0, 3)));
      remember_template_lengths();
      foreach (moves[k]) begin
        send_flow(moves[k], 8, 0, 128);
        send_flow(moves[k], 4);
      end
      drain();
    endtask

    // a packet of the flow's layout whose network header's length field ends the segment at the given byte
    function esq_packet segment_packet(esq_flow flow, int length, int segment_end);
      esq_layout layout = flow.layout;
      esq_packet packet = make_packet(random, layout, length, 16'd0, flow.outer, flow.inner);
      int l3 = layout.l3;
      int l4 = layout.l4;
      if (layout.l3_type == L3_IPV4) begin
        byte_list_t header;
        put16(packet, l3 + 2, 16'(segment_end - l3));
        put16(packet, l3 + 10, 16'd0);
        for (int k = 0; k < 4 * layout.ipv4_words; k++) header.push_back(packet.data[l3 + k]);
        put16(packet, l3 + 10, ~ones_sum(header));
      end else if (layout.l3_type == L3_IPV6) begin
        put16(packet, l3 + 4, 16'(segment_end - l3 - 40));
      end
      if (layout.l4_type == L4_UDP) begin
        put16(packet, l4 + 4, 16'(segment_end - l4));
        if (packet.data[l4 + 6] == 8'd0 && packet.data[l4 + 7] == 8'd0) packet.data[l4 + 7] = 8'h01;
      end
      if (model.evaluate(packet).open_case) return null;
      return packet;
    endfunction

    // The transport checksums cover the segment up to the end that the IPv4 total length or the IPv6
    // payload length gives, so overwrites of the padding of short frames leave them alone. Single overwrites
    // of 1 to 4 bytes from just before the transport header's end meet segment ends of both parities,
    // wholly inside the segment, across its end and wholly in the padding.
    task sweep_segment_ends();
      int kinds[4] = '{LAYOUT_IPV4_TCP, LAYOUT_IPV4_UDP, LAYOUT_IPV6_TCP, LAYOUT_IPV6_UDP};
      esq_flow padded[$];
      int sent = 0;
      foreach (kinds[index]) begin
        esq_layout layout = new(kinds[index]);
        int header_end = layout.header_end();
        for (int offset = header_end - 1; offset <= header_end + 2; offset++) begin
          for (int size = 1; size <= 4; size++) begin
            esq_flow flow;
            add_flow(flow, kinds[index], (offset + size) % 4, context_row(1, 8'(offset), 1, 0, 7'd0,
                     word_overwrite(offset, size, random.next()), word_nop(), word_nop(), word_nop()));
            padded.push_back(flow);
          end
        end
      end
      remember_template_lengths();
      foreach (padded[k]) begin
        int header_end = padded[k].layout.header_end();
        int length = (header_end + 6 > 60) ? header_end + 6 : 60;
        for (int segment_end = header_end; segment_end <= header_end + 3; segment_end++) begin
          esq_packet packet = segment_packet(padded[k], length, segment_end);
          if (packet == null) fail($sformatf("bench fault: padded packet to %0d left open", segment_end));
          else begin
            push_placed(packet);
            sent++;
          end
        end
        if (k % 16 == 15) drain();
      end
      drain();
      $display("segment end sweep: %0d packets", sent);
    endtask

    // Overwrites that start in front of l4 and reach into the segment, with l4 an odd number of bytes
    // behind l3. The segment's words count from l4 and the addresses' words from l3, in one overwrite where
    // it covers both.
    task straddle_alignments();
      esq_flow flows[$];
      esq_flow flow;
      int shapes[4][5] = '{'{LAYOUT_MPLS, 0, 2'd0, 51, L4_TCP}, '{LAYOUT_MPLS, 18, 2'd3, 39, L4_UDP},
                           '{LAYOUT_IPV4_TCP, 14, L3_IPV4, 35, L4_TCP}, '{LAYOUT_IPV6_UDP, 14, L3_IPV6, 55, L4_UDP}};
      foreach (shapes[k]) begin
        int l4 = shapes[k][3];
        add_flow(flow, shapes[k][0], k, context_row(1, 8'(90 + k), 1, 0, 7'd0, word_overwrite(l4 - 1, 2, random.next()),
                 word_overwrite(l4 - 2, 4, random.next()), word_overwrite(l4 - 1, 4, random.next()),
                 word_overwrite(l4 - 3, 4, random.next())),
                 (k + 1) % 4, context_row(1, 8'(94 + k), 0, 0, 7'd0, word_overwrite(l4 - 4, 4, random.next()),
                 word_overwrite(l4 - 1, 1, random.next()), word_overwrite(l4 - 1, 3, random.next()), word_nop()));
        flow.layout.l3 = shapes[k][1];
        flow.layout.l3_type = 2'(shapes[k][2]);
        flow.layout.l4 = l4;
        flow.layout.l4_type = 2'(shapes[k][4]);
        flows.push_back(flow);
      end
      remember_template_lengths();
      foreach (flows[k]) begin
        int header_end = flows[k].layout.header_end();
        for (int packets = 0; packets < 8; packets++) begin
          int length = (packets == 0) ? 121 : random.range(header_end + 2, 200);
          int segment_end = (length < 128) ? length : 128 + packets;
          esq_packet packet = segment_packet(flows[k], length, segment_end);
          if (packet == null) fail("bench fault: straddling overwrite left open");
          else push_placed(packet);
        end
      end
      drain();
    endtask

    task run_rewrite();
      esq_mix mix = new();
      esq_flow directed[$];
      esq_flow flow;
      esq_flow udp_zero;
      esq_layout ipv4 = new(LAYOUT_IPV4_TCP);
      esq_layout vlan = new(LAYOUT_VLAN_IPV4_TCP);
      esq_layout ipv6 = new(LAYOUT_IPV6_UDP);
      int layouts[$] = '{LAYOUT_IPV4_TCP, LAYOUT_VLAN_IPV4_TCP, LAYOUT_IPV4_UDP, LAYOUT_IPV6_TCP, LAYOUT_IPV6_UDP,
                         LAYOUT_IPV4_OPTIONS_TCP, LAYOUT_SHIM_IPV4_UDP};
      mix.overwrite = 70;
      mix.insert = 12;
      mix.delete = 10;
      mix.rate = 5;
      mix.mirror = 2;
      mix.reset = 2;
      mix.bad = 2;
      load_templates(2);
      write_template(TEMPLATE_GENEVE, tunnel_template(TEMPLATE_GENEVE), 64);
      tunnel_templates.push_back(TEMPLATE_GENEVE);
      load_buckets(1);
      load_flows(mix, 1, 8, layouts);
      make_safe_flow();

      // encapsulation plus net insertion up to 64 bytes and one over
      add_flow(flow, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd1, 1, 1, 7'(TEMPLATE_VXLAN), word_insert(12, 4, 32'h01020381),
               word_insert(12, 4, 32'h05060781), word_insert(12, 4, 32'h090a0b81), word_insert(12, 2, 32'h0d81)));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd2, 1, 1, 7'(TEMPLATE_VXLAN), word_insert(12, 4, 32'h01020381),
               word_insert(12, 4, 32'h05060781), word_insert(12, 4, 32'h090a0b81), word_insert(12, 3, 32'h0d0e81)));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV6_UDP, 2, context_row(1, 8'd3, 1, 1, 7'(TEMPLATE_IPV6), word_insert(12, 2, 32'hbeef),
               word_nop(), word_nop(), word_nop()));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV6_UDP, 3, context_row(1, 8'd4, 1, 1, 7'(TEMPLATE_IPV6), word_insert(12, 3, 32'hbeef),
               word_nop(), word_nop(), word_nop()));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd5, 1, 1, 7'(TEMPLATE_GENEVE),
               word_insert(12, 4, field_value(32'h81000123, 4)), word_overwrite(ipv4.l3 + 4 + 12, 1, 32'h40),
               word_delete(12, 4), word_nop()));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd6, 1, 1, 7'(TEMPLATE_GENEVE), word_insert(ipv4.l3, 1, 32'h55),
               word_nop(), word_nop(), word_nop()));
      directed.push_back(flow);

      // an overwrite at the last two window bytes, then an insert ahead of them
      add_flow(flow, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd7, 1, 0, 7'd0, word_overwrite(126, 2, 32'h0000a5c3),
               word_insert(12, 4, field_value(32'h81000064, 4)), word_nop(), word_nop()));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV4_TCP, 3, context_row(1, 8'd8, 1, 1, 7'(TEMPLATE_VXLAN), word_overwrite(126, 2, 32'h00003c5a),
               word_insert(12, 4, field_value(32'h81000065, 4)), word_nop(), word_nop()));
      directed.push_back(flow);

      // eight inserts, 32 bytes, from both contexts
      add_flow(flow, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd9, 1, 0, 7'd0, word_insert(12, 4, 32'h11111181),
               word_insert(12, 4, 32'h22222281), word_insert(0, 4, 32'h33333333), word_insert(12, 4, 32'h44444481)),
               1, context_row(1, 8'd10, 1, 0, 7'd0, word_insert(12, 4, 32'h55555581), word_insert(6, 4, 32'h66666666),
               word_insert(12, 4, 32'h77777781), word_insert(30, 4, 32'h88888881)));
      directed.push_back(flow);

      // checksums: the ipv4 checksum written, then fields after it
      add_flow(flow, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd11, 1, 0, 7'd0, word_overwrite(ipv4.l3 + 10, 2, 32'h3412),
               word_overwrite(ipv4.l3 + 8, 1, 32'h21), word_overwrite(ipv4.l3 + 12, 4, 32'h0100000a), word_nop()),
               3, context_row(1, 8'd12, 0, 0, 7'd0, word_overwrite(ipv4.l3 + 16, 4, 32'h0200000a),
               word_overwrite(ipv4.l4, 2, 32'h5000), word_overwrite(ipv4.l4 + 5, 3, 32'habcdef),
               word_overwrite(ipv4.l3 + 11, 1, 32'h77)));
      directed.push_back(flow);

      // payload bytes under the transport checksum, and a half-covered checksum
      add_flow(flow, LAYOUT_IPV4_TCP, 3, context_row(1, 8'd19, 1, 0, 7'd0, word_overwrite(100, 4, 32'h01234567),
               word_overwrite(ipv4.l4 + 17, 1, 32'h99), word_overwrite(127, 1, 32'h5a), word_overwrite(ipv4.l4 + 21, 3, 32'h0)));
      directed.push_back(flow);

      // a vlan pop, then the moved headers
      add_flow(flow, LAYOUT_VLAN_IPV4_TCP, 1, context_row(1, 8'd13, 1, 0, 7'd0, word_delete(12, 4),
               word_overwrite(14 + 12, 4, 32'h0101a8c0), word_overwrite(34 + 2, 2, 32'h5000), word_overwrite(14 + 8, 1, 32'h7)));
      directed.push_back(flow);

      // ipv6 addresses with udp, zero udp checksums among them
      add_flow(flow, LAYOUT_IPV6_UDP, 0, context_row(1, 8'd14, 1, 0, 7'd0, word_overwrite(ipv6.l3 + 8, 4, 32'h01b80d20),
               word_overwrite(ipv6.l3 + 37, 3, 32'h445566), word_overwrite(ipv6.l4 + 2, 2, 32'hb512), word_overwrite(ipv6.l3 + 7, 1, 32'h3)));
      directed.push_back(flow);

      // range errors, inserts and deletes behind the network header, bad opcodes
      add_flow(flow, LAYOUT_IPV4_TCP, 3, context_row(1, 8'd15, 1, 0, 7'd0, word_overwrite(158, 2, 32'h1),
               word_insert(40, 1, 32'h2), word_delete(ipv4.l3 + 1, 4), {44'h123456789ab, 4'd9}));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_MPLS, 0, context_row(1, 8'd16, 1, 0, 7'd0, word_delete(60, 0), word_nop(),
               {44'h0, 4'd15}, word_insert(64, 4, 32'h99999999)));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_MPLS, 2, context_row(1, 8'd20, 1, 0, 7'd0, word_insert(100, 4, 32'h12345678),
               word_delete(50, 3), word_insert(127, 2, 32'hffee), word_delete(0, 64)));
      directed.push_back(flow);

      // deletes that end at l3 or just before it move the header, which an overwrite then changes
      add_flow(flow, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd26, 1, 0, 7'd0, word_delete(6, 6),
               word_overwrite(ipv4.l3 - 6 + 8, 1, 32'h5c), word_nop(), word_nop()));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV4_UDP, 3, context_row(1, 8'd27, 1, 0, 7'd0, word_delete(2, 12),
               word_overwrite(2 + 12, 4, 32'h0a0b0c0d), word_nop(), word_nop()));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_VLAN_IPV4_TCP, 0, context_row(1, 8'd28, 1, 0, 7'd0, word_delete(12, 5),
               word_overwrite(vlan.l3 - 5 + 12, 1, 32'h21), word_nop(), word_nop()));
      directed.push_back(flow);

      // a delete that takes the network header's first byte, which the IPv4 checksum then no longer follows,
      // and an overwrite of the transport header's ports behind it
      add_flow(flow, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd17, 1, 0, 7'd0, word_overwrite(ipv4.l3 + 8, 1, 32'h2),
               word_delete(10, 8), word_overwrite(ipv4.l4 - 8, 4, 32'h5000bb01), word_nop()));
      directed.push_back(flow);

      // a header at an odd offset, and ipv4 options
      add_flow(flow, LAYOUT_SHIM_IPV4_UDP, 2, context_row(1, 8'd18, 1, 0, 7'd0, word_overwrite(15 + 12, 4, 32'h12345678),
               word_overwrite(15 + 8, 1, 32'h40), word_overwrite(35, 2, 32'h3500), word_overwrite(15 + 19, 1, 32'h9)));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV4_OPTIONS_TCP, 3, context_row(1, 8'd21, 1, 0, 7'd0, word_overwrite(14 + 21, 2, 32'h0101),
               word_overwrite(14 + 8, 1, 32'h11), word_overwrite(38 + 4, 4, 32'h12345678), word_nop()));
      directed.push_back(flow);

      // overwrites across the edges of covered ranges, and a new header length for later words
      add_flow(flow, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd23, 1, 0, 7'd0, word_overwrite(ipv4.l3 + 18, 4, 32'h9a8b7c6d),
               word_overwrite(ipv4.l3 + 10, 4, 32'h1234abcd), word_overwrite(ipv4.l3, 1, 32'h46),
               word_overwrite(ipv4.l3 + 21, 2, 32'h5aa5)));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV6_UDP, 1, context_row(1, 8'd24, 1, 0, 7'd0, word_overwrite(ipv6.l3 + 6, 4, 32'h0fedcba9),
               word_overwrite(ipv6.l3 + 38, 4, 32'h13572468), word_nop(), word_nop()));
      directed.push_back(flow);
      add_flow(flow, LAYOUT_IPV4_OPTIONS_TCP, 2, context_row(1, 8'd25, 1, 0, 7'd0, word_overwrite(14 + 22, 4, 32'h11223344),
               word_nop(), word_nop(), word_nop()));
      directed.push_back(flow);

      // an updated udp checksum that comes out as zero
      add_flow(udp_zero, LAYOUT_IPV4_UDP, 3, context_row(1, 8'd22, 1, 0, 7'd0,
               word_overwrite(ipv4.l4 + 2, 2, field_value(32'h1234, 2)), word_nop(), word_nop(), word_nop()));
      remember_template_lengths();
      for (int k = 0; k < 4; k++) begin
        esq_packet packet = flow_packet(udp_zero);
        bit [15:0] port = {packet.data[ipv4.l4 + 2], packet.data[ipv4.l4 + 3]};
        bit [15:0] checksum = ones_add(~port, 16'h1234);
        if (checksum == 16'd0) continue;
        packet.data[ipv4.l4 + 6] = checksum[15:8];
        packet.data[ipv4.l4 + 7] = checksum[7:0];
        push_packet(packet, 0, 0);
      end

      // every directed flow at short, exact and long lengths
      foreach (directed[k]) begin
        directed[k].short_percent = 30;
        send_flow(directed[k], 2, 0, 128);
        send_flow(directed[k], 4);
      end
      for (int k = 0; k < 4; k++) send(directed[k], 0, 0, 60 + 4 * k);
      sweep_segment_ends();
      straddle_alignments();
      sweep_checksum_positions();
      sweep_delete_ends();
      sweep_shifts();
      sweep_header_lengths();
      send_random(220, 10);
      drain();
    endtask


    function bit all_set(bit flags[4]);
      foreach (flags[k]) if (!flags[k]) return 0;
      return 1;
    endfunction

    // Token counts up to 2^31 with products of a full rate and up to 30,000 cycles, which take the refill's
    // adders through their high bits without reaching the burst, then a few that reach it.
    task police_large_values();
      esq_flow large_tokens;
      int bank = 2;
      int profile = 12;
      int bucket = free_bucket(bank);
      load_profile(bank, profile, 65535, 1, 0, 32'hffffffff);
      write_bucket(bank, bucket, 32'd0, model.policer_time(cycle));
      add_flow(large_tokens, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd56, 1, 0, 7'd0, word_rate(bank, bucket, profile), word_nop(),
               word_nop(), word_nop()));
      remember_template_lengths();
      for (int k = 0; k < 8; k++) begin
        bit [31:0] tokens = (k < 6) ? 32'(random.range(32'h08000000, 32'h7fffffff)) : 32'hfff00000 + 32'(random.range(0, 4095));
        int elapsed = random.range(4000, 30000);
        write_bucket(bank, bucket, tokens, model.policer_time(cycle) - 32'(elapsed));
        send(large_tokens);
        drain();
        check_bucket(bank, bucket);
      end
    endtask

    // a bucket command whose slot falls among a stream of back-to-back packets; the stream starts the given
    // number of cycles after an apb edge, which moves the command's slot along the stream
    task bucket_command_in_stream(input bit write, input int bank, input int index, input bit [31:0] tokens,
                                  input bit [31:0] last, input esq_flow pattern[$], input int lead,
                                  output int position, output int refusals);
      bit [31:0] words[16];
      bit [31:0] data;
      int start;
      int waited = 0;
      select_row(MEMORY_BUCKET, bank, index);
      if (write) begin
        words[0] = tokens;
        words[1] = last;
        fill_words(MEMORY_BUCKET, bank, words, 2);
      end
      while ((ingress_queue.size() > 0 || presenting || pending_beat0) && waited < 1000) begin
        next_cycle();
        waited++;
      end

      @(negedge apb_clk);
      next_cycle(lead);
      start = windows_accepted;
      for (int k = 0; k < 40; k++) send(pattern[k % pattern.size()]);
      command_write = write;
      command_bank = bank;
      command_index = index;
      command_tokens = tokens;
      command_last = last;
      command_slot_windows = -1;
      command_refusals = 0;
      command_watch = 1;
      apb_access(1, REG_MEM_COMMAND, write ? COMMAND_WRITE : COMMAND_READ);
      if (!apb_last_done || apb_last_error) fail($sformatf("bucket command %0d in a packet stream did not complete",
                                                           write ? COMMAND_WRITE : COMMAND_READ));

      // a stream that ran out first leaves the command behind every packet
      if (command_slot_windows < 0) begin
        if (ingress_queue.size() == 0 && !presenting) begin
          command_slot_windows = windows_accepted;
          take_command();
        end else begin
          fail("bucket command completed while every slot took a first beat");
        end
      end
      command_watch = 0;
      position = command_slot_windows - start;
      refusals = command_refusals;

      if (!write) begin
        for (int k = 0; k < 2; k++) begin
          apb_read(REG_MEM_DATA + 20'(4 * k), data);
          assembly[MEMORY_BUCKET][bank][k] = data;
          assembly_known[MEMORY_BUCKET][bank][k] = 1;
        end
        if (command_tokens_known && assembly[MEMORY_BUCKET][bank][0] != command_tokens)
          fail($sformatf("bucket %0d.%0d read among updates (packet %0d of the stream): tokens expected %0d seen %0d",
                         bank, index, position, command_tokens, assembly[MEMORY_BUCKET][bank][0]));
        if (command_last_known && assembly[MEMORY_BUCKET][bank][1] != command_last)
          fail($sformatf("bucket %0d.%0d read among updates (packet %0d of the stream): last expected %0d seen %0d",
                         bank, index, position, command_last, assembly[MEMORY_BUCKET][bank][1]));
      end
    endtask

    // The ordering models' counterexamples, replayed on one bucket (target) with a second bucket of the same
    // bank (neighbour). An outer update of slot s reaches B0 in cycle 2s and an inner one in 2s + 1, and a
    // bucket command in cycle 2s of its own slot.
    task replay_ordering();
      esq_flow outer_only;
      esq_flow inner_only;
      esq_flow both_words;
      esq_flow neighbour;
      esq_flow neighbour_then_target;
      esq_flow unpoliced;
      esq_flow pattern[$];
      esq_layout layout = new(LAYOUT_IPV4_TCP);
      int bank = 1;
      int profile = 10;
      int target = free_bucket(bank);
      int other = free_bucket(bank);
      bit write_phase[4];
      bit read_phase[4];
      int position;
      int refusals;
      string distances;

      load_profile(bank, profile, 2, 1, 0, 32'hffff0000);
      write_bucket(bank, target, 32'd1000000, model.policer_time(cycle));
      write_bucket(bank, other, 32'd1000000, model.policer_time(cycle));
      add_flow(outer_only, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd40, 1, 0, 7'd0, word_rate(bank, target, profile),
               word_nop(), word_nop(), word_nop()));
      add_flow(inner_only, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd41, 1, 0, 7'd0, word_overwrite(layout.l3 + 8, 1, 32'h30),
               word_nop(), word_nop(), word_nop()),
               3, context_row(1, 8'd42, 0, 0, 7'd0, word_rate(bank, target, profile), word_nop(), word_nop(), word_nop()));
      add_flow(both_words, LAYOUT_IPV4_TCP, 3, context_row(1, 8'd43, 1, 0, 7'd0, word_nop(), word_rate(bank, target, profile),
               word_nop(), word_nop()),
               0, context_row(1, 8'd44, 0, 0, 7'd0, word_rate(bank, target, profile), word_nop(), word_nop(), word_nop()));
      add_flow(neighbour, LAYOUT_IPV4_UDP, 1, context_row(1, 8'd45, 1, 0, 7'd0, word_rate(bank, other, profile), word_nop(),
               word_nop(), word_nop()));
      add_flow(neighbour_then_target, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd46, 1, 0, 7'd0, word_rate(bank, other, profile),
               word_nop(), word_nop(), word_nop()),
               1, context_row(1, 8'd47, 0, 0, 7'd0, word_rate(bank, target, profile), word_nop(), word_nop(), word_nop()));
      add_flow(unpoliced, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd48, 1, 0, 7'd0, word_overwrite(layout.l3 + 8, 1, 32'h31),
               word_nop(), word_nop(), word_nop()));
      remember_template_lengths();

      // packet sequences, each group far enough from the last for its bucket to have left the pipeline;
      // a gap of two cycles before a first beat leaves one slot empty
      for (int round = 0; round < 2; round++) begin
        send(both_words, 12);
        drain();
        check_bucket(bank, target);
        send(outer_only, 12);
        send(outer_only);
        send(outer_only, 12);
        send(inner_only);
        send(outer_only, 12);
        send(outer_only, 2);
        send(inner_only, 12);
        send(both_words);
        drain();
        check_bucket(bank, target);
        send(outer_only, 12);
        send(neighbour_then_target, 2);
        send(unpoliced, 12);
        send(both_words);
        send(both_words);
        drain();
        check_bucket(bank, target);
        check_bucket(bank, other);
      end

      // bucket commands against single updates at each distance; with the pattern below the command
      // after stream packet p (p mod 4 = 1, 2, 3, 0) reads with the nearest update k = 2, 4, 1, 3 cycles
      // ahead, or writes with the next update k = 5, 3, 4, 2 cycles behind
      pattern = '{outer_only, neighbour, inner_only, neighbour};
      foreach (write_phase[k]) write_phase[k] = 0;
      foreach (read_phase[k]) read_phase[k] = 0;
      for (int attempt = 0; attempt < 16; attempt++) begin
        bit write;
        bit [31:0] tokens;
        int lead;
        write = attempt % 2 == 0;
        tokens = (attempt % 4 == 0) ? 32'(random.range(0, 400)) : 32'd1000000;
        lead = 2 * ((attempt / 2) % 4) + (attempt / 8);
        if (write && all_set(write_phase) || !write && all_set(read_phase)) continue;
        bucket_command_in_stream(write, bank, target, tokens, model.policer_time(cycle) - 32'(random.range(0, 64)),
                                 pattern, lead, position, refusals);
        if (trace) $display("cycle %0d bucket %s after stream packet %0d, %0d slots refused", cycle,
                            write ? "write" : "read", position, refusals);
        if (position > 0 && refusals == 1) begin
          if (write) write_phase[position % 4] = 1;
          else read_phase[position % 4] = 1;
        end
      end
      distances = "";
      foreach (write_phase[k]) begin
        if (!write_phase[k]) distances = {distances, $sformatf(" write after stream packet %0d mod 4", k)};
        if (!read_phase[k]) distances = {distances, $sformatf(" read after stream packet %0d mod 4", k)};
      end
      if (distances != "") fail({"bucket commands not placed at every distance:", distances});

      // every update at k = 1 to 4 ahead of a read, and a write right behind a packet with both words
      pattern = '{both_words};
      bucket_command_in_stream(0, bank, target, 0, 0, pattern, 1, position, refusals);
      bucket_command_in_stream(1, bank, target, 32'd1000000, model.policer_time(cycle), pattern, 4, position, refusals);
      drain();
      check_bucket(bank, target);
      check_bucket(bank, other);
    endtask

    // An overwrite of the version byte lengthens the IPv4 header over the TCP checksum field, an address
    // overwrite then updates both checksums, and an overwrite of the TCP checksum's first byte updates the
    // IPv4 checksum over that field as it stands after the TCP update.
    task run_checksum_overlap();
      esq_flow flow;
      esq_layout ipv4 = new(LAYOUT_IPV4_TCP);
      add_flow(flow, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd1, 1, 0, 7'd0, word_overwrite(ipv4.l3, 1, 32'h4f),
               word_overwrite(ipv4.l3 + 12, 1, 32'h0a), word_overwrite(ipv4.l4 + 16, 1, 32'h5a), word_nop()),
               1, context_row(1, 8'd2, 0, 0, 7'd0, word_nop(), word_nop(), word_nop(), word_nop()));
      remember_template_lengths();
      send_flow(flow, 8, 0, 128);
      drain();
    endtask

    task run_policer();
      esq_mix mix = new();
      esq_flow same_bank;
      esq_flow across;
      esq_flow extra;
      esq_flow clamp;
      esq_flow future;
      esq_flow exact;
      esq_flow wide;
      esq_flow still;
      esq_flow coarse;
      esq_flow moderate;
      esq_layout layout = new(LAYOUT_IPV4_TCP);
      int shared_bucket;
      int cross_bucket;
      int extra_buckets[5];
      int time_buckets[7];
      bit [31:0] now;

      mix.rate = 40;
      standard_setup(mix, 1, 6, 2, 1, 0);
      shared_bucket = free_bucket(2);
      cross_bucket = free_bucket(3);
      load_profile(2, 3, 3, 1, 0, 32'd6000);
      load_profile(3, 5, 9, 0, 1, 32'd9000);
      load_profile(0, 4, 0, 0, 0, 32'd3000);
      load_profile(1, 6, 65535, 1, 0, 32'hffff0000);
      load_profile(0, 7, 7, 1, 3, 32'd30000);
      load_profile(1, 8, 1000, 1, 15, 32'd50000);
      load_profile(1, 9, 3, 0, 9, 32'd40000);
      write_bucket(2, shared_bucket, 32'd6000, 32'd0);
      write_bucket(3, cross_bucket, 32'd9000, 32'd0);
      foreach (extra_buckets[k]) begin
        extra_buckets[k] = free_bucket(k % 4);
        write_bucket(k % 4, extra_buckets[k], 32'd20000, random.next());
      end

      // one flow's bucket from outer and inner handles in one bank, packets on successive lanes
      add_flow(same_bank, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd1, 1, 0, 7'd0, word_overwrite(layout.l3 + 8, 1, 32'h40),
               word_rate(2, shared_bucket, 3), word_nop(), word_nop()),
               2, context_row(1, 8'd2, 1, 0, 7'd0, word_rate(2, shared_bucket, 3), word_nop(), word_nop(), word_nop()));
      add_flow(across, LAYOUT_IPV4_UDP, 0, context_row(1, 8'd3, 1, 0, 7'd0, word_rate(3, cross_bucket, 5), word_nop(),
               word_nop(), word_nop()),
               1, context_row(1, 8'd4, 1, 0, 7'd0, word_mirror(0), word_rate(3, cross_bucket, 5), word_nop(), word_nop()));

      // more than one rate word in a context
      add_flow(extra, LAYOUT_IPV4_TCP, 3, context_row(1, 8'd5, 1, 0, 7'd0, word_rate(0, extra_buckets[0], 0),
               word_rate(1, extra_buckets[1], 0), word_overwrite(layout.l3 + 8, 1, 32'h20), word_rate(2, extra_buckets[2], 0)),
               1, context_row(1, 8'd6, 1, 0, 7'd0, word_rate(3, extra_buckets[3], 0), word_drop(),
               word_rate(0, extra_buckets[4], 0), word_nop()));

      remember_template_lengths();
      send_flow(same_bank, 60);
      send_flow(across, 30, 40);
      for (int k = 0; k < 40; k++) begin
        esq_flow flow = random.chance(50) ? same_bank : across;
        int gap = random.chance(50) ? random.range(1, 40) : 0;
        send(flow, gap);
      end
      send_flow(extra, 12);
      drain();
      check_bucket(2, shared_bucket);
      check_bucket(3, cross_bucket);
      foreach (extra_buckets[k]) check_bucket(k % 4, extra_buckets[k]);

      // buckets with a known last time, once the time base is known
      if (!model.offset_known) fail("bench fault: the policer time base is not known");
      foreach (time_buckets[k]) time_buckets[k] = free_bucket(k == 3 || k > 4 ? 1 : 0);
      add_flow(clamp, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd7, 1, 0, 7'd0, word_rate(0, time_buckets[0], 7), word_nop(), word_nop(),
               word_nop()));
      add_flow(future, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd8, 1, 0, 7'd0, word_rate(0, time_buckets[1], 7), word_nop(), word_nop(),
               word_nop()));
      add_flow(exact, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd9, 1, 0, 7'd0, word_rate(0, time_buckets[2], 7), word_nop(), word_nop(),
               word_nop()));
      add_flow(wide, LAYOUT_IPV4_TCP, 3, context_row(1, 8'd10, 1, 0, 7'd0, word_rate(1, time_buckets[3], 6), word_nop(), word_nop(),
               word_nop()));
      add_flow(still, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd11, 1, 0, 7'd0, word_rate(0, time_buckets[4], 4), word_nop(), word_nop(),
               word_nop()));
      add_flow(coarse, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd12, 1, 0, 7'd0, word_rate(1, time_buckets[5], 8), word_nop(), word_nop(),
               word_nop()));
      add_flow(moderate, LAYOUT_IPV4_UDP, 2, context_row(1, 8'd13, 1, 0, 7'd0, word_rate(1, time_buckets[6], 9), word_nop(), word_nop(),
               word_nop()));
      now = model.policer_time(cycle);
      write_bucket(0, time_buckets[0], 32'd0, now - 32'd100000);
      write_bucket(0, time_buckets[1], 32'd100, now + 32'd5000);
      write_bucket(0, time_buckets[2], 32'd0, model.policer_time(cycle) - 32'd300);
      write_bucket(1, time_buckets[3], 32'hfffe0000, model.policer_time(cycle) - 32'd70000);
      write_bucket(0, time_buckets[4], 32'd2500, model.policer_time(cycle) - 32'd9000);

      // coarse shifts: five and 390 units have passed
      write_bucket(1, time_buckets[5], 32'd0, model.policer_time(cycle) - 32'd180000);
      write_bucket(1, time_buckets[6], 32'd100, model.policer_time(cycle) - 32'd200000);
      send_flow(clamp, 3);
      send_flow(future, 3);
      send_flow(exact, 6, 50);
      send_flow(wide, 2);
      send_flow(still, 4, 50);
      send_flow(coarse, 4, 50);
      send_flow(moderate, 4, 50);
      drain();
      check_bucket(0, time_buckets[0]);
      check_bucket(0, time_buckets[1]);
      check_bucket(0, time_buckets[2]);
      check_bucket(1, time_buckets[3]);
      check_bucket(0, time_buckets[4]);
      check_bucket(1, time_buckets[5]);
      check_bucket(1, time_buckets[6]);
      check_bucket(bucket_uses[0].bank, bucket_uses[0].index);
      check_bucket(bucket_uses[3].bank, bucket_uses[3].index);

      police_large_values();
      replay_ordering();
    endtask


    // A reset is decided on the window, which holds zeros at and above the length, so a set RST bit in the
    // bytes past a short packet's end must not withhold it. Lengths from l4 - 10 to l4 + 13 meet the flags
    // byte with the bit set and clear behind the end.
    task sweep_short_resets();
      esq_flow flow;
      int offsets[3] = '{34, 54, 90};
      add_flow(flow, LAYOUT_IPV4_TCP, 1, context_row(1, 8'd30, 1, 0, 7'd0, word_reset(), word_nop(), word_nop(),
               word_nop()));
      remember_template_lengths();
      foreach (offsets[index]) begin
        int l4 = offsets[index];
        for (int length = l4 - 10; length <= l4 + 13; length++) begin
          for (int rst = 0; rst < 2; rst++) begin
            esq_packet packet = placed_packet(flow, LAYOUT_IPV4_TCP, l4 - 20, l4, length);
            if (packet == null) begin
              fail($sformatf("bench fault: short reset packet of %0d bytes left open", length));
              continue;
            end
            packet.data[l4 + 13][2] = rst[0];
            push_placed(packet);
          end
        end
        drain();
      end
    endtask

    task run_copies();
      esq_mix mix = new();
      esq_flow all_copies;
      esq_flow double_mirror;
      esq_flow reset_udp;
      esq_flow reset_ipv6;
      esq_flow dropped;
      esq_flow encapsulated;
      esq_flow deep;
      esq_flow directed[$];
      esq_layout layout = new(LAYOUT_IPV4_TCP);
      mix.mirror = 20;
      mix.reset = 15;
      standard_setup(mix, 1, 8, 8, 1, 0);

      add_flow(all_copies, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd1, 1, 0, 7'd0, word_mirror(2), word_reset(),
               word_overwrite(layout.l3 + 8, 1, 32'h1), word_nop()),
               1, context_row(1, 8'd2, 0, 0, 7'd0, word_mirror(5), word_reset(), word_nop(), word_nop()));
      add_flow(double_mirror, LAYOUT_VLAN_IPV4_TCP, 2, context_row(1, 8'd3, 1, 0, 7'd0, word_mirror(1), word_mirror(3),
               word_nop(), word_nop()));
      add_flow(reset_udp, LAYOUT_IPV4_UDP, 3, context_row(1, 8'd4, 1, 0, 7'd0, word_reset(), word_mirror(7), word_nop(),
               word_nop()));
      add_flow(reset_ipv6, LAYOUT_IPV6_TCP, 0, context_row(1, 8'd5, 1, 0, 7'd0, word_reset(), word_nop(), word_nop(),
               word_nop()));
      add_flow(dropped, LAYOUT_IPV4_OPTIONS_TCP, 1, context_row(1, 8'd6, 1, 0, 7'd0, word_drop(), word_mirror(4),
               word_reset(), word_nop()));
      add_flow(encapsulated, LAYOUT_IPV4_TCP, 2, context_row(1, 8'd7, 1, 1, 7'(TEMPLATE_VXLAN), word_mirror(6),
               word_insert(12, 4, field_value(32'h81000042, 4)), word_nop(), word_nop()));
      add_flow(deep, LAYOUT_DEEP_IPV4_TCP, 3, context_row(1, 8'd8, 1, 0, 7'd0, word_reset(), word_mirror(0), word_nop(),
               word_nop()));
      directed.push_back(all_copies);
      directed.push_back(double_mirror);
      directed.push_back(reset_udp);
      directed.push_back(reset_ipv6);
      directed.push_back(dropped);
      directed.push_back(encapsulated);
      directed.push_back(deep);
      remember_template_lengths();

      // back-to-back packets with three copies each, then a mix
      send_flow(all_copies, 24);
      for (int k = 0; k < 60; k++) send(directed[random.range(0, directed.size() - 1)], 0, 0);
      for (int k = 0; k < 8; k++) send(all_copies, 0, 0, 60 + k);
      send_random(160);
      drain();

      // resets for network headers at every offset behind the mac addresses that keeps the transport header
      // in the window, and more where the reset's TCP checksum lies past byte 120
      for (int l3 = 12; l3 <= 88; l3++) begin
        for (int k = 0; k < (l3 > 84 ? 6 : 2); k++)
          void'(send_placed(all_copies, LAYOUT_IPV4_TCP, l3, l3 + 20, random.range(60, 1500)));
        if (l3 % 16 == 15) drain();
      end
      drain();
      sweep_short_resets();
    endtask

    // a template of the kind with its link and ip bytes; the protocol byte picks udp or not
    function bit [511:0] kind_template(int kind, bit [7:0] protocol = 8'd17);
      bit [511:0] row = tunnel_template((kind == TUNNEL_IPV6_UDP || kind == TUNNEL_IPV6) ? TEMPLATE_IPV6 :
                                        (kind == TUNNEL_OTHER) ? TEMPLATE_VLAN : TEMPLATE_VXLAN);
      if (kind == TUNNEL_IPV4 || kind == TUNNEL_IPV4_UDP) row[8*23 +: 8] = protocol;
      if (kind == TUNNEL_IPV6 || kind == TUNNEL_IPV6_UDP) row[8*20 +: 8] = protocol;
      return row;
    endfunction

    function esq_flow paired_flow(int layout, bit [10:0] outer, bit [10:0] inner);
      esq_flow flow = new();
      flow.layout = new(layout);
      flow.outer = outer;
      flow.inner = inner;
      if (!flow_usable(flow)) fail($sformatf("bench fault: flow %0d.%0d with %0d.%0d has open outcomes", outer[10:9],
                                             outer[8:0], inner[10:9], inner[8:0]));
      return flow;
    endfunction

    // a placed packet that must be predictable
    task send_at(esq_flow flow, int kind, int l3, int l4, int length);
      if (!send_placed(flow, kind, l3, l4, length))
        fail($sformatf("bench fault: placed packet l3 %0d l4 %0d length %0d has open outcomes", l3, l4, length));
    endtask

    // Tunnel headers beyond 64 bytes. Outer contexts only pick a template and inner contexts carry the
    // programs, so that every header meets every program for a few context writes.
    task run_encap();
      localparam int V6_VXLAN = 8;
      localparam int V6_GENEVE = 9;
      localparam int V4_GENEVE = 10;
      localparam int V4_PLAIN = 11;
      localparam int V6_PLAIN = 12;
      localparam int OTHER_LONG = 13;
      localparam int V4_LATE = 14;
      localparam int TOO_LONG = 15;
      int headers[$] = '{TEMPLATE_VXLAN, V6_VXLAN, V6_GENEVE, V4_GENEVE, V4_PLAIN, V6_PLAIN, TEMPLATE_VLAN, OTHER_LONG,
                         V4_LATE, TOO_LONG};
      bit [10:0] picks[$];
      bit [10:0] programs[10];
      esq_flow flow;
      esq_layout ipv4 = new(LAYOUT_IPV4_TCP);
      esq_layout ipv6 = new(LAYOUT_IPV6_UDP);
      int lengths[2] = '{60, 1500};
      int bucket;

      // headers of every kind, at and beyond their limits
      load_templates(4);
      write_template(V6_VXLAN, kind_template(TUNNEL_IPV6_UDP), 70);
      write_template(V6_GENEVE, kind_template(TUNNEL_IPV6_UDP), 70);
      write_template(V4_GENEVE, kind_template(TUNNEL_IPV4_UDP), 72);
      write_template(V4_PLAIN, kind_template(TUNNEL_IPV4, 8'd47), 68);
      write_template(V6_PLAIN, kind_template(TUNNEL_IPV6, 8'd47), 66);
      write_template(OTHER_LONG, kind_template(TUNNEL_OTHER), 66);
      write_template(V4_LATE, kind_template(TUNNEL_IPV4, 8'd4), 70);
      write_template(TOO_LONG, kind_template(TUNNEL_IPV4_UDP), 73);

      // mirror sessions under an ipv6 header, the other kind beyond its limit, and a header too long
      write_template(MIRROR_TEMPLATE_BASE + 4, kind_template(TUNNEL_IPV6_UDP), 70);
      write_template(MIRROR_TEMPLATE_BASE + 5, kind_template(TUNNEL_OTHER), 66);
      write_template(MIRROR_TEMPLATE_BASE + 6, kind_template(TUNNEL_IPV4_UDP), 73);
      remember_template_lengths();

      // a profile without tokens that drops
      load_profile(3, 2, 0, 1, 0, 32'd0);
      bucket = free_bucket(3);
      write_bucket(3, bucket, 32'd0, 32'd0);

      invalid_handle = handle(2, free_row(2));
      write_context(invalid_handle[10:9], invalid_handle[8:0], 256'd0);
      foreach (headers[k]) begin
        int index = free_row(0);
        write_context(0, index, context_row(1, 8'(100 + k), 1, 1, 7'(headers[k]), word_nop(), word_nop(), word_nop(),
                                            word_nop()));
        picks.push_back(handle(0, index));
      end

      // programs
      foreach (programs[k]) programs[k] = handle(1 + k % 3, free_row(1 + k % 3));
      write_context(programs[0][10:9], programs[0][8:0], context_row(1, 8'd1, 0, 0, 7'd0,
                    word_overwrite(ipv4.l3 + 8, 1, 32'h21), word_nop(), word_nop(), word_nop()));
      write_context(programs[1][10:9], programs[1][8:0], context_row(1, 8'd2, 0, 0, 7'd0,
                    word_overwrite(116, 2, 32'h5aa5), word_insert(12, 4, field_value(32'h81000007, 4)), word_nop(),
                    word_nop()));
      write_context(programs[2][10:9], programs[2][8:0], context_row(1, 8'd3, 0, 0, 7'd0,
                    word_overwrite(126, 2, 32'hc33c), word_insert(12, 4, field_value(32'h81000008, 4)), word_nop(),
                    word_nop()));
      write_context(programs[3][10:9], programs[3][8:0], context_row(1, 8'd4, 0, 0, 7'd0,
                    word_overwrite(96, 4, 32'h0a0b0c0d), word_nop(), word_nop(), word_nop()));
      write_context(programs[4][10:9], programs[4][8:0], context_row(1, 8'd5, 0, 0, 7'd0,
                    word_overwrite(124, 4, 32'h01020304), word_delete(20, 8), word_nop(), word_nop()));
      write_context(programs[5][10:9], programs[5][8:0], context_row(1, 8'd6, 0, 0, 7'd0,
                    word_overwrite(0, 2, 32'h0202), word_delete(121, 4), word_mirror(4), word_mirror(5)));
      write_context(programs[6][10:9], programs[6][8:0], context_row(1, 8'd7, 0, 0, 7'd0, word_drop(),
                    word_rate(3, bucket, 2), word_mirror(6), word_insert(12, 4, field_value(32'h81000009, 4))));
      write_context(programs[7][10:9], programs[7][8:0], context_row(1, 8'd8, 0, 0, 7'd0,
                    word_overwrite(88, 4, 32'h11223344), word_nop(), word_nop(), word_nop()));
      write_context(programs[8][10:9], programs[8][8:0], context_row(1, 8'd9, 0, 0, 7'd0,
                    word_overwrite(110, 2, 32'h6996), word_insert(12, 4, field_value(32'h8100000a, 4)), word_nop(),
                    word_nop()));
      write_context(programs[9][10:9], programs[9][8:0], context_row(1, 8'd10, 0, 0, 7'd0,
                    word_overwrite(120, 2, 32'h9669), word_insert(12, 4, field_value(32'h8100000b, 4)),
                    word_overwrite(0, 2, 32'h0404), word_nop()));

      // every header on a minimum-size and a long packet, ipv4 and ipv6 inside
      foreach (picks[k]) begin
        flow = paired_flow(LAYOUT_IPV4_TCP, picks[k], programs[0]);
        foreach (lengths[j]) send(flow, 0, 0, lengths[j]);
        flow = paired_flow(LAYOUT_IPV6_UDP, picks[k], invalid_handle);
        foreach (lengths[j]) send(flow, 0, 0, lengths[j]);
      end
      drain();

      // an overwrite at the window's end before an insert: the changed end 122 fits under 70 bytes, 132 not
      for (int k = 1; k <= 3; k++) begin
        flow = paired_flow(LAYOUT_IPV4_TCP, picks[k], programs[1]);
        send(flow, 0, 0, 128);
        send(flow, 0, 0, 1500);
        flow = paired_flow(LAYOUT_IPV4_TCP, picks[k], programs[2]);
        send(flow, 0, 0, 1500);
      end

      // inserts that end within 8 bytes of the fit: the changed end 116 fits under 70 and 72 bytes, and
      // 126 overflows even after a later overwrite lower down
      for (int k = 1; k <= 3; k++) begin
        flow = paired_flow(LAYOUT_IPV4_TCP, picks[k], programs[8]);
        send(flow, 0, 0, 1500);
        flow = paired_flow(LAYOUT_IPV4_TCP, picks[k], programs[9]);
        send(flow, 0, 0, 1500);
      end

      // the checksum fields raise the changed end: tcp at 104 ends at 122, which fits under 70 and not 72
      foreach (picks[k]) begin
        if (k > 4) break;
        flow = paired_flow(LAYOUT_IPV4_TCP, picks[k], programs[3]);
        send_at(flow, LAYOUT_IPV4_TCP, 84, 104, 400);
        send_at(flow, LAYOUT_IPV4_UDP, 84, 104, 128);
      end

      // a transport checksum field beyond the window neither changes nor raises the changed end, one that
      // ends at the window's end does
      for (int k = 0; k <= 3; k++) begin
        flow = paired_flow(LAYOUT_IPV6_TCP, picks[k], programs[3]);
        send_at(flow, LAYOUT_IPV6_TCP, 60, 120, 900);
        send_at(flow, LAYOUT_IPV6_UDP, 60, 122, 900);
        send_at(flow, LAYOUT_IPV6_UDP, 60, 120, 900);
        flow = paired_flow(LAYOUT_IPV6_TCP, picks[k], programs[7]);
        send_at(flow, LAYOUT_IPV6_TCP, 56, 112, 128);
      end

      // deletes pull the changed end down to their offset
      for (int k = 1; k <= 3; k++) begin
        flow = paired_flow(LAYOUT_MPLS, picks[k], programs[4]);
        send(flow, 0, 0, 1500);
        flow = paired_flow(LAYOUT_MPLS, picks[k], programs[5]);
        send(flow, 0, 0, 1500);
        send(flow, 0, 0, 60);
      end
      drain();

      // a drop word and a policer drop with a header that overflows and one that fits
      for (int k = 0; k < 4; k++) begin
        flow = paired_flow(LAYOUT_IPV4_TCP, picks[k == 0 ? 9 : k], programs[6]);
        send(flow, 0, 0, 200 + k);
      end
      drain();
      min_size_fits(picks);
    endtask

    // packets of up to 88 bytes fit under every header that is within its kind's limit, with seven
    // inserts and an overwrite that ends at the last byte of the grown window
    task min_size_fits(bit [10:0] picks[$]);
      bit [10:0] front;
      bit [10:0] ends[2];
      esq_flow flow;
      front = handle(3, free_row(3));
      write_context(front[10:9], front[8:0], context_row(1, 8'd90, 1, 1, 7'(10), word_insert(12, 4,
                    field_value(32'h81000001, 4)), word_insert(12, 4, field_value(32'h81000002, 4)),
                    word_insert(12, 4, field_value(32'h81000003, 4)), word_insert(12, 4, field_value(32'h81000004, 4))));
      for (int k = 0; k < 2; k++) begin
        ends[k] = handle(2, free_row(2));
        write_context(ends[k][10:9], ends[k][8:0], context_row(1, 8'd91, 0, 0, 7'd0,
                      word_insert(12, 4, field_value(32'h81000005, 4)), word_insert(12, 4, field_value(32'h81000006, 4)),
                      word_insert(12, 4, field_value(32'h81000007, 4)), word_overwrite(k == 0 ? 86 : 114, 2, 32'h7777)));
      end
      flow = paired_flow(LAYOUT_IPV4_TCP, front, ends[0]);
      for (int length = 60; length <= 88; length += 4) send(flow, 0, 0, length);
      flow = paired_flow(LAYOUT_IPV4_TCP, front, ends[1]);
      for (int length = 86; length <= 88; length++) send(flow, 0, 0, length);
      drain();
      if (model.counters[COUNT_ENCAP_OVERFLOW] == 0) fail("bench fault: no encapsulation overflowed");
    endtask

    // memory commands in a frozen pipeline

    localparam int FROZEN_APB_CYCLES = 8;
    localparam int ACKNOWLEDGE_CYCLES = 12;
    localparam int ACKNOWLEDGE_APB_EDGES = 5;
    localparam int REQUEST_SYNC_CYCLES = 3;

    longint freeze_edge = -1;
    int command_cycles_most = 0;
    int frozen_commands = 0;
    bit command_late;
    bit freeze_on_slot = 0;
    int freeze_slot_offset;
    longint resume_watch = -1;
    longint output_low_edge;
    bit [31:0] written_tokens[$];
    bit [31:0] written_last[$];
    int written_bucket[$];

    // out_ready low from the given edge on, so that the pipeline freezes there when a beat is near
    function void hold_output(longint from_edge);
      ready_window_start = from_edge;
      ready_window_end = from_edge + 1000000;
      freeze_edge = from_edge;
      written_bucket.delete();
      written_tokens.delete();
      written_last.delete();
    endfunction

    function void release_output();
      ready_window_start = -1;
      ready_window_end = -1;
    endfunction

    // Tk at which a job waits, from the cycle in which its first beat was accepted
    function int waiting_offset(esq_result result);
      return int'(freeze_edge - result.outputs[0].accept_cycle);
    endfunction

    // The core takes the request from its synchronizer at the latest three clk edges after the first one
    // that follows the access phase's apb edge, which allows one missed capture.
    function longint latest_take_edge();
      return edge_after(apb_last_setup_time + apb_period) + REQUEST_SYNC_CYCLES;
    endfunction

    function longint earliest_take_edge();
      return edge_after(apb_last_setup_time);
    endfunction

    // the acknowledge rows, from the later of the take and the first frozen cycle, or from that cycle alone
    function void check_acknowledge(string what, longint first_frozen, bit from_take);
      longint acknowledge = first_frozen;
      int edges;
      if (from_take && latest_take_edge() > acknowledge) acknowledge = latest_take_edge();
      acknowledge += ACKNOWLEDGE_CYCLES;
      edges = apb_edges_after(clock_time(acknowledge));
      if (edges > ACKNOWLEDGE_APB_EDGES)
        fail($sformatf("%s ended at apb edge %0d after its acknowledge bound at cycle %0d, limit %0d", what, edges,
                       acknowledge, ACKNOWLEDGE_APB_EDGES));
    endfunction

    // A command that misses the bound by far lets the pipeline resume, so that the run goes on.
    // The jobs in flight then take the command in slot order, as if it had waited for the resume.
    // A command whose slot the freeze caught is held to the acknowledge rows alone.
    task timed_command(int command, string what, bit caught = 0);
      bit waiting = 1;
      command_late = 0;
      fork
        begin
          apb_access(1, REG_MEM_COMMAND, command);
          waiting = 0;
        end
        begin
          for (int k = 0; k < 3 * FROZEN_APB_CYCLES && waiting; k++) next_apb_cycle();
          if (waiting) begin
            fail($sformatf("%s in a freeze not done in %0d apb cycles, pipeline let go", what, 3 * FROZEN_APB_CYCLES));
            ingress_hold = 1;
            release_output();
            command_late = 1;
          end
        end
      join
      ingress_hold = 0;
      frozen_commands++;
      if (!apb_last_done || apb_last_error) begin
        fail($sformatf("%s in a freeze did not complete", what));
      end else begin
        check_acknowledge({what, " in a freeze"}, freeze_edge + 3, !caught);
        if (!caught && apb_last_cycles > FROZEN_APB_CYCLES)
          fail($sformatf("%s in a freeze took %0d apb cycles, more than %0d", what, apb_last_cycles, FROZEN_APB_CYCLES));
      end
      if (apb_last_cycles > command_cycles_most) command_cycles_most = apb_last_cycles;
    endtask

    // jobs that see a context write: by their offset in the freeze, or by slot order when slot_edge is given
    function void revise_contexts(bit [10:0] written, bit [255:0] row, longint slot_edge = -1);
      foreach (expected_results[p]) begin
        esq_result result = expected_results[p];
        esq_packet packet = result.packet;
        int offset = waiting_offset(result);
        bit outer_new = packet.outer == written && (slot_edge >= 0 ? result.outputs[0].accept_cycle > slot_edge :
                                                                     context_seen(0, offset));
        bit inner_new = packet.inner == written && (slot_edge >= 0 ? result.outputs[0].accept_cycle > slot_edge :
                                                                     context_seen(1, offset));
        if (!outer_new && !inner_new) continue;
        model.note = "";
        model.revise(result, model.evaluate(packet, 1,
                     outer_new ? row : model.contexts[packet.outer[10:9]][packet.outer[8:0]],
                     inner_new ? row : model.contexts[packet.inner[10:9]][packet.inner[8:0]]));
        if (model.note != "") fail({"bench fault: ", model.note});
      end
    endfunction

    function void revise_template(int index, bit [511:0] row, longint slot_edge = -1);
      foreach (expected_results[p]) begin
        esq_result result = expected_results[p];
        if (slot_edge >= 0 ? result.outputs[0].accept_cycle <= slot_edge : !template_seen(waiting_offset(result)))
          continue;
        model.note = "";
        model.revise(result, model.evaluate(result.packet, 0, '0, '0, index, row));
        if (model.note != "") fail({"bench fault: ", model.note});
      end
    endfunction

    // which updates of the jobs in flight a bucket command sees or is placed after
    function void bucket_flags(longint slot_edge, bit reading, output bit outer_flags[$], output bit inner_flags[$]);
      outer_flags.delete();
      inner_flags.delete();
      foreach (expected_results[p]) begin
        int offset = waiting_offset(expected_results[p]);
        bit later = expected_results[p].outputs[0].accept_cycle > slot_edge;
        if (slot_edge >= 0) begin
          outer_flags.push_back(reading ? !later : later);
          inner_flags.push_back(reading ? !later : later);
        end else begin
          outer_flags.push_back(reading ? update_at_b4(0, offset) : update_sees_write(0, offset));
          inner_flags.push_back(reading ? update_at_b4(1, offset) : update_sees_write(1, offset));
        end
      end
    endfunction

    task frozen_context_write(int bank, int index, bit [255:0] row, longint slot_edge = -1);
      bit [31:0] words[16];
      for (int k = 0; k < 8; k++) words[k] = row[32*k +: 32];
      select_row(MEMORY_CONTEXT, bank, index);
      fill_words(MEMORY_CONTEXT, bank, words, 8);
      timed_command(COMMAND_WRITE, "context write");
      if (!command_late) revise_contexts(handle(bank, index), row, slot_edge);
      model.write_context(bank, index, row);
    endtask

    task frozen_template_write(int index, bit [511:0] row, longint slot_edge = -1);
      bit [31:0] words[16];
      for (int k = 0; k < 16; k++) words[k] = row[32*k +: 32];
      select_row(MEMORY_TEMPLATE, 0, index);
      fill_words(MEMORY_TEMPLATE, 0, words, 16);
      timed_command(COMMAND_WRITE, "template write");
      if (!command_late) revise_template(index, row, slot_edge);
      model.write_template(index, row);
    endtask

    task frozen_bucket_write(int bank, int index, bit [31:0] tokens, bit [31:0] last, longint slot_edge = -1);
      bit [31:0] words[16];
      bit outer_flags[$];
      bit inner_flags[$];
      words[0] = tokens;
      words[1] = last;
      select_row(MEMORY_BUCKET, bank, index);
      fill_words(MEMORY_BUCKET, bank, words, 2);
      timed_command(COMMAND_WRITE, "bucket write");
      if (command_late) slot_edge = cycle;
      bucket_flags(slot_edge, 0, outer_flags, inner_flags);
      model.freeze_write_bucket(bank, index, tokens, last, expected_results, outer_flags, inner_flags);
      if (slot_edge < 0 && !command_late) begin
        written_bucket.push_back(512 * bank + index);
        written_tokens.push_back(tokens);
        written_last.push_back(last);
      end
    endtask

    // a read returns the last write of the same freeze, or the updates that have reached B4
    task frozen_bucket_read(int bank, int index, longint slot_edge = -1);
      bit [31:0] tokens;
      bit [31:0] last;
      bit outer_flags[$];
      bit inner_flags[$];
      esq_bucket expected;
      string message;
      select_row(MEMORY_BUCKET, bank, index);
      timed_command(COMMAND_READ, "bucket read");
      if (command_late) slot_edge = cycle;
      apb_read(REG_MEM_DATA, tokens);
      apb_read(REG_MEM_DATA + 20'd4, last);
      assembly[MEMORY_BUCKET][bank][0] = tokens;
      assembly[MEMORY_BUCKET][bank][1] = last;
      assembly_known[MEMORY_BUCKET][bank][0] = 1;
      assembly_known[MEMORY_BUCKET][bank][1] = 1;
      bucket_flags(slot_edge, 1, outer_flags, inner_flags);
      expected = model.bucket_state_before(bank, index, expected_results, outer_flags, inner_flags);
      foreach (written_bucket[k]) begin
        if (slot_edge < 0 && written_bucket[k] == 512 * bank + index) begin
          expected = new();
          expected.tokens = written_tokens[k];
          expected.tokens_known = 1;
          expected.last_kind = 2;
          expected.last_absolute = written_last[k];
        end
      end
      message = model.bucket_message(expected, bank, index, tokens, last);
      if (message != "") fail({"bucket read in a freeze: ", message});
    endtask

    // back-to-back packets of the flow, with out_ready falling so that packet 18 of 22 waits at the given
    // offset and the others at offsets two apart from it
    task freeze_stream(esq_flow flow, int offset, int count = 22);
      int beats_before = accepted_beats;
      for (int k = 0; k < count; k++) send(flow);
      wait_accepted(beats_before + 2 * (count - 4) + 1);
      hold_output(last_sop_edge + offset);
      while (cycle < freeze_edge + 8) next_cycle();
      if (out_valid !== 1'b1) fail("no beat waiting at the output for a freeze");
    endtask

    task thaw();
      release_output();
      drain();
    endtask

    function bit [255:0] flip_row(bit [255:0] row, bit [7:0] queue, bit [31:0] value);
      row[8:1] = queue;
      row[159:112] = word_overwrite(14 + 1, 1, value);
      return row;
    endfunction

    task run_freeze_config();
      esq_flow reader;
      esq_flow policed;
      esq_flow tunnelled;
      esq_flow copying;
      esq_layout layout = new(LAYOUT_IPV4_TCP);
      bit [255:0] row;
      bit [511:0] tunnel;
      int bank = 2;
      int index;
      int target;
      int spare;
      int tunnel_index = 20;
      load_templates(4, 1);
      load_profile(1, 3, 0, 1, 0, 32'hffffffff);
      target = free_bucket(1);
      spare = free_bucket(1);
      write_bucket(1, target, 32'd100000, 32'd0);
      write_bucket(1, spare, 32'd5000, 32'd0);
      invalid_handle = handle(3, free_row(3));
      write_context(3, invalid_handle[8:0], 256'd0);
      tunnel = tunnel_template(TEMPLATE_IPV6);
      write_template(tunnel_index, tunnel, 62);

      // one context as both handles: outer and inner words tell which row each side read
      index = free_row(bank);
      row = context_row(1, 8'd40, 1, 0, 7'd0, word_overwrite(layout.l3 + 8, 1, 32'h11), word_nop(), word_nop(), word_nop());
      write_context(bank, index, row);
      reader = paired_flow(LAYOUT_IPV4_TCP, handle(bank, index), handle(bank, index));
      add_flow(policed, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd41, 1, 0, 7'd0, word_rate(1, target, 3), word_nop(),
               word_nop(), word_nop()), 3, context_row(1, 8'd42, 0, 0, 7'd0, word_rate(1, target, 3), word_nop(),
               word_nop(), word_nop()));
      add_flow(tunnelled, LAYOUT_IPV4_UDP, 1, context_row(1, 8'd43, 1, 1, 7'(tunnel_index),
               word_overwrite(layout.l3 + 8, 1, 32'h3), word_nop(), word_nop(), word_nop()));
      add_flow(copying, LAYOUT_IPV4_TCP, 0, context_row(1, 8'd44, 1, 0, 7'd0, word_mirror(1), word_reset(),
               word_overwrite(layout.l3 + 8, 1, 32'h9), word_nop()), 1, context_row(1, 8'd45, 0, 0, 7'd0,
               word_mirror(2), word_nop(), word_nop(), word_nop()));
      policed_flow = policed;
      tunnel_flow = tunnelled;
      remember_template_lengths();
      send_flow(policed, 2);
      drain();
      check_bucket(1, target);

      // a context written with packets waiting at T4 to T8 and at T5 to T9
      for (int parity = 0; parity < 2; parity++) begin
        freeze_stream(reader, 6 + parity);
        row = flip_row(row, 8'(50 + parity), 32'(8'h20 + parity));
        frozen_context_write(bank, index, row);
        check_context(bank, index, 3);
        thaw();
      end

      // a bucket written while updates wait at each of B0 to B4, and read before and after
      for (int parity = 0; parity < 2; parity++) begin
        freeze_stream(policed, 17 + parity);
        if (parity == 1) frozen_bucket_read(1, target);
        frozen_bucket_write(1, target, 32'd700, model.policer_time(cycle));
        frozen_bucket_read(1, target);
        frozen_bucket_read(1, spare);
        thaw();
        check_bucket(1, target);
      end

      // a template written with jobs waiting at T26 to T28
      for (int parity = 0; parity < 2; parity++) begin
        freeze_stream(tunnelled, 26 + parity);
        tunnel[32*11 +: 32] = random.next();
        tunnel[32*2 +: 32] = random.next();
        tunnel[8*20 +: 8] = 8'd17;
        frozen_template_write(tunnel_index, tunnel);
        check_template_words(tunnel_index, '{2, 5, 11});
        thaw();
      end

      // commands during a freeze with copy tokens waiting at the staging ring
      for (int offset = 21; offset < 25; offset++) begin
        freeze_stream(copying, offset, 12);
        row = flip_row(row, 8'(60 + offset), 32'(offset));
        frozen_context_write(bank, index, row);
        frozen_bucket_read(1, spare);
        tunnel[32*11 +: 32] = random.next();
        frozen_template_write(tunnel_index, tunnel);
        thaw();
      end

      caught_slots(bank, index, row, target, tunnel_index, tunnel);
      short_freezes(bank, index, target);
      $display("freeze_config: %0d commands in freezes, longest %0d apb cycles", frozen_commands, command_cycles_most);
    endtask

    // A command whose slot the freeze catches at T1 to T31: the freeze starts when the command's slot
    // has taken the place of a first beat, and the slot's access is then done or made directly.
    task caught_slots(int bank, int index, bit [255:0] row, int target, int tunnel_index, bit [511:0] tunnel);
      esq_flow mixed;
      mixed = paired_flow(LAYOUT_IPV4_UDP, handle(bank, index), handle(bank, index));
      for (int offset = 1; offset <= 31; offset++) begin
        int memory = (offset <= 10) ? MEMORY_CONTEXT : (offset <= 22) ? MEMORY_BUCKET : MEMORY_TEMPLATE;
        bit write = offset % 2 == 1 || memory == MEMORY_BUCKET && offset % 4 == 0;
        bit [31:0] words[16];
        bit done;
        esq_flow flow = (memory == MEMORY_BUCKET) ? flows_policed() : (memory == MEMORY_TEMPLATE) ? flows_tunnel() : mixed;
        if (memory == MEMORY_CONTEXT) begin
          row = flip_row(row, 8'(offset), 32'(offset));
          for (int k = 0; k < 8; k++) words[k] = row[32*k +: 32];
          select_row(MEMORY_CONTEXT, bank, index);
          if (write) fill_words(MEMORY_CONTEXT, bank, words, 8);
        end else if (memory == MEMORY_BUCKET) begin
          words[0] = 32'(1000 + 300 * offset);
          words[1] = model.policer_time(cycle);
          select_row(MEMORY_BUCKET, 1, target);
          if (write) fill_words(MEMORY_BUCKET, 1, words, 2);
        end else begin
          tunnel[32*11 +: 32] = random.next();
          for (int k = 0; k < 16; k++) words[k] = tunnel[32*k +: 32];
          select_row(MEMORY_TEMPLATE, 0, tunnel_index);
          if (write) fill_words(MEMORY_TEMPLATE, 0, words, 16);
        end

        // the slot's place in the stream, then the freeze at the offset
        freeze_on_slot = 1;
        freeze_slot_offset = offset;
        command_slot_windows = -1;
        command_refusals = 0;
        command_watch = 1;
        for (int k = 0; k < 26; k++) send(flow);
        next_cycle(4);
        timed_command(write ? COMMAND_WRITE : COMMAND_READ, $sformatf("command caught at T%0d", offset), 1);
        command_watch = 0;
        freeze_on_slot = 0;
        if (command_slot_windows < 0) begin
          fail($sformatf("bench fault: no slot seen for the command meant for T%0d", offset));
          thaw();
          continue;
        end
        done = slot_access_done(memory, write, offset) || command_late;
        if (trace) $display("cycle %0d command caught at T%0d, done %0d", cycle, offset, done);
        case (memory)
          MEMORY_CONTEXT: begin
            if (write) begin
              revise_contexts(handle(bank, index), row, done ? command_slot_edge : -1);
              model.write_context(bank, index, row);
            end
          end
          MEMORY_BUCKET: begin
            bit outer_flags[$];
            bit inner_flags[$];
            bit [31:0] data[2];
            esq_bucket expected;
            string message;
            bucket_flags(done ? command_slot_edge : -1, !write, outer_flags, inner_flags);
            if (write) begin
              model.freeze_write_bucket(1, target, words[0], words[1], expected_results, outer_flags, inner_flags);
            end else begin
              apb_read(REG_MEM_DATA, data[0]);
              apb_read(REG_MEM_DATA + 20'd4, data[1]);
              assembly_known[MEMORY_BUCKET][1][0] = 0;
              assembly_known[MEMORY_BUCKET][1][1] = 0;
              expected = model.bucket_state_before(1, target, expected_results, outer_flags, inner_flags);
              message = model.bucket_message(expected, 1, target, data[0], data[1]);
              if (message != "") fail($sformatf("bucket read caught at T%0d: %s", offset, message));
            end
          end
          default: begin
            if (write) begin
              revise_template(tunnel_index, tunnel, done ? command_slot_edge : -1);
              model.write_template(tunnel_index, tunnel);
            end
          end
        endcase
        if (!write && memory != MEMORY_BUCKET) begin
          for (int k = 0; k < 8; k++) assembly_known[memory][memory == MEMORY_TEMPLATE ? 0 : bank][k] = 0;
          apb_read(REG_MEM_DATA, words[0]);
          if (memory == MEMORY_CONTEXT && words[0] != model.contexts[bank][index][31:0])
            fail($sformatf("context read caught at T%0d returned %h, expected %h", offset, words[0],
                           model.contexts[bank][index][31:0]));
          if (memory == MEMORY_TEMPLATE && words[0] != model.templates[tunnel_index][31:0])
            fail($sformatf("template read caught at T%0d returned %h, expected %h", offset, words[0],
                           model.templates[tunnel_index][31:0]));
        end
        thaw();
      end
    endtask

    esq_flow policed_flow;
    esq_flow tunnel_flow;

    function esq_flow flows_policed();
      return policed_flow;
    endfunction

    function esq_flow flows_tunnel();
      return tunnel_flow;
    endfunction

    // A freeze that the traffic manager ends at once, about when the command arrives, and a resume
    // requested while a command is being made. The resume is taken from out_valid, and a command is held
    // to the freeze bounds only when the core must have taken it before then. One that the core cannot
    // have taken before the resume goes by slot, and where the two windows overlap no bound is known.
    // The flow has no rate words, so the bucket read returns the model's state either way.
    task short_freezes(int bank, int index, int target);
      esq_flow mixed = paired_flow(LAYOUT_IPV4_TCP, handle(bank, index), handle(bank, index));
      int in_freeze = 0;
      int after_resume = 0;
      int unresolved = 0;
      for (int lead = 0; lead < 12; lead += (lead % 6 < 3) ? 1 : 2) begin
        int beats_before = accepted_beats;
        longint start;
        longint resumed;
        longint setup_edge;
        bit [31:0] tokens;
        bit [31:0] last;
        string what = lead < 6 ? "bucket read with a freeze ended at once" : "bucket read in a freeze released during it";
        string message;
        for (int k = 0; k < 24; k++) send(mixed);
        wait_accepted(beats_before + 40);
        @(negedge apb_clk);
        start = cycle;
        if (lead < 6) begin
          ready_window_start = start + 24 + 2 * lead;
          ready_window_end = ready_window_start + 1;
          freeze_edge = ready_window_start;
        end else begin
          hold_output(start);
          fork
            begin
              next_cycle(26 + 2 * (lead - 6));
              release_output();
            end
          join_none
        end
        resume_watch = freeze_edge + 3;
        select_row(MEMORY_BUCKET, 1, target);
        apb_access(1, REG_MEM_COMMAND, COMMAND_READ);
        resumed = (resume_watch >= 0) ? cycle + 1000000 : output_low_edge + 3;
        resume_watch = -1;
        setup_edge = edge_after(apb_last_setup_time);
        if (trace) $display("cycle %0d %s: freeze %0d, resume %0d, take %0d to %0d, %0d apb cycles", cycle, what,
                            freeze_edge + 3, resumed, earliest_take_edge(), latest_take_edge(), apb_last_cycles);

        // bounds by when the core took the command
        if (!apb_last_done || apb_last_error) begin
          fail({what, " did not complete"});
        end else if (earliest_take_edge() >= resumed) begin
          after_resume++;
        end else if (latest_take_edge() < resumed) begin
          in_freeze++;
          check_acknowledge(what, freeze_edge + 3, 1);
          if (setup_edge > freeze_edge + 3 && setup_edge < resumed && apb_last_cycles > FROZEN_APB_CYCLES)
            fail($sformatf("%s took %0d apb cycles, more than %0d", what, apb_last_cycles, FROZEN_APB_CYCLES));
        end else begin
          unresolved++;
        end

        apb_read(REG_MEM_DATA, tokens);
        apb_read(REG_MEM_DATA + 20'd4, last);
        assembly[MEMORY_BUCKET][1][0] = tokens;
        assembly[MEMORY_BUCKET][1][1] = last;
        assembly_known[MEMORY_BUCKET][1][0] = 1;
        assembly_known[MEMORY_BUCKET][1][1] = 1;
        message = model.check_bucket(1, target, tokens, last);
        if (message != "") fail({what, ": ", message});
        thaw();
      end
      $display("freeze_config: short freezes, %0d commands taken in the freeze, %0d after the resume, %0d either",
               in_freeze, after_resume, unresolved);
    endtask

    task watchdog();
      #150000;
      fail("watchdog: the run did not finish");
      stop_run();
    endtask

    task main();
      #1.0;
      if (test_name == "apb") ready_policy = READY_LOW;
      fork
        core_loop();
        watchdog();
      join_none
      power_on();
      case (test_name)
        "workload": run_workload();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_both": run_reset_both();
        "freeze": run_freeze();
        "apb": run_apb();
        "framing": run_framing();
        "rewrite": run_rewrite();
        "policer": run_policer();
        "copies": run_copies();
        "checksum_overlap": run_checksum_overlap();
        "encap": run_encap();
        "freeze_config": run_freeze_config();
        default: fail($sformatf("no run named %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  esq_bench bench;

  // ports are driven from here: a simulator need not take a class's write as an event for the logic behind an input
  always @(negedge clk) begin
    #(clk_period / 8.0);
    if (bench != null) begin
      in_valid = bench.drive_in_valid;
      in_sop = bench.drive_in_sop;
      in_data = bench.drive_in_data;
      in_desc = bench.drive_in_desc;
      out_ready = bench.drive_out_ready;
      rst_n = bench.drive_rst_n;
    end
  end

  always @(negedge apb_clk) begin
    #(apb_period / 8.0);
    if (bench != null) begin
      apb_psel = bench.drive_apb_psel;
      apb_penable = bench.drive_apb_penable;
      apb_pwrite = bench.drive_apb_pwrite;
      apb_paddr = bench.drive_apb_paddr;
      apb_pwdata = bench.drive_apb_pwdata;
    end
  end

  always @(posedge apb_clk) begin
    #(apb_period / 5.0);
    if (bench != null) apb_rst_n = bench.drive_apb_rst_n;
  end

  initial begin
    bench = new();
    bench.main();
  end

endmodule
