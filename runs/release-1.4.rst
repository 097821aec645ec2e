Release 1.4
===========

Release 1.4 is the design of commit df0276d. Its RTL, testbench and constraints are those of release 1.3. It differs from release 1.3 in the checks, the sign-off configurations' time-outs and the records that followed that release, and in the lane's floorplan: the lane's core comes within 0.54 um (two rows) of the die's edges, where it kept 1.08 um, so that the lane meets its utilization target. The egress partition's layout came out identical to release 1.3's (``6_final.v`` compared), and the top was laid out again on the new lane.

The release run took the commit from a clean clone, placed beside the locked limits as in CI's checkout, into an empty build folder, and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 03:46: both partitions through routing, their ECO, GDS and views side by side, then the top's flow beside the partitions' sign-off runs, then the top's sign-off run, and the project's own scripts. It ended at 08:15, after 16,148 s, with exit status 0, and the scripts that write the generated tables and pictures then ran in the same clone.

Lane utilization
----------------

Release 1.3's lane placed at 65.04% of its core against the target of 62% within 3 points, and failed the floorplan check by 0.04 points. The outline is held by the lane's die-area goal (31,482.7 of 31,500 um2), but the core is not: it kept 1.08 um to every die edge, which no supply ring, pin or keep-out uses, since the grid starts at the rails and straps inside the core and every pin lies on the die's south edge on M3 and M5. At 0.54 um the core gains four rows and twenty sites of each row, 385.1 um2. The macros keep their places, which count from the die's edge, and the M5 and M6 straps and the pins keep theirs, since the straps are centred on the core and the core grew by the same amount on both sides.

.. list-table::
   :header-rows: 1

   * - Lane
     - Core (um)
     - Core (um2)
     - Tap and end cells
     - Placed cells and macros (um2)
     - Utilization (floorplan check)
   * - release 1.3
     - 1.08 to 208.872 by 1.08 to 148.77
     - 30,688.8
     - 1,228 taps, 3,426 end cells
     - 19,959
     - 65.04%, fails
   * - release 1.4
     - 0.54 to 209.412 by 0.54 to 149.31
     - 31,073.9
     - 1,237 taps, 4,828 end cells
     - 19,983
     - 64.31%, passes

The synthesized lane is the same (54,860 cells, 8,352.8 um2). The placed area grew by 24 um2, most of it end cells of the new rows beside the macros. The requirement's 62% is still missed by 2.3 points, inside the check's tolerance. The pending row of the lane's utilization is gone, and ``make check-utilization-esq_lane`` passes on the release layouts and in CI's trial.

The new placement shifted the lane's timing. The ECO stage read +22.3 ps of setup on the routed lane and +4.2 ps after it had added 1,785 hold buffers (+19.6 and +7.8 ps of hold at the slow and fast corners). Sign-off reads +3.7 ps of setup, on the input path from ``bc_in[290]`` to ``u_input.in_data[216]`` against its port budget, where release 1.3 read +4.2 ps on ``bc_in[452]``, and +8.4 ps of hold at the fast corner.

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
     - +3.7
     - +8.4
     - 0.92%, 0.84% (limit 1.0%)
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
     - SIGNOFF OPEN, 27 checks pass, levels (the egress partition's OPEN) and die-area goal open
     - +32.8
     - +8.9
     - 1.02%, 0.66% (limit 1.5%)
     - 100%, 85%
     - 99.6%, 98.9%

The reports end::

   SIGNOFF PASS esq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN esq_egress (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's ends::

   PASS  routing      6 of 6 items passed, 3587 s
   PASS  lvs          7 of 7 items passed, 5152 s
   PASS  drc          3 of 3 items passed, 8788 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail esq_egress: build/signoff/esq_egress/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN esq (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The lane's sign-off ran from 03:57 to 05:36 with lengthened time-outs, and its audit of every port at the slow corner took 62 minutes. Its survivors are those of release 1.3 (31, 91, 96 and 102), as are the egress partition's (91 and 102), each read in the mutant-survivors record. The DRC check ran the deck on 63 of the lane's 315 windows and 78 of the egress partition's 387, with no violation.

The top's sign-off ran from 05:37 to 08:04, beside the scripts of the copy (Project's scripts) for 20 minutes of its DRC check, and completed every check. Its routing, LVS and DRC checks, which release 1.3's stopped run had not finished, pass on the GDS that holds the new lane: the routing check's six items, LVS traced through the metal and vias of the top to the partitions' and cells' pins (the kit has no LVS deck), and the DRC deck on 491 of the die's 2,451 windows with no violation. Its levels check read the lane's PASS and the egress partition's OPEN of this same run, so the top is open on levels and on its die-area goal (242,826 um2 against 235,000), as in release 1.2. Its worst setup path is the APB core's ``u_apb.core_state[0]`` to ``u_apb.access_data[21]`` (+32.8 ps), and its worst hold ``u_dispatch.job_data[186]`` to ``u_dispatch.job_data[219]`` at the fast corner (+8.9 ps). The IR drop on VDD is worst over lane 3 (1.02%), with each partition counted at the power of its own run (lane 90.4 mW, egress partition 56.5 mW, 439.3 mW in all). Its mutants check caught 30 of 30 over all modules and 17 of 20 in control logic, with the survivors 95, 101 and 107 of releases 1.2 and 1.3.

The flow's final timing (``6_final_timing.rpt``, on OpenROAD's extraction of the final layout, which CI reads) gave +4.2 ps of setup and +7.8 ps of hold at the lane, +10.9 and +10.7 ps at the egress partition, and +1.6 and +8.9 ps at the top, whose flow times the partitions with their budget views. The stock report of the final stage (``6_finish.rpt``), which release 1.3's record quoted, gave +4.9, +12.5 and -2.4 ps of setup. The top's -2.4 ps there is the path from ``u_lane1/cp_out[66]`` through two hold buffers to ``u_dispatch.report[66]`` against the lane's budget view. The timed budget check reads +6.8 ps on the same pin (Port budgets), and sign-off, which times the lanes with their own views, +32.8 ps at its worst path.

Port budgets
------------

``make check-budgets`` timed the routed top with budget views that keep no margin and passed:

.. list-table:: the top's worst partition pin, timed with budget views (ps)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +6.8 (``u_lane1/cp_out[66]``)
     - +12.9 (``u_egress/out_data[723]``)
     - +16.4 (``u_egress/out_data[482]``)
     - +16.5 (``u_egress/out_data[723]``)
   * - shift
     - +1,355.6 (``u_lane2/scan_in[2]``)
     - +12.9
     - +1,678.9 (``u_lane2/scan_in[2]``)
     - +16.5

Against release 1.3 the worst setup fell from +12.6 to +6.8 ps and the worst hold rose from +2.1 to +12.9 ps. The new lane's views put its clock pins 234 to 241 ps after ``clk`` at the slow corner, where release 1.3's lanes took 250 to 256 ps, and its registers 251.0 ps after the pin.

The generated document Partition port budgets gives every bit's figures on these layouts. Counted from the clock pins' mean arrival, with no credit for the clock path that launch and capture share, 20 output bits read short there, by up to 24.2 ps (the lane's ``cfg_rdata[25]``, 410.0 ps of output delay against 434.2 ps), 13 of them the lane's ``cfg_rdata``, ``cp_out`` and ``pq_out`` and 7 the egress partition's ``out_data``. Release 1.3's table showed 6 such bits, by up to 3.3 ps. The timed check passes on every one of them, and flat timing meets, but the table's disagreement was not traced further.

Project's scripts
-----------------

The project's scripts that ``make signoff`` runs after the sign-off command, and the scripts that write the generated tables and pictures, ran on a copy of the release run's layouts (``build/flow``, ``build/views``, ``build/synth`` and ``build/budgets``) in another clean clone of commit df0276d, at 4 threads, while the top's sign-off run was in its DRC check. The release run's own clone then ran the first group inside ``make signoff`` after the top's sign-off run, every script passing, and the table and picture scripts after it, whose Partition port budgets, pin-order tables and pictures are byte for byte those of the copy. The tracked files of the copy's clone were unchanged by all but ``make doc-tables``, whose tables are committed with the pictures.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make checks`` (bank-access latency in both simulators, end-to-end latency, four-state reset, SLVT share)
     - pass: equal for all 16 pairs and at most 10 cycles on each plane (8 and 10), 35 cycles constant, no unknown control output after reset, SLVT 19.42%, 7.21% and 0%
   * - ``make checks-xfail``, ``routed-xfail``, ``signoff-scripts-xfail``, ``check-budgets-xfail``
     - every bad case fails as it must
   * - ``make scan-shift``
     - pass on every chain of every level (13,473, 14,337 and 75,874 scan flops)
   * - ``make flat-timing``
     - met: func +22.4 ps setup and +23.7 ps hold at the slow corner, +176.9 and +8.9 ps at the fast corner; shift +4,142.4 and +23.7 ps, +4,552.0 and +8.9 ps
   * - ``make check-budgets``
     - pass (Port budgets)
   * - ``make check-floorplan-LEVEL``
     - every item passes: lane 59 of 59, egress partition 30 of 30, top 41 of 41 with channels of 11.952 and 12.000 um
   * - ``make check-utilization-LEVEL``
     - lane 64.3% (passes), egress partition 47.9% (fails, listed), top 70.5% (no target)
   * - ``make check-floorplan-bad``
     - fails on its three bad cases as it must
   * - ``make equivalence-LEVEL``
     - the final netlist of each level equals its RTL: lane 24 s, egress partition 23 s, top 13 s at 4 threads
   * - ``make handoff``, ``port-budgets``, ``pin-orders``, ``flat-crossings``, pictures
     - done; the tables and pictures are committed

The lane's floorplan items all pass on the new core, among them the macros' places, orientation and halos, the channel keep-outs between its memories, 2,322 pins on the south edge and none elsewhere, and 8 chains with 13,473 of 13,473 scan flops, 1,684 or 1,685 flops long.

CI trial
--------

A clean clone of main at commit a01638e, which differs from df0276d only in the pending list, where the lane's utilization row is gone, ran ``.ci/run`` with an empty HOME beside the locked limits and passed in 4,218 s: 30 checks passed, none failed, and the egress partition's utilization failed as listed. It ran on 8 threads at a lower priority beside the partitions' sign-off runs.

Open and unchecked
------------------

- The egress partition's utilization (47.9% against 64%) and the die-area goals of the egress partition and the top stay open (``signoff/pending``).
- The lane's run with the release bars was not made. Release 1.2's lane passed them.
- The lane's setup margin is +3.7 ps, on an input path against its port budget.
- In the per-bit table of Partition port budgets, 20 output bits read short of their budgets by up to 24.2 ps, where the timed budget check and flat timing pass (Port budgets). Not traced.
- The bench's runs take longer than the sign-off command's 40 s aim (the bench check gives 108 s at the lane in this run). No run was shortened.
- The SRAM enable rule is checked by the wrappers' assertions in the bench and in CI's expected-failure case, and not in sign-off's mutants check.
