Mutants and the negative part select
====================================

Once every testbench run passed, the mutants check was run at every level (``signoff run signoff/esq.toml --only mutants``, commit a2fcf86). It stopped before drawing a mutant::

    error run: with no mutant on, run test=workload,seed=1 of esq_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL workload: 400 mismatches, first: packet seq 1: header length expected 126 seen 128

Every run failed the same way, with context words read back as zero after an APB write, copy counts of zero and wrong header bytes. The same runs pass on the source RTL in Verilator and in the four-state simulator.

Swapping Yosys's reading of one unit at a time into a Verilator build of the testbench narrowed it to ``esq_bank_config``, whose assembly registers take a configuration word at a variable base (``context_assembly[32*word +: 32] <= request_data``). Yosys reads this correctly and writes it back as a shift, that is a part select of the 32-bit data with a negative base. IEEE 1800 section 11.5.1 keeps the bits inside the vector and makes the others unknown. Verilator 5.046 takes the select as if the base were zero, so every word above 0 is written as zero. ``tests/cases/part_select/run.sh`` shows the select alone::

    verilator: data[-32 +: 64] = 00000000cafef00d
    icarus: data[-32 +: 64] = cafef00dxxxxxxxx

The fault lies in the check's chain of tools, not in the RTL, so the item stands in the pending list with a reason that starts with 'tool:', and the testbench on the source RTL stands in for it. A recoding of the two writes with constant slices (a loop over the words) was proved equal to the original by a Yosys induction proof and passes every run in that chain, but it was not committed in this run. Not run: the mutants themselves, and coverage.

The recoding of the write was committed later (a loop over the two words with a constant slice, proved equal by a Yosys induction proof of all 1,412 cells), and the check then drew its mutants at every level. After the testbench gained cases for the survivors, it caught 29 of 30 at the lane and at the top and 28 of 30 at the egress partition (signoff's mutants check, ``--only lock,design,bench,mutants``), and the rows of the pending list went.
