Mutant survivors at the lane
============================

The lane's mutants check (``signoff run signoff/esq_lane.toml --only mutants``) passes with 29 of 30 mutants caught over all modules and 16 of 20 in control logic, and lists five survivors. Each survivor was read against the RTL and against what the plan and the interface manual define at the ports, to decide whether a testbench check can catch it. None of the five changes an output of ``esq``, so the testbench is unchanged and the survivors stand as findings. The check's own notes read::

    survivor 28 (all): rtl/esq_bank_policer.sv:138: '!memory_off' stuck at 1, in the logic of u_bank.u_policer.g_memory[3].u_bucket.read_enable
    survivor 91 (control): rtl/esq_lane_rewrite.sv:171: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_rewrite.word_first
    survivor 95 (control): rtl/esq_lane_input.sv:112: bit 3 of the value after 'end else if (packet_start) begin' inverted in 'if (rst) begin', in the logic of u_input.ring_slot (Yosys's $mux, pin A, bit 3 of 5)
    survivor 100 (control): rtl/esq_lane_rewrite.sv:56: 'offset < fit.length' stuck at 1, in the logic of u_rewrite.slice_applies
    survivor 108 (control): rtl/esq_lane_sequencer.sv:421: the value after 'issue_slices[slice].valid <= 1'b0;' stuck at 1, in the logic of u_rewrite.issue_slices

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port shows it
   * - 28
     - bucket memory 3 of the bank is read while ``rst`` or ``scan_en`` is high
     - A read changes only the macro's read register. B1 takes that register only while ``b1_valid`` is set, which the same reset clears, and every valid B1 follows a read of its own at B0. The bucket contents are not touched, so the change costs power only.
   * - 91
     - ``word_first`` is 1 during reset and in the cycle after it
     - The checksum stages load the received checksums once after the reset. Every packet loads them again with its own first word (``window_load`` at T13), so the extra load never reaches an output.
   * - 95
     - bit 3 of ``ring_slot`` inverts in every pipeline cycle outside reset
     - A lane's first beats are always an even number of pipeline cycles apart, so each packet's slot follows from the previous one by one fixed step, which passes through all 32 rows before it repeats. 32 successive packets of a lane therefore still get 32 different rows. The copy token carries the slot back, so a copy reads the row its packet wrote. Only the slot number in the lane's copy report (``cp_out``) changes, and it stays inside the top.
   * - 100
     - a delete at or beyond the window length applies in the slice copies of the fit
     - The main copy still judges the word, so the error flag, length and offsets are right. The slices move only bytes at and above the delete's offset, which is at or above the length. The lane input clears the bytes at and above the length, and inserts, deletes and overwrites never bring a nonzero byte there, so zeros are written over zeros.
   * - 108
     - the valid bit of one issue slice is 1 in every cycle, reset included
     - Outside reset the slice applies a word only with its overwrite, insert or delete bit set, and these are zero whenever no rewrite word is pending. In the first cycle of a reset the word that the reset cut can still change the window and hold registers, but the next packet loads both before they are used, and the lane output takes the hold register only under a packet's beat markers, which the reset clears.

Survivor 95 is the only one that changes a lane port. The copy report stays inside the top and the interface manual does not define slot numbers, so a testbench of ``esq`` cannot see it.

Note that survivor 28 breaks the plan's rule that SRAM enables are held low during reset, for the read enable of one bucket memory. The rule cannot be observed at the ports, and the testbench does not check it for read enables.

Cross-check by simulation
-------------------------

A scratch copy of the lane's RTL outside the repository was given all five mutants at once (95 and 108 as the check's netlist applies them, 108 in every slice) and renamed, and a copy of the testbench instantiated it as a second ``esq`` beside the unchanged design, with the same inputs. Every top output and every lane port of both designs was compared in every cycle, in the eleven runs at the sign-off seeds (seed 1 to 11, registers starting at zero). Every run passed, and the comparison gave:

.. list-table::
   :header-rows: 1

   * - Compared
     - Cycles that differ, eleven runs, four lanes
   * - top outputs (``in_ready``, ``out_*``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out``)
     - 0
   * - lane ports ``lo_out``, ``cxq_out``, ``cxb_out``, ``pq_out``, ``pvb_out``, ``cfg_rdata``, ``ev_out``
     - 0
   * - lane port ``cp_out`` (survivor 95's slot numbers)
     - 69,023
   * - read enable of bucket memory 3 (survivor 28)
     - 0
   * - ``word_first`` (survivor 91)
     - 17,460
   * - ``ring_slot`` (survivor 95)
     - 983,892
   * - fit of a slice (survivors 100 and 108)
     - 926
   * - window register, checksum registers
     - 14,664 and 115,870

The slices' fit differed 921 times in the ``rewrite`` and ``reset_apb`` runs, which have no core reset, with no difference in the window register, as expected for survivor 100. The window register differed only after core resets (survivor 108). The testbench never reached survivor 28, whose change needs a valid B0 stage with a bucket index of 384 or more in the first cycle of a reset. A second copy of the testbench therefore forced lane 0's local reset high for three cycles, in both designs, whenever that stage held such a read. This happened three times in the ``policer`` run and twice in the ``rewrite`` run. The mutated bank's read register then differed for 24,449 cycles, and still no top output and no lane port but ``cp_out`` differed. Those two runs fail their own checks, because a reset of one lane alone loses its packets.

Each mutant was then applied alone, in lane 0 only as the check places it, in a third scratch build that wrote the top outputs and lane 0's ports in every cycle, and each trace was compared with the unchanged design's over the same eleven runs. Survivor 95 was run both as the check's netlist applies it and as a reset value of 8 instead of 0, and survivor 108 in three readings: a reset value of 1, a next value of 1 outside reset, and a next value of 1 in every cycle. All 88 mutated runs passed, and no top output differed in any cycle. The lane ports differed only in ``cp_out``, in every run, for the two readings of survivor 95. In the ``freeze`` run lane 0 took 316 packets across 11 core resets, and each came an even number of pipeline cycles after the one before it since the last reset, freezes included, which is what survivor 95's argument needs.

Results
-------

The testbench was not changed for the lane's survivors. The figures below were taken before the change of the ``rewrite`` run that closes the top's survivor 2 (next section).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lane mutants check
     - pass, 29 of 30 over all modules (2 more proved equivalent), 16 of 20 in control logic, 852 s at ``-j 2``
   * - ``make bench-verilator``
     - 11 of 11 runs pass, 18 min 55 s in all, runs from 8 s (``checksum_overlap``) to 265 s (``apb``)
   * - the sign-off build of the testbench
     - 11 of 11 runs pass, 38.8 s in all, runs from 0.4 s to 7.8 s (57 s after the change of the ``rewrite`` run, on a loaded machine where the unchanged testbench took 61 s)
   * - ``make bench-poppy``
     - 11 of 11 runs pass, 22 s in all

The testbench's Makefile build runs at ``-O0`` and took about 19 minutes on a machine shared with layout jobs. The sign-off build, against which the 40 s limit is set, took 38.8 s on the same machine, so a new run or a long stimulus must be weighed against that limit.

Top and egress partition
------------------------

The same check was then run at the top (``signoff/esq.toml``) and at the egress partition (``signoff/esq_egress.toml``) with the testbench unchanged. Both pass. Their survivors were read against the RTL, with the mutated netlist of the check showing which cell each one changes. Survivor 2 of the top was a gap in the stimulus and is closed below, and the others are left for later work.

.. list-table::
   :header-rows: 1

   * - Level, survivor
     - Change
     - Reading
   * - top, 2
     - lane 0's output never writes the IPv4 checksum's high byte into byte 65 of the first beat
     - changes ``out_data`` for an IPv4 packet on lane 0 with l3 at 55 whose header checksum changes. The ``rewrite`` run's checksum sweep now reaches every lane at every l3 offset, and the run catches it (below)
   * - top, 93
     - bucket memory 1 of lane 2's bank is read during reset
     - as survivor 28 of the lane, power only
   * - top, 100
     - bits 15 to 3 of the framing counter step instead of clearing in a reset cycle in which its low bits carry
     - only the first reset cycle can carry, and every later one clears the counter again, so a reset of the specified length leaves it at zero
   * - top, 106
     - lane 3's hold registers are not clocked during reset
     - they have no reset and every packet loads them at T22 before the lane output reads them
   * - egress, 91
     - one bit of the output head takes the incoming bit instead of holding when nothing waits and ``out_ready`` is high
     - shows only in ``out_data`` while ``out_valid`` is low, which the interface manual leaves undefined
   * - egress, 101
     - a template length write to entry 83 in the first cycle of a reset is kept instead of cleared
     - the write must be one that the reset cut, and the interface manual gives such an access no effect or its full effect, so both outcomes are allowed

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Time at ``-j 2``
   * - lane
     - 29 of 30 (2 more proved equivalent)
     - 16 of 20
     - 852 s
   * - top
     - 30 of 30 (1 more proved equivalent), 29 of 30 before the change of the ``rewrite`` run
     - 17 of 20
     - 1,443 s (1,596 s before)
   * - egress
     - 30 of 30 (1 more proved equivalent, 2 set aside by rule)
     - 18 of 20
     - 671 s

Stimulus for the top's survivor 2
---------------------------------

The ``rewrite`` run's checksum sweep places IPv4 headers at every l3 offset from 0 to 100 and sends, at each offset, a TCP and a UDP packet of each of its flows in a fixed order. The dispatcher deals windows to the lanes in turn, and below offset 56 the sweep mostly sent four packets per offset, so a flow kept to one lane over long runs of offsets. At l3 = 55 lane 0 took the flow whose overwrite at byte 66 covers the checksum field, and by the interface manual such an overwrite leaves the checksum as it is. Lane 0 therefore never wrote a changed checksum into byte 65.

The sweep now asks the reference model which of an offset's packets change both bytes of the IPv4 header checksum, sends those last and back to back, and adds packets of the same flows until four in a row have done so. Four consecutive windows go to four different lanes whatever lane the round robin has reached, so every offset changes the checksum on every lane. A fourth flow, with 2-byte overwrites at 9 + 18k, changes the header at the nine offsets (seed 8) where the other flows cover the checksum field or skip the offset. The run fails as a bench fault if any offset has fewer than four such packets in a row.

The top's mutants check, run again with the new stimulus, no longer lists survivor 2. Its run of the ``rewrite`` test stops at the mutant with::

    BENCH FAIL rewrite: 1 mismatches, first: packet seq 409: header byte 65 expected 06 seen ff

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - windows in the ``rewrite`` run (seed 8)
     - 1,109
     - 1,209
   * - cycles of the ``rewrite`` run
     - 52,483
     - 54,330
   * - ``rewrite`` run in the sign-off build
     - 8.7 s
     - 8.5 s
   * - sign-off's bench check, all runs
     - 61 s
     - 57 s
   * - top mutants check
     - 29 of 30, survivor 2 listed
     - 30 of 30, survivors 93, 100 and 106 listed
   * - ``make bench-poppy``
     - 11 of 11 runs pass
     - 11 of 11 runs pass

Both bench checks ran beside a sign-off job that kept the machine's 15 cores loaded (load average 13 to 16), so they took about half as long again as the 38.8 s measured earlier, and the 40 s limit could not be confirmed. The cycle counts come from the simulator. The run's 100 extra windows add 3.5% to its cycles, which would add about 0.2 s to 38.8 s if the run kept its share of the total. ``make bench-verilator`` was not run.

Not checked
-----------

No formal proof of equivalence was run for the five survivors. The cross-check started every register at zero. With random register starts in a two-state build, the top's assertion ``one_lane_at_a_time`` stops a run before the reset has acted. The mutants applied one at a time covered the case of one change masking another. Survivor 28 was reached only through a reset forced onto one lane at a chosen cycle, and not through ``rst_n``.

Survivors of the release run
----------------------------

The release run (commit 302e291) drew new mutants on the changed RTL. The lane caught 27 of 30 (2 proved equivalent) and 16 of 20 in control logic, the egress partition 30 of 30 and 18 of 20. Both pass the check's bars. The survivors were read against the RTL only, and none was cross-checked by simulation as above.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Reading
   * - lane 16
     - bit 3 of the changed end after an insert stuck at 1 (``esq_lane_rewrite.sv``)
     - raises the changed end by 8 for some inserts, which flips the fit of the output only where the header and the changed bytes come within 8 bytes of 192; ``encap`` does not place an insert there, so a case that does is the better test, not yet written
   * - lane 97
     - the changed end's comparison with the word's end stuck at 1 (``esq_lane_rewrite.sv``)
     - the same gap as mutant 16
   * - lane 28
     - bit 54 of the checksum state stuck at 1
     - not read further
   * - lane 30
     - a bucket memory's read enable held on (``esq_bank_policer.sv``)
     - an extra read whose data no stage takes, so no port changes
   * - lane 91, 96
     - reset values of ``word_first`` and ``ring_slot`` inverted
     - the first packet after a reset would start from another ring slot, which the copies follow, so no port is expected to change
   * - lane 102
     - a slice of a rewrite word applied beyond the window's length
     - not read further
   * - egress 91
     - a condition in the output queue's ready logic stuck at 1
     - not read further
   * - egress 102
     - the template lengths kept through a core reset
     - the interface manual says a core reset clears the template lengths, so a run that reads a length back after a reset would catch it, not yet written
