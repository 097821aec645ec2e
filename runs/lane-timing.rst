Lane setup timing at placement
==============================

This series closed the lane partition's setup timing at placement and, apart from the partition ports that are being changed separately, after the clock tree and its repair. Every figure below is at the slow corner from ``make place-esq_lane`` and ``make cts-esq_lane`` with ``THREADS=4``, each from a fresh layout of the state that it names. The starting point is commit 354e0d8, which already bars FAx1 from synthesis, so its placement is worse than the ci-placement run (WNS -398.6 ps against -310 ps).

Causes
------

Two causes made up the placed miss, and logic and clock skew the miss after the tree.

The flow leaves ``scan_en`` free so that shift paths get hold repair, and it timed ``scan_en`` against the half cycle of a scan port (input delay 370.5 ps). Its buffer tree of some 13,000 loads, into every scan flop and clock gate, could not meet that, and after the tree it held 9,667 of the failing ends (-309.8 ns of -386.0 ns). Sign-off times no path from ``scan_en``, because the functional mode holds it at 0 and the shift mode at 1.

Placement ended with the buffering and sizing of the timing-driven placer, which leaves chains of INVx1 on wide selects and load enables. The worst placed path ran from the context read toggle through ``context_load`` into the bank's assembly register with 822 ps of buffers::

    u_bank.u_config.context_assembly[64]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  687.16 1085.80 -398.64 (VIOLATED)

After the tree B1 of the policer ran from the bucket memory through the bank select and a four-way bypass chain into the subtraction and the shift, and its memories were clocked from the leaf of their nearest register, about 50 ps after the registers with a 98 ps slew at ``rclk``. B2's rate triple waited for the profile multiplexer. The input register compared the broadcast lane with ``lane_id``, which enters about 230 um away, and the UDP checksum tested its finished sum for zero before its last selection.

Fixes
-----

- ``scan_en`` gets the whole cycle in the ``scan_en_free`` branch of the lane's SDC (input delay 0), so the flow still builds a timed tree, and no mode of sign-off sees the change.
- A level that sets ``PLACE_REPAIR_TIMING`` gets a setup repair after detailed placement, in the shared post-placement hook, with the dont-use list applied. Only the lane sets it. Hold is left to the tree.
- The policer reads its profile with B0 (a profile write is order free against an update), settles the source of the last time at B0 as one-hot bits that include the memory bank, and hands B2 one-hot two-bit digits of elapsed time. No cycle offset changes.
- The lane compares the broadcast against a copy of ``lane_id`` taken on ``clk_pipe``.
- The microsequencer decodes the delete end from the list words alone, which removed 126 flops.
- The UDP checksum is zero exactly when its two carry-save terms are complements or both all ones, which is now tested beside the adder.
- Each bucket memory gets a clock buffer of its own (the largest of ``CTS_BUF_LIST``), fed from the net ahead of its nearest leaf buffer. The lane names ``fakeregfile_128x64`` in ``CTS_EARLY_MEMORIES``, and no other level names any.
- The lane's repairs may use SLVT. LVT stays first for the ties, taps and hold buffers, and the clock buffers come from ``CTS_BUF_LIST`` as before. The repairs still swap some flops, 245 of them SLVT after the tree.

Results
-------

.. list-table:: lane, before (354e0d8) and after (279bdc6)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesized cells, registers, area
     - 55,678, 13,426, 8,325.0 um2
     - 55,075, 13,380, 8,223.6 um2
   * - placed WNS, TNS
     - -398.6 ps, -126.6 ns
     - +8.1 ps, 0
   * - placed hold (before hold repair)
     - -9.8 ps
     - -10.9 ps
   * - placed utilization (target 62%, within 3 points)
     - 65.7%
     - 64.8%
   * - placed cells, with taps and end caps
     - 69,442
     - 65,850
   * - after the tree and repair: WNS, TNS
     - -88.6 ps, -386.0 ns
     - -33.6 ps, -13.6 ns
   * - after the tree and repair: hold
     - +0.7 ps
     - +0.8 ps
   * - after the tree: cells, with taps and end caps
     - 74,197
     - 71,113
   * - SLVT share, placed and after the tree
     - 0%, 0%
     - 16.3%, 14.1%

The SLVT share is from ``scripts/slvt_share.py`` on a DEF of each stage. After the tree every miss lies on the paths whose ports are being changed: ``bc_in`` to ``bc_out`` (601 ends, worst -33.6 ps, -8.2 ns), ``pt_in`` to ``pt_out`` (867 ends, -5.7 ps, -5.0 ns) and the ``lo_out`` port (42 ends, -22.0 ps, -0.4 ns). The worst internal end then has +1.4 ps (``cp_out`` from the copy report register), and the bucket memory reads into B1 have +4 ps to +20 ps, with 103 ps to 129 ps left on the memory inputs. ::

    core area 30384.3 um2, cells 65850 of 9824.9 um2, macros 9853.7 um2
    utilization 64.8 %
    worst slack max 8.12
    tns max 0.00

Each step was judged at placement and after the tree before the next one. Steps 4 and 5 ran the placement repair without the dont-use list, which let it use the barred xp cells.

.. list-table:: by step
   :header-rows: 1

   * - Step
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Utilization
     - WNS after the tree (ps)
   * - 1. before
     - -398.6
     - -126.6
     - 65.7%
     - -88.6
   * - 2. ``scan_en`` over the whole cycle
     - -457.0
     - -27.9
     - 65.4%
     - -38.3
   * - 3. setup repair at placement
     - +5.8
     - 0
     - 64.8%
     - -46.6 (B1)
   * - 4. RTL changes, memories on the net ahead of the leaf, SLVT
     - +7.8
     - 0
     - 64.3%
     - -5.5 (``lo_out``)
   * - 5. step 4 without SLVT
     - +7.0
     - 0
     - 64.6%
     - -48.3
   * - 6. step 4 without the early memories
     - +7.8
     - 0
     - 64.3%
     - -35.6 (B1)
   * - 7. step 4 with the dont-use list at placement
     - +8.1
     - 0
     - 64.8%
     - -40.7 (B1)
   * - 8. a clock buffer for each bucket memory
     - +8.1
     - 0
     - 64.8%
     - -33.6 (``bc_out``)

Hanging the memories straight on the net ahead of the leaf (step 4) loaded each such net with four clock pins of 25 fF and gave 200 ps slews at the pins, which the buffers of step 8 replace with about 55 ps.

Weaknesses
----------

The internal ends meet after the tree with little to spare, and the tree's repair works harder only on a clock missed by under 4% of the period (29.6 ps), which ``bc_out`` and ``lo_out`` still exceed. Step 4 met every internal end only because the repair came within that reach after hold repair, so the result can change with the port work. The placed utilization is 0.2 points inside its tolerance, and it ranged from 64.3% to 65.3% over the variants of this series that ran the placement repair. In one intermediate run that repair set a single far end apart and left it at -177.7 ps (``cfg_rdata`` in the bank's configuration unit).

The stock floorplan step's repair runs without the dont-use list and leaves 5,681 cells of barred xp masters, of which 2,822 are still in the placed lane. This was found, not fixed. Hold repair after the tree adds about 4,700 buffers (1.9% of area). Its worst ends were behind the ``bc_in`` and ``cxr_in`` ports and on scan shift paths, and this series did not examine them. The copy of ``lane_id`` has no reset and relies on ``lane_id`` being tied. Whether the testbench makes a profile write meet an update in the same cycle was not checked.

Not run
-------

Global and detailed routing, sign-off timing with extracted parasitics, equivalence of the repaired netlists (the repairs rebuild cones of logic), the testbench in the four-state simulator, mutants, and the top. The egress partition was placed and taken through its tree once, to see that the shared hooks leave it unchanged (no placement repair, no memory buffers). The lane passed ``make lint``, ``make bench-verilator`` (10 of 10), ``make bank-latency``, ``make latency-report`` (35 cycles), ``make four-state``, ``make check-sdc-esq_lane`` and ``make early-esq_lane``.
