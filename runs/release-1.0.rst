Release 1.0
===========

The release run took commit 302e291 from a clean clone into an empty build folder and ran the steps of ``make signoff``: both partitions through routing, their ECO, GDS and views (``THREADS=8`` each, side by side), then the top's flow beside the partitions' sign-off runs, then the top's sign-off run with the project's own scripts beside it. Each sign-off run was ``signoff run signoff/NAME.toml --record``, whose figures are in ``runs/signoff.csv``. The run started at 15:45. The top's first sign-off run stopped in its DRC check when the disk filled with the build folders of earlier trials (errno 28 while writing a DRC window), after every other check but LVS had reported, and was lost with the shell that had started it. Those folders were removed, and the top's whole sign-off run was repeated on the same layout from 17:21; it ended at 18:52 with the figures below. Its first run had given the same slack figures. The clone had no folder of locked limits beside it, so sign-off's lock check had nothing to compare there (N/A). The CI trial of the same commit compared them and passed.

A first release run of commit e6db0ef was stopped after its partitions' sign-off runs had failed only one item, the bench's count of runs, which sign-off bounds at 12 (13 runs, ``checksum_overlap`` now runs only in the project's own bench). The same run's top had left +3.7 ps of setup after its ECO, and the ECO now repairs setup up to a margin, 15 ps at the top.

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
     - SIGNOFF PASS, 27 checks
     - +32.2
     - +8.4
     - 0.79%, 0.73% (limit 1.0%)
     - 90%, 80%
     - 100%, 100%
   * - egress
     - SIGNOFF OPEN, 26 checks pass, die-area goal open
     - +20.9
     - +10.5
     - 0.24%, 0.42% (limit 1.0%)
     - 100%, 90%
     - 99.6%, 98.3%
   * - top
     - SIGNOFF FAIL: 25 checks pass, slack fails, levels and goals open
     - -6.2
     - +7.1
     - 1.01%, 0.63% (limit 1.5%)
     - 96.7%, 85%
     - 99.6%, 98.9%

The lane's report ends::

   SIGNOFF PASS esq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The egress partition's::

   fail die_area_um2: 36446 (at most 28300) [open: ...]
   SIGNOFF OPEN esq_egress (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's, whose slack misses were listed in the pending list only after the run (commit 302e291 did not list them)::

   FAIL  slack        34 of 36 items passed, 360 s
           fail setup/func/SS: -0.006195 ns (at least 0), scan_in[0] to u_lane0/scan_in[0]; 2 of 19984 endpoints miss, by 0.01037 ns in all
           fail min_period/func/SS: -0.003661 ns (at least 0), u_egress/clk; 1 of 1 endpoints miss, by 0.003661 ns in all
   PASS  drc          3 of 3 items passed, 5313 s
   PASS  lvs          7 of 7 items passed, 3466 s
   OPEN  levels       1 of 2 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL esq (not signed off): 25 passed; failed: slack; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Layouts
-------

.. list-table:: flow reports, slow corner, hold at the fast corner
   :header-rows: 1

   * - Level
     - Router violations
     - Setup after the ECO
     - Hold after the ECO
     - Cells
   * - lane
     - 0
     - +22.2 ps
     - +8.6 ps
     - 70,723 placed (54,450 synthesized)
   * - egress
     - 0
     - +24.2 ps
     - +10.7 ps
     - 68,192 placed (54,792 synthesized)
   * - top
     - 0
     - +3.3 ps
     - +8.2 ps
     - 50,309 placed (23,700 synthesized)

The top's ECO met only +3.3 ps of its 15 ps margin, on scan hops between the partitions and on ``scan_in`` into lane 0, whose wires already carry chains of the largest buffers. Sign-off read 6.2 ps less than that on ``scan_in[0]`` into lane 0. These paths end on scan flops' SI pins, which func never samples, since ``scan_en`` holds SE low there (flat-timing record). The egress partition's view gives its clock pin a minimum period of 744.7 ps at the slow corner, against 722.7 ps in the closure run, while the partition's own run meets the period with +20.9 ps, and the cause was not found in this run.

Project's scripts
-----------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make checks`` (bank-access latency in both simulators, end-to-end latency, four-state reset, SLVT share)
     - pass: 8 and 10 cycles for all 16 pairs, 35 cycles constant over 520 packets, no unknown control output after reset, SLVT 18.7%, 6.5% and 0%
   * - ``make checks-xfail``, ``routed-xfail``, ``signoff-scripts-xfail``, ``check-budgets-xfail``
     - pass (each own check fails on its bad case)
   * - ``make scan-shift``
     - pass on every chain of every level
   * - ``make flat-timing``
     - func at the slow corner misses setup by 17.0 ps on 4 endpoints (flat-timing record), the other three runs meet
   * - ``make check-budgets``
     - fails, 4,486 bits disagree with the table of the release layouts (port-budgets record)
   * - ``make port-budgets``, ``pin-orders``, ``handoff``, pictures
     - done, the tables and pictures committed after the run

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlists, one SPEF per level (the platform's extraction rules hold one corner) and a stand-alone SDC per mode for every level, with a manifest. The manifest names commit 302e291 as modified, because ``make port-budgets`` and ``make pin-orders`` had rewritten their committed tables in the clone before it ran. ``signoff run --release`` was not run, since no level but the lane passed.
