module select_tb;
  logic [31:0] data = 32'hcafef00d;
  logic signed [33:0] base = -34'sd32;
  logic [63:0] wide;

  initial begin
    wide = data[base +: 64];
    $display("data[-32 +: 64] = %h (IEEE 1800 11.5.1: cafef00d in bits 63:32, x below)", wide);
    $finish;
  end
endmodule
