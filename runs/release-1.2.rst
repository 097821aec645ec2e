Release 1.2
===========

The release run took commit 773eafc from a clean clone, placed beside the locked limits as in CI's checkout, into an empty build folder, and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 05:36: both partitions through routing, their ECO, GDS and views side by side, then the top's flow beside the partitions' sign-off runs, then the top's sign-off run, then the project's own scripts. No other sign-off run was started in that clone. Sign-off's lock check compared the locked limits at every level.

Four earlier starts were stopped before any top sign-off. The first (1c531c9) was stopped after 20 minutes to lower the top ECO's hold margin (routed-ECO record). The second (1c531c9) routed every level, and its top missed its share of the new per-bit budgets on 197 bits, which led to the budget views (port-budgets record). The third (cfcf429) was stopped when a trial top of the same commit, built in a folder of its own, missed by 23 ps after one delay buffer on the egress partition's clock pin, and the fourth (854125d) when the timed budget check found the shift-mode budgets inconsistent. The partitions' layouts of the second and later starts are the same, since the functional constraints and the partitions' flow did not change after 1c531c9, and the trial top of 854125d's flow and the release's top are bit-identical (``5_route.odb``, ``6_final.def`` and ``6_final.v``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop, VDD and VSS
     - Mutants, control draw
     - Lines, branches
   * - lane
     - SIGNOFF PASS, 28 checks
     - +10.2
     - +7.8
     - 0.90%, 0.72% (limit 1.0%)
     - 96.7%, 85%
     - 100%, 100%
   * - egress
     - SIGNOFF OPEN, 27 checks pass, die-area goal open
     - +12.6
     - +10.7
     - 0.27%, 0.42% (limit 1.0%)
     - 100%, 90%
     - 99.6%, 98.3%
   * - top
     - SIGNOFF OPEN: 27 checks pass, levels and goals open
     - +22.5
     - +7.6
     - 1.01%, 0.64% (limit 1.5%)
     - 100%, 85%
     - 99.6%, 98.9%

The lane's report ends::

   SIGNOFF PASS esq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The egress partition's::

   SIGNOFF OPEN esq_egress (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's::

   PASS  slack        36 of 36 items passed, 2147 s
   PASS  lvs          7 of 7 items passed, 3922 s
   PASS  drc          3 of 3 items passed, 6390 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail esq_egress: build/signoff/esq_egress/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.4283e+05 (at most 2.35e+05) [open: ...]
   SIGNOFF OPEN esq (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The levels check read the lane's PASS. The top's setup rose from +2.3 ps in release 1.1 to +22.5 ps, since its ECO no longer repairs ``out_ready``'s hold against an 8 ps margin (routed-ECO record). Its IR drop on VDD rose from 0.59% to 1.01%, worst at a point over lane 3, within the top's 1.5% share. Its power figure rose from 76.8 to 438.5 mW, which is the top's own power with the egress partition's 56.5 mW and four times the lane's 90.1 mW. Release 1.1's figure (76.8 mW) was its own power and the egress partition's (55.9 mW) alone, so that run's top counted no lane power, and its IR drop of 0.59% left out the lanes' current. The cause was not traced; that run's levels check had read a failed lane report (release-1.1 record). This was found in the records after the run, and release 1.1 was not run again.

The flow's final reports gave +10.5 ps (lane) and +10.9 ps (egress) against sign-off's +10.2 and +12.6 ps. The egress partition's sign-off read 1.7 ps more than its flow, which was not traced. The top's flow times the partitions with their budget views, so its +7.3 ps of setup is against its share of the budgets, and sign-off's figure is against the partitions' own paths.

The lane's mutants check lists survivors 30 (a bucket memory read in reset, power only), 91, 96 and 102, the egress partition's 91 and 102, and the top's 95 (the same bucket read), 101 and 107, each read in the mutant-survivors record. Lane mutant 28 (``l3_live`` of the checksum unit) is now caught by the rewrite run. The SRAM wrappers' assertions catch the bucket read in reset in RTL simulation, but sign-off's mutants check runs the mutated design without them, so mutants 30 and the top's 95 still survive.

Port budgets
------------

Both partitions closed to the per-bit budgets in their constraints, and every partition port kept positive slack in the budget sessions on the routed partitions. The top's flow closed to its share with the budget views, and ``make check-budgets`` timed the routed top with budget views that keep no margin:

.. list-table:: the top's worst partition pin, timed with budget views (ps)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +12.4 (``u_egress/out_data[723]``)
     - +3.4 (``u_egress/out_data[358]``)
     - +19.8
     - +9.8 (``u_egress/out_ready``)
   * - shift
     - +1,271.7 (``u_lane2/scan_in[4]``)
     - +3.4
     - +1,635.4
     - +9.8

The generated document Partition port budgets gives every bit's figures on these layouts. Counted from the clock pins' mean arrival, without the credit for the clock path that launch and capture share, three bits read short there (two ``out_data`` bits by up to 5.1 ps and a lane's ``cfg_rdata`` bit by 1.7 ps), which the timed check does not count as misses (port-budgets record). The top of this commit was built twice, in the release run and in a trial folder of its own, and both gave the same databases, so one commit gives one table.

Project's scripts
-----------------

``make signoff`` ran the scripts below after the top's run and ended with status 0 at 08:42. The same scripts had run earlier on a copy of the release build folder in another clean clone of 773eafc, while the top's sign-off still ran, and gave the same figures (flat timing and the timed budget check compared in full). ``make handoff``, ``port-budgets``, ``pin-orders``, ``flat-crossings`` and the pictures then ran in the release clone, whose tracked files were unchanged afterwards, so the hand-off manifest names a clean commit.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make checks`` (bank-access latency in both simulators, end-to-end latency, four-state reset, SLVT share)
     - pass: equal for all 16 pairs and at most 10 cycles on each plane, 35 cycles constant, no unknown control output after reset, SLVT 18.1%, 7.2% and 0%
   * - ``make scan-shift``
     - pass on every chain of every level (75,658 scan flops)
   * - ``make flat-timing``
     - met: func +20.8 ps setup and +21.5 ps hold at the slow corner, +191.7 and +7.6 ps at the fast corner; shift +4,094.7 and +21.5 ps, +4,509.0 and +7.6 ps
   * - ``make check-budgets``
     - pass (above)
   * - ``checks-xfail``, ``routed-xfail``, ``signoff-scripts-xfail``, ``check-budgets-xfail``
     - each failed on its bad cases as it must, among them the SRAM wrappers' assertions on a copy of the RTL that enables every memory in reset
   * - ``make check-floorplan-LEVEL``
     - lane 64.7% placed (pass), egress partition 47.9% (fails, listed), top 70.5% with 12.0 um channels (pass)
   * - ``make port-budgets``, ``pin-orders``, ``flat-crossings``, pictures
     - done; the tables and pictures are committed after the run

Lane with the release bars
--------------------------

The lane's figures of this run were committed as f742ad8, which changes only records and documents after 773eafc. In a clean clone of f742ad8 beside the locked limits, with the release run's lane layout and netlist linked in, ``signoff run signoff/esq_lane.toml --release -j 5`` wrote its reports outside the build folder. It ran from 06:49 to 07:51, beside the top's sign-off run in the release clone, and ended::

   SIGNOFF PASS esq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run with the recorded figures and passed, and the clone was left unmodified.

CI trial
--------

A clean clone of main at commit 90a5777, which differs from 773eafc only in records, documents, generated tables and pictures, ran ``.ci/run`` with an empty HOME beside the locked limits on an otherwise quiet machine and passed in 2,401 s: 21 checks passed, none failed, and ``check-floorplan-esq_egress`` failed as listed. The three fast sign-off runs beside the partitions' placement took 833 s, the partitions' routing 425 s and the top's 490 s, so the 30 minute aim is still missed.

Open and unchecked
------------------

- The egress partition's die-area goal and the top's stay open (``signoff/pending``), and the top is therefore open on levels.
- The bench's twelve runs take about 54 to 61 s together against the sign-off command's 40 s aim, most of it in APB transfers (testbench notes). No run was shortened.
- The SRAM enable rule is checked by the wrappers' assertions in the bench and in CI's expected-failure case, and not in sign-off's mutants check.
- CI runs no equivalence check of its own after the flow, only sign-off's in full runs such as this one.
