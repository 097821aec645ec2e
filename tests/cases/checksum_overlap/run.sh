#!/bin/bash
# The testbench run checksum_overlap fails on the current RTL. Its packets lengthen the IPv4 header over
# the TCP checksum field (an overwrite of the version byte to 0x4f), update the TCP checksum through an
# address overwrite, then overwrite the TCP checksum's first byte. The model updates the IPv4 checksum
# over that field as it stands after the TCP update, the lane over its value before the update.
set -e
cd "$(dirname "$0")/../../.."
make --no-print-directory bench-verilator BENCH_TESTS=checksum_overlap THREADS=${THREADS:-4} || true
grep -e MISMATCH -e 'BENCH ' build/bench/verilator/checksum_overlap.log
