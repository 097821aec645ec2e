`timescale 1ns/1ps

module four_state_tb;
  import esq_pkg::*;

  localparam real CLK_PERIOD = 0.741;
  localparam real APB_PERIOD = 10.0;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 54;
  localparam int CORE_ACTED = 7;
  localparam int APB_ACTED = 4;
  localparam int HELD_CYCLES = 120;
  localparam int READY_CYCLES = 120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;

  // data inputs stay unknown, and no control output may depend on them
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_sop = 1'b0;
  logic [511:0] in_data = 'x;
  logic [127:0] in_desc = 'x;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_sop;
  logic [767:0] out_data;
  logic [63:0] out_desc;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [19:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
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

  // partition ports
  logic [LANES-1:0] lo_valid;
  logic [LANES-1:0] cxq_valid;
  logic [LANES-1:0] pq_valid;
  logic [LANES-1:0] cp_valid;
  logic [LANES-1:0] cxb_out_valid;
  logic [LANES-1:0] pvb_out_valid;
  logic [LANES-1:0] cxb_in_valid;
  logic [LANES-1:0] cxr_in_valid;
  logic [LANES-1:0] pqb_in_valid;
  logic [LANES-1:0] pv_in_valid;

  assign lo_valid[0] = dut.lane0_lo_out[LO_W-1];
  assign lo_valid[1] = dut.lane1_lo_out[LO_W-1];
  assign lo_valid[2] = dut.lane2_lo_out[LO_W-1];
  assign lo_valid[3] = dut.lane3_lo_out[LO_W-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign cxq_valid[lane] = dut.lane_context_request[lane][CXQ_W-1];
    assign pq_valid[lane] = dut.lane_policer_request[lane][PQ_W-1];
    assign cp_valid[lane] = dut.copy_reports[lane][CP_W-1];
    assign cxb_out_valid[lane] = dut.bank_context_response[lane][CXR_W-1];
    assign pvb_out_valid[lane] = dut.bank_verdict[lane][PV_W-1];
    assign cxb_in_valid[lane] = dut.bank_context_request[lane][CXB_W-1];
    assign cxr_in_valid[lane] = dut.lane_context_response[lane][CXR_W-1];
    assign pqb_in_valid[lane] = dut.bank_policer_request[lane][PQB_W-1];
    assign pv_in_valid[lane] = dut.lane_verdict[lane][PV_W-1];
  end

  // checks
  longint cycle = 0;
  longint apb_cycle = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int unknowns = 0;
  int samples[string];
  int unknown_count[string];

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  function automatic void check(string name, logic [63:0] value, string domain, longint at);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown_count[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknown_count[name] == 0)
        $display("FOUR STATE UNKNOWN %s %s cycle %0d value %b", name, domain, at, value);
      unknown_count[name]++;
    end
  endfunction

  function automatic void check_lanes(string name, logic [LANES-1:0] value);
    for (int lane = 0; lane < LANES; lane++) check($sformatf("u_lane%0d.%s", lane, name), 64'(value[lane]), "clk", cycle);
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      check("in_ready", 64'(in_ready), "clk", cycle);
      check("out_valid", 64'(out_valid), "clk", cycle);
      check("out_sop", 64'(out_sop), "clk", cycle);
      check_lanes("lo_out valid", lo_valid);
      check_lanes("cxq_out valid", cxq_valid);
      check_lanes("pq_out valid", pq_valid);
      check_lanes("cp_out valid", cp_valid);
      check("u_egress.adv_req", 64'(dut.adv_req), "clk", cycle);
      check_lanes("cxb_out valid", cxb_out_valid);
      check_lanes("pvb_out valid", pvb_out_valid);
      for (int lane = 0; lane < LANES; lane++)
        check($sformatf("u_lane%0d.ev_out", lane), 64'(dut.lane_events[lane]), "clk", cycle);
      check("u_egress.ev_out", 64'(dut.egress_events), "clk", cycle);
      check("bc_in valid", 64'(dut.broadcast[BC_W-1]), "clk", cycle);
      check_lanes("cxb_in valid", cxb_in_valid);
      check_lanes("cxr_in valid", cxr_in_valid);
      check_lanes("pqb_in valid", pqb_in_valid);
      check_lanes("pv_in valid", pv_in_valid);
      check("cfg_in valid", 64'(dut.config_bus[CFG_W-1]), "clk", cycle);
      check("u_egress.template_access valid", 64'(dut.template_access[TA_W-1]), "clk", cycle);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_armed) begin
      check("apb_pready", 64'(apb_pready), "apb_clk", apb_cycle);
      check("apb_pslverr", 64'(apb_pslverr), "apb_clk", apb_cycle);
    end
  end

  // both resets start at power-up and last their minimum length. checks start once each reset has
  // acted, for the core after two synchronizer stages, three tree stages and two cycles in the
  // partitions, and for the apb side after its minimum length.
  initial begin
    fork
      begin
        repeat (APB_ACTED) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_armed = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
      begin
        repeat (CORE_ACTED) @(posedge clk);
        core_armed = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("FOUR STATE PHASE core reset released cycle %0d", cycle);

    repeat (HELD_CYCLES) @(negedge clk);
    out_ready = 1'b1;
    $display("FOUR STATE PHASE out_ready high cycle %0d", cycle);

    repeat (READY_CYCLES) @(negedge clk);
    core_armed = 1'b0;
    apb_armed = 1'b0;
    foreach (samples[name]) $display("FOUR STATE CHECKED %s samples %0d unknown %0d", name, samples[name],
                                     unknown_count[name]);
    $display("FOUR STATE DONE signals %0d unknown %0d", samples.num(), unknowns);
    $finish;
  end

endmodule
