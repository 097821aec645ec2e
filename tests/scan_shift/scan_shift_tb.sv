`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;

  // CHAINS, CYCLES and SEED of the level's run
  `include "scan_shift_settings.svh"

  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] applied [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES + 1];
  logic [31:0] state [CHAINS];

  `include "scan_shift_instance.svh"

  // one 32-bit Galois LFSR for each chain, so that bits which cross from one chain to another show
  function automatic logic [31:0] advance(input logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h80200003 : value >> 1;
  endfunction

  task automatic print_bits(input string label, input int chain, input int first, input int last, input bit from_observed);
    $write("SCAN %s %0d ", label, chain);
    for (int cycle = first; cycle <= last; cycle++) begin
      logic bit_value;
      bit_value = from_observed ? observed[cycle][chain] : applied[cycle][chain];
      $write("%s", bit_value === 1'b0 ? "0" : bit_value === 1'b1 ? "1" : bit_value === 1'bz ? "z" : "x");
    end
    $write("\n");
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = SEED ^ (32'h9e3779b9 * (chain + 1));
      if (state[chain] == 0) state[chain] = 32'h1;
    end

    // scan_en rises after time 0, so that the clock gates see an edge on their test enable
    #1 scan_en = 1'b1;
    $display("SCAN START chains %0d cycles %0d", CHAINS, CYCLES);

    // a bit is applied while the clock is low and taken at the next rising edge, and the output
    // is read a quarter period after each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        state[chain] = advance(state[chain]);
      end
      applied[cycle] = scan_in;
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 4) observed[cycle + 1] = scan_out;
      #(PERIOD / 4) scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      print_bits("IN", chain, 0, CYCLES - 1, 1'b0);
      print_bits("OUT", chain, 1, CYCLES, 1'b1);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
