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

SRAM enables in reset
---------------------

The plan requires that SRAM chip and write enables are held low while their partition is in reset, and survivor 28 of the first round (mutant 30 of the release run, a bucket memory read in reset) breaks it. A check of every enable of all 44 macros, read enables included, was written into the testbench: small modules bound by module name to ``esq_lane``, ``esq_egress`` and ``esq`` sampled each partition's reset, and modules bound to the three macro modules reported any enable that was not 0 at a clock edge of the macro while that reset was high. On a scratch copy with the mutant, sign-off's bench check failed ``reset_core`` with::

    BENCH FAIL reset_core: 4 mismatches, first: SRAM read enable 1 in reset at esq_tb.dut.u_lane0.u_bank.u_policer.g_memory[3].u_bucket.u_macro.sram_rule

The check was taken out again before the release run. Sign-off's design check fails a testbench that reaches inside the design, and it failed at every level on the six bind statements::

    fail bench/inside: 6 places where the bench reaches inside the design: tb/esq_tb.sv:3782 bind esq_lane, ...

So the testbench checks the rule at the ports only, where it cannot be seen, and the bucket memory's read in reset stays a survivor that costs power only (first round). The rule is held by the RTL's enables (``memory_off`` in the bank) and by the review table's R3. It is now checked by assertions inside the SRAM wrappers (Survivors with the SRAM assertions, below).

The ``reset_core`` run keeps the stimulus that was added for the check, a sweep of 18 core resets in policer traffic. Eight flows each police one bucket from the first word of their outer context and one from the first word of their inner context, and the 16 buckets cover every quarter (memory) of every bank. The eight packets are sent back to back and the reset starts 10 to 27 cycles after the first beat is taken, so every bucket memory of every bank is read in the first cycle of one of the resets (seen at seed 2 in the four-state simulator, on a scratch copy whose read enables ignore ``memory_off``).

Stimulus for the release survivors
----------------------------------

The ``encap`` run now sends two more programs under the 70 and 72-byte headers, on 1,500-byte IPv4 TCP packets. One overwrites bytes 110 and 111 and then inserts 4 bytes at 12, so the changed end is 116 and the output fits (186 and 188 bytes). With lane mutant 16 the insert sets bit 3 of the changed end, which gives 124, and the output overflows. The other overwrites bytes 120 and 121, inserts 4 bytes at 12 and then overwrites bytes 0 and 1. Its changed end stays at 126, so the output overflows, but lane mutant 97 lets the last overwrite lower it to 2. Both mutants were applied by hand to scratch copies. Both simulators fail ``encap`` on them, and the testbench before this change passes them in the four-state simulator:

.. code-block:: text

    mutant 16: BENCH FAIL encap: 4 mismatches, first: packet seq 50: drop expected 0 seen 1
    mutant 97: BENCH FAIL encap: 4 mismatches, first: packet seq 51: drop expected 1 seen 0

The release record read egress mutant 102 as template lengths kept through a core reset. The mutated netlist shows otherwise. Only the clear of entry 83 is conditioned by the mutant, and it lets a length write in the same cycle win over the clear. ``write_length`` is itself a register that the reset clears, so such a write can only come in the partition's first reset cycle, and the second reset cycle clears the entry again. The plan's minimum ``rst_n`` gives every partition at least two cycles of reset, so the mutant cannot change an output of ``esq``, as the first round found for the same change (its egress 101).

The ``reset_core`` run now writes the length of template 83 and starts a core reset in each of nine core cycles around the write's arrival at the egress partition. One of them lands the write in the partition's first reset cycle. After each reset the length is read back, and it must be 0 unless the transfer completed without ``apb_pslverr`` after the reset ended. A scratch copy with the reading of the release record (entry 83 never cleared by the reset) fails with::

    MISMATCH cycle 59055: template 83 length reads 67 after a core reset, written 39 in a transfer that ended with pslverr

A scratch copy with the mutant as the netlist applies it passes, as expected. The existing read-back of template lengths after a core reset covers only the templates that the run loads, and entry 83 is not one of them.

Survivors after the new checks
------------------------------

The mutants check was run again at each level with the new testbench, one level at a time, each at ``-j 4`` into a folder of its own (for example ``signoff run signoff/esq_lane.toml --only mutants -j 4 --out /var/cache/esq-h-tests/mut-lane``). No netlist had to be synthesized for it. The lane and the egress partition ran on the testbench before the top's reset domain and the template assembly check were added, which change nothing inside a partition, and the lane ran again on the final testbench with the same result (562 s). The top's first run stopped at the testbench's build, because its flattened netlist left the SRAM check no partition to bind to, and the second one passed. Every figure of this section was taken with the SRAM check in the testbench, which was later taken out (SRAM enables in reset). The counts of the final testbench are in the release-1.1 record.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, release run
     - All modules, now
     - Control logic, release run
     - Control logic, now
     - Time at ``-j 4``
   * - lane
     - 27 of 30
     - 29 of 30 (2 more proved equivalent)
     - 16 of 20
     - 17 of 20
     - 546 s
   * - egress
     - 30 of 30
     - 30 of 30 (1 proved equivalent, 2 set aside by rule)
     - 18 of 20
     - 18 of 20 (1 set aside by rule)
     - 467 s
   * - top
     - 29 of 30
     - 29 of 30 (1 more proved equivalent)
     - 17 of 20
     - 18 of 20
     - 964 s

The lane's mutants 16 and 97 now fail ``encap``. With the SRAM check, its mutant 30 and the top's mutant 95 (bucket memory 1 of lane 2's bank read in reset) failed ``reset_core``. Without it they survive again, as power-only changes.

The top's survivor 25 was read as the run ended, and a test for it was added after the run. It sets the egress templates' ``config_row`` during reset, so that the template assembly register takes the row at the memory's output while the reset lasts, where the interface manual keeps the assembly registers. ``reset_core`` now writes two template assembly words before its mid-traffic reset and reads them back after it. On a scratch copy with the mutant both simulators fail ``reset_core`` with::

    BENCH FAIL reset_core: 2 mismatches, first: template assembly word 3 after a core reset reads 93450008, held c1451815

The mutants check was not run again after this change, so the top's figures above still count survivor 25.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Reading
   * - lane 28
     - ``l3_live`` stuck at 1 in the checksum unit's copy of the window state
     - ``l3_live`` falls only when a delete removes byte l3. The IPv4 checksum and the address terms of the L4 checksum then still follow later overwrites in the former header. A delete from l3 that leaves the checksum field in the window, followed by such an overwrite, would show it in the output's IPv4 checksum. No run makes that delete, and the case is not written
   * - lane 30, top 95
     - a bucket memory of the bank is read while the lane's reset is high
     - as survivor 28 of the first round, power only; caught only while the SRAM check was in the testbench
   * - lane 91
     - ``word_first`` is 1 during reset and in the cycle after it
     - as survivor 91 of the first round, every packet loads the checksums again with its own first word
   * - lane 96
     - bit 3 of ``ring_slot`` inverts in every pipeline cycle outside reset
     - as survivor 95 of the first round, only the slot numbers in ``cp_out`` change, which stay inside the top
   * - lane 102
     - a delete at or beyond the window length applies in the slice copies of the fit
     - as survivor 100 of the first round, zeros are written over zeros
   * - egress 91
     - bits 31 to 0 of the output head take the pipeline's incoming beat instead of holding, in a ready cycle in which nothing waits
     - shows only in ``out_data`` while ``out_valid`` is low, which the interface manual leaves undefined
   * - egress 102
     - a template length write in the first cycle of a reset wins over the clear of entry 83
     - cleared again in the second reset cycle, which every reset of the plan's minimum length has (see Stimulus for the release survivors)
   * - top 25
     - the template row register is set during reset
     - caught by ``reset_core`` since the run (above)
   * - top 101
     - bits 15 to 3 of the framing counter step instead of clearing in a reset cycle in which its low bits carry
     - as survivor 100 of the first round, only the first reset cycle can carry, and the next one clears the counter
   * - top 107
     - lane 3's hold registers are not clocked during reset
     - as survivor 106 of the first round, every packet loads them before the lane output reads them

Testbench run times
-------------------

Sign-off's bench check at the top (``signoff run signoff/esq.toml --only bench -j 4``, with a folder of its own) was run on the testbench of commit 84682ea and on the testbench with all the changes above, with no other job of this work running beside it. The machine was shared with other work, at a load average of 4.0 to 4.4 on its 15 cores for the first check and 7.4 to 11.6 for the second. Both passed all 12 runs. A check in between, before the template assembly words were added, took 56.0 s at a load of 4.7 to 8.9.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - ``apb``
     - 76,454
     - 76,454
     - 8.7
     - 9.2
   * - ``reset_core``
     - 47,624
     - 67,031
     - 7.0
     - 10.2
   * - ``policer``
     - 43,589
     - 43,589
     - 5.0
     - 6.7
   * - ``rewrite``
     - 45,964
     - 45,964
     - 6.9
     - 6.5
   * - ``reset_apb``
     - 28,861
     - 28,861
     - 3.8
     - 4.9
   * - ``freeze_config``
     - 41,085
     - 41,085
     - 3.5
     - 4.7
   * - ``freeze``
     - 36,267
     - 36,267
     - 4.8
     - 4.5
   * - ``reset_both``
     - 28,495
     - 28,495
     - 3.9
     - 4.3
   * - ``encap``
     - 22,273
     - 23,661
     - 3.1
     - 3.1
   * - ``workload``
     - 20,268
     - 20,268
     - 2.6
     - 3.0
   * - ``copies``
     - 19,421
     - 19,421
     - 2.1
     - 2.8
   * - ``framing``
     - 11,343
     - 11,343
     - 1.7
     - 1.8
   * - all runs
     - 421,644
     - 442,439
     - 53.2
     - 61.8

The changes add 4.9% to the cycles, 19,407 of them in ``reset_core`` and 1,388 in ``encap``. Runs with the same cycle counts differ by up to 2 s between the checks, so most of the 8.6 s between the two totals is the machine's load, and the reset cycles are cheap because the pipeline is empty.

The 40 s aim leaves 3.3 s for each of the 12 runs. ``apb`` and ``reset_core`` took more than twice that share in every check, and ``policer`` and ``rewrite`` about half as much again. ``reset_apb``, ``freeze``, ``freeze_config`` and ``reset_both`` exceeded it in some checks and not in others. In every run most of the cycles (62% in ``freeze``, over 85% in the others) pass during APB transfers, because an APB cycle of 10 ns is 13.5 core cycles in which the whole design is simulated, whether or not packets are in flight. ``apb`` makes 932 transfers over 5,636 APB cycles, which are 76,000 core cycles, while ``out_ready`` is held low for most of the run. ``reset_core`` spends 4,412 APB cycles (59,500 core cycles) on register sweeps, read-backs after its resets and the memory checks, and holds ``rst_n`` low for 54 cycles in each of its 69 core resets. ``policer`` and ``rewrite`` spend 3,080 and 3,197 APB cycles writing and reading back buckets and contexts. ``reset_apb`` carries the most traffic of any run (4,744 packets). The last figure from a quiet machine, 38.8 s in the first round of this record, was taken on an older testbench with 11 runs, and no quiet machine was available here, so the 40 s aim could not be confirmed. The runs' total on this machine is 53 to 62 s, which makes every gate-level and mutant run slower by the same factor. No run was dropped.

Not run
-------

- Sign-off's gate-level simulation was not run in this work.
- ``make bench-verilator`` (the ``-O0`` build) ran only ``checksum_overlap``, which passes, because its other runs took 19 minutes in the first round. They ran in sign-off's build instead, and all 13 runs pass in ``make bench-poppy``.
- The mutants checks of the egress partition and the top were not run again after the template assembly words were added (they ran in the next round, below).
- Lane survivor 28 had no test in this round.

Survivors with the SRAM assertions
----------------------------------

The next round made two changes. Commit 2bb0d39 puts the plan's reset rule for SRAM enables into an assertion (``idle_in_reset``) in each SRAM wrapper, ``esq_mem_context``, ``esq_mem_bucket`` and ``esq_mem_stage``, and each wrapper now takes its partition's reset at every instance, read by the assertion alone. The assertion fails at a clock edge of the memory where the reset is 1 and an enable is not 0, and a reset that is still unknown before its first assertion is not judged. ``make sram-reset-xfail`` applies ``tests/cases/sram_enable_in_reset.patch``, which enables a bucket, a context, a staging and a template memory in every reset cycle, to a copy of the RTL, runs ``framing`` in the four-state simulator and expects the assertion of all four. It failed as expected, with 2,892 failed checks spread over all 44 macros. Sign-off's bench check of the lane (``signoff run signoff/esq_lane.toml --only bench``) on a scratch copy of the project with the same patch failed all 12 runs, the first with::

    fail run/test=workload,seed=1: %Error: esq_mem_stage.sv:22: Assertion failed in esq_tb.dut.u_egress.u_templates.g_pair[0].u_low.idle_in_reset: 'assert' failed.

Commit f966d32 adds the case for lane survivor 28 (Stimulus for lane survivor 28, below).

The mutants check was run at each level, one level at a time, each into a folder of its own. The lane ran on both commits, the top before the new case and after it, and the egress partition once. Commit 05f7571 differs from f966d32 only in documents.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Command
     - All modules
     - Control logic
     - Survivors
     - Time
   * - lane
     - 2bb0d39
     - ``signoff run signoff/esq_lane.toml --only bench,mutants -j 4 --out build/so-lane``
     - 28 of 30 (2 more proved equivalent)
     - 17 of 20
     - 28, 30, 91, 96, 102
     - 582 s
   * - lane
     - f966d32
     - the same, ``--out build/so-lane-2``
     - 29 of 30 (2 more proved equivalent)
     - 17 of 20
     - 30, 91, 96, 102
     - 649 s
   * - egress
     - 05f7571
     - ``signoff run signoff/esq_egress.toml --only bench,mutants -j 4 --out build/so-egress``
     - 30 of 30 (1 more proved equivalent, 2 set aside by rule)
     - 18 of 20 (1 set aside by rule)
     - 91, 102
     - 588 s
   * - top
     - 2bb0d39
     - ``signoff run signoff/esq.toml --only bench,mutants -j 4 --out build/so-top``
     - 30 of 30 (1 more proved equivalent)
     - 17 of 20
     - 95, 101, 107
     - 1,057 s
   * - top
     - 05f7571
     - the same, ``--out build/so-top-2``
     - 30 of 30 (1 more proved equivalent)
     - 17 of 20
     - 95, 101, 107
     - 1,009 s

Every bench check of these runs passed all 12 runs. At 05f7571 the rest of CI's fast checks (``signoff run signoff/LEVEL.toml --only lock,design,coverage``) pass at every level, with the design check finding no place where the testbench reaches inside the design, and coverage as in the release record (lane 100% of lines and branches, egress 99.6% and 98.3%, top 99.6% and 98.9%). Against the release-1.1 record the lane gains mutant 28 (93.3% to 96.7% of all modules) and the top keeps 100% and 85%, with its mutant 25 caught by ``reset_core`` as the last round found. The egress partition is unchanged. The mutants keep their numbers from the release record. Top survivor 107 is now named after a wrapper's reset input (``u_lane3.u_bank.u_context.g_pair[0].u_high.rst``), because the flattened lane gives its reset net that name, and it is the same change as before.

The SRAM assertions do not catch lane mutant 30 or top mutant 95. The mutants check applies its mutants to the RTL as Yosys reads it, without assertions (sign-off's help, function checks, section mutants), and simulates the mutated level as one flattened netlist. The runs' mutated netlists instantiate the macros directly, with no wrapper left to hold an assertion. In an RTL simulation the assertion does see the change. A scratch copy whose bucket memory 3 reads while ``memory_off`` is high, as mutant 30 makes it, fails ``reset_core``, ``policer`` and ``rewrite`` in the four-state simulator at the power-on reset, where the unknown ``b0_valid`` makes the read enable unknown while the reset is 1, on ``g_memory[3].u_bucket.idle_in_reset`` of every lane. The two mutants change no port and stay survivors that cost power only. A test that the check counts would have to see the enables at the ports or in the macro models, and the models have no reset to compare with.

.. list-table::
   :header-rows: 1

   * - Level, survivor
     - Change
     - Why no test catches it
   * - lane 30, top 95
     - a bucket memory is read while its lane's reset is high
     - power only at the ports, and the wrapper's assertion, which catches it in RTL simulation, is not in the mutated netlist
   * - lane 91
     - ``word_first`` is 1 during reset and in the cycle after it
     - every packet loads the checksums again with its own first word (survivor 91 of the first round)
   * - lane 96
     - bit 3 of ``ring_slot`` inverts in every pipeline cycle outside reset
     - only the slot numbers in ``cp_out`` change, which stay inside the top (survivor 95 of the first round)
   * - lane 102
     - a delete at or beyond the window length applies in the slice copies of the fit
     - zeros are written over zeros (survivor 100 of the first round)
   * - top 101
     - bits 15 to 3 of the framing counter step instead of clearing in a reset cycle in which its low bits carry
     - only the first reset cycle can carry, and the next one clears the counter
   * - top 107
     - lane 3's hold registers are not clocked during reset
     - every packet loads them before the lane output reads them
   * - egress 91
     - bits of the output head take the incoming beat instead of holding, in a ready cycle in which nothing waits
     - shows only in ``out_data`` while ``out_valid`` is low, which the interface manual leaves undefined
   * - egress 102
     - a template length write in the first cycle of a reset wins over the clear of entry 83
     - cleared again in the second reset cycle, which every reset of the plan's minimum length has

Stimulus for lane survivor 28
-----------------------------

Mutant 28 holds ``l3_live`` at 1 in the checksum unit's copy of the window state (``u_checksum.state[54]``). With it the checksum unit still takes a network header whose first byte a delete has removed for an IPv4 header at its old offset. No run overwrote anything after such a delete, because the model left every such overwrite open and the testbench sends only packets that the model can predict. The interface manual says that a header whose first byte is removed is no longer updated, so the model now gives the outcome: no IPv4 checksum update, and transport checksum updates as usual for an overwrite at or behind l4. It still leaves open an overwrite in front of l4 with a transport checksum, because the manual does not say whether that checksum still covers the addresses of the removed header.

The ``rewrite`` run's flow that deletes bytes 10 to 17 of an IPv4 TCP packet, and with them the first four bytes of its IPv4 header, now overwrites the transport ports behind the delete. The mutated checksum unit finds that overwrite inside the header range that it keeps at the old offset, updates the IPv4 checksum, and the lane output writes it into the field, which the delete has moved to bytes 16 and 17. The lane's mutants check at f966d32 stops the run at the mutant with::

    MISMATCH cycle 29915: packet seq 119: header byte 16 expected 47 seen 52

Before this change the four-state simulator passed ``rewrite`` (seed 8) on a scratch copy with the mutant in every lane. The run grows from 45,964 to 46,125 cycles, and every other run keeps its cycle count.

Equivalence
-----------

The assertion and its reset input change no logic. Sign-off's ``equiv`` and ``rtl`` checks need the routed layout (``files.def``) and were not run, since no layout was built in this round, and the project has no target of its own for the equivalence tool. ``make synth-esq_lane synth-esq_egress`` was run on commit f966d32, whose RTL is that of 2bb0d39, and, in a scratch checkout with its own build folder, on commit fa44515, whose RTL is that of release 1.1. The two lane netlists are byte for byte equal (54,302 cells), and so are the two egress netlists (56,418 cells).

Not run in this round
---------------------

- Sign-off's ``equiv``, ``rtl`` and gate-level checks, which need the layout.
- ``make bench-verilator`` (the ``-O0`` build). The runs passed in sign-off's build, and all 13 pass in ``make bench-poppy``.
- No quiet core was found for the run times of the testbench notes, which were taken at a load average of 11 to 15.

Release 1.2
-----------

The release run of commit 773eafc ran the mutants check at every level with the tests above, and sign-off's ``equiv`` and ``rtl`` checks on the routed layouts of every level, which passed. The survivors were those of this round: lane 30, 91, 96 and 102 (29 of 30 caught, 17 of 20 in the control draw), egress 91 and 102 (all 30, 18 of 20), and top 95, 101 and 107 (all 30, 17 of 20), each with the reason in the table above (release-1.2 record).

Survivors of release 1.3
------------------------

The mends of release 1.3 changed the lane's checksum, input and rewrite units, and the draw, which comes from each expression's text, kept its other mutants. The release run's lane caught 29 of 30 (3 proved equivalent) and 17 of 20 in control logic. Its survivors are those of release 1.2 under new numbers: 31 (the bucket memory read in reset, formerly 30), 91, 96 and 102.

Mutant 15 changes ``ip_start >= 0`` of the checksum unit's word 2 into ``ip_start >= -1``, because the netlist holds the constant as one signed bit. Word 2 is touched only under the odd alignment, where the offset from l3 is odd and ``ip_start`` (that offset - 1 + 4) is even, so it is never -1 and no input can show the change. The release run proved it equivalent. An earlier sign-off run of the same RTL (``--only lock,design,bench,mutants,coverage``, on a machine loaded with layout jobs) left its proof undecided and listed it as a survivor, with 28 of 30 caught. A scratch copy that makes the constant 1, so that words starting at l3 are never covered, fails four runs of the four-state simulator (``rewrite``, ``copies``, ``checksum_overlap`` and ``freeze_config``), so the reading does not rest on the testbench missing the word.
