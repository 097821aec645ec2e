module esq_mem_context (
  input  logic clk,
  input  logic rst,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // a reset still unknown before its first assertion is not judged
`ifndef SYNTHESIS
  idle_in_reset: assert property (@(posedge clk) rst === 1'b1 |-> !chip_enable && !write_enable);
`endif

endmodule
