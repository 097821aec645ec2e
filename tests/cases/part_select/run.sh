#!/bin/bash
set -e
cd "$(dirname "$0")"
out=$(mktemp -d)

# a part select with a negative base, in Verilator and in Icarus
verilator --binary -Wno-fatal -Wno-lint -Wno-style -Mdir $out/obj --top-module select_tb select.sv > $out/build.log 2>&1
echo "verilator: $($out/obj/Vselect_tb | grep data)"
iverilog -g2012 -o $out/select select.sv
echo "icarus: $(vvp -n $out/select | grep data)"
