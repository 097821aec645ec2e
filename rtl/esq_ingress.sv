module esq_ingress
  import esq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic in_sop,
  input  logic [IN_BEAT_BITS-1:0] in_data,
  input  logic [127:0] in_desc,
  input  logic block_first,
  input  logic start_window,
  input  logic dispatch_busy,
  output logic window_ready,
  output logic first_waiting,
  output logic [IN_BEAT_BITS-1:0] hold_data,
  output logic [INFO_BITS-1:0] hold_desc,
  output logic [31:0] hold_stamp,
  output logic framing_error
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

  // policer time, never frozen
  // The upper half steps on the wrap of the lower half, which a register
  // marks one cycle ahead, to keep the carry chain short.
  logic [15:0] time_low;
  logic [15:0] time_high;
  logic time_wrap;
  logic [31:0] policer_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_low <= 16'd0;
      time_high <= 16'd0;
      time_wrap <= 1'b0;
    end else begin
      time_low <= time_low + 16'd1;
      time_wrap <= time_low == 16'hfffe;
      if (time_wrap) begin
        time_high <= time_high + 16'd1;
      end
    end
  end

  assign policer_time = {time_high, time_low};

  // port registers
  logic port_valid;
  logic port_sop;
  logic [IN_BEAT_BITS-1:0] port_data;
  logic [INFO_BITS-1:0] port_desc;
  logic [31:0] port_stamp;
  logic expect_second;
  logic port_open;
  logic accept;
  logic unused_desc;

  // in_desc bits above its last field are ignored
  assign unused_desc = ^in_desc[127:INFO_BITS];

  // beat register state
  logic hold_first;
  logic load_first;
  logic load_second;

  // The port registers stay full only while a complete window waits for a busy
  // dispatch register. This is start_window folded in, to keep in_ready short.
  assign port_open = !rst & !(port_valid & hold_first & !port_sop & dispatch_busy);

  // A first beat is taken only in the cycle that brings its window to the
  // dispatch register three cycles later, at the start of a slot, and never
  // while copies or a configuration slot wait. While a second beat is expected
  // any beat is taken, because a path from in_sop to in_ready does not fit the
  // port budgets. A first beat that comes in its place in the other cycle of a
  // slot is therefore dispatched a cycle late.
  logic first_open;
  logic beat_open;

  assign first_open = !block_first & !dispatch_busy;
  assign beat_open = port_open & (first_open | expect_second);
  assign in_ready = advance & beat_open;
  assign accept = in_valid & beat_open;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      expect_second <= 1'b0;
    end else begin
      if (port_open) begin
        port_valid <= accept;
      end
      if (accept) begin
        expect_second <= in_sop;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (port_open) begin
      port_sop <= in_sop;
      port_data <= in_data;
      port_desc <= in_desc[INFO_BITS-1:0];
      port_stamp <= policer_time;
    end
  end

  // beat register
  assign load_first = port_valid & port_sop;
  assign load_second = port_valid & !port_sop & hold_first & start_window;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      hold_first <= 1'b0;
    end else begin
      hold_first <= load_first | (hold_first & !load_second);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (load_first | load_second) begin
      hold_data <= port_data;
    end
    if (load_first) begin
      hold_desc <= port_desc;
      hold_stamp <= port_stamp;
    end
  end

  // window status for the dispatcher
  assign window_ready = hold_first & port_valid & !port_sop;
  assign first_waiting = port_valid & port_sop;

  // a first beat over a pending one, or a second beat with none pending
  assign framing_error = port_valid & (port_sop ? hold_first : !hold_first);

endmodule
