Release 1.1
===========

The release run took commit dd771ec from a clean clone, placed beside the locked limits as in CI's checkout, into an empty build folder, and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: both partitions through routing, their ECO, GDS and views side by side, then the top's flow beside the partitions' sign-off runs, then the top's sign-off run, then the project's own scripts. It started at 22:40. The lane's run was given ``--release`` as well, which the command refuses beside ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"), so it stopped at once, and the lane's sign-off run was started again by hand in the same clone with ``--record`` alone at 23:20, beside the egress partition's and then the top's. Sign-off's lock check compared the locked limits at every level.

A first release run of commit 20e500f was stopped after 25 minutes, because the partitions' design checks failed on the testbench's SRAM enable check, which reached inside the design (mutant-survivors record), and sign-off's constrained check of the top found four crossing paths into SI pins without a bound. Both were mended in dd771ec.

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
     - +13.8
     - +8.5
     - 0.92%, 0.83% (limit 1.0%)
     - 93.3%, 85%
     - 100%, 100%
   * - egress
     - SIGNOFF OPEN, 27 checks pass, die-area goal open
     - +10.4
     - +9.7
     - 0.26%, 0.42% (limit 1.0%)
     - 100%, 90%
     - 99.6%, 98.3%
   * - top
     - SIGNOFF FAIL: 27 checks pass, levels fails, goals open
     - +2.3
     - +9.2
     - 0.59%, 0.64% (limit 1.5%)
     - 100%, 85%
     - 99.6%, 98.9%

The lane's report ends::

   SIGNOFF PASS esq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The egress partition's::

   fail die_area_um2: 36446 (at most 28300) [open: ...]
   SIGNOFF OPEN esq_egress (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's::

   PASS  slack        36 of 36 items passed, 2166 s
   PASS  drc          3 of 3 items passed, 7239 s
   PASS  lvs          7 of 7 items passed, 4157 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail esq_lane: no run of its own has judged this GDS; see 'signoff help levels'
           fail esq_egress: build/signoff/esq_egress/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL esq (not signed off): 27 passed; failed: levels; open: goals

The top's levels check did not take the lane's PASS. The lane's run with the release bars (below) had ended with FAIL in ``build/signoff/esq_lane.release`` 19 minutes before, and a levels run afterwards read that report (``build/signoff/esq_lane.release/report.json says FAIL``), so it is taken to be the cause. After the top's run, that run's folder was moved out of ``build/signoff``, and ``signoff run signoff/esq.toml --only levels`` then read::

   OPEN  levels       1 of 2 items passed, 18 s
           fail esq_egress: build/signoff/esq_egress/report.json says OPEN [open: listed at the block's level]

So the top passes every check of its own, and stays open on levels (from the egress partition) and on its die-area goal. The failed levels item of the whole run is a fault of this run's order, not of the layout, and was not repeated in a whole run.

The lane's mutants check lists survivors 28 (``l3_live`` of the checksum unit, a case not yet written), 30 (a bucket memory read in reset, power only), 91, 96 and 102, and the top's survivors 95 (the same bucket read), 101 and 107, each read in the mutant-survivors record. The egress partition's survivors are 91 and 102. The bench's runs took 55 to 58 s at each level on the loaded machine, over the 40 s aim, which is a note of the check and not a failure.

The lane's run with the release bars (``signoff run signoff/esq_lane.toml --release``, started at 00:21 in the same clone) passed 28 checks and failed one, the record::

   fail setup_slack_ns: 0.013772, recorded as 0.032231 (within 0.0148)
   SIGNOFF FAIL esq_lane (not signed off): 28 passed; failed: record

It compared the figures with ``runs/signoff.csv`` as committed in dd771ec, which still held release 1.0's, because the clone's file had been restored to the commit's before the run ended (below). The new figures are committed with this record, and the run with the release bars was not repeated against them.

Layouts
-------

.. list-table:: flow reports, slow corner, hold at the fast corner
   :header-rows: 1

   * - Level
     - Router violations
     - Global route overflow, cleared by the router
     - Setup after the ECO
     - Hold after the ECO
     - Cells placed
   * - lane
     - 0
     - 1,859 tracks
     - +14.3 ps
     - +8.5 ps
     - 71,607 (54,302 synthesized)
   * - egress
     - 0
     - 25,481 tracks
     - +10.8 ps
     - +9.7 ps
     - 70,302 (56,418 synthesized)
   * - top
     - 0
     - 635 tracks
     - +2.9 ps
     - +9.2 ps
     - 50,870

The flow's final timing and sign-off agree within 0.5 ps at the partitions (+14.3 against +13.8 ps, +10.8 against +10.4 ps). The top routed with +25.7 ps of setup and +3.9 ps of hold at the fast corner, and the ECO's hold repair, mostly on ``out_ready`` into the egress partition, left +2.9 ps of setup. The egress partition's clock pin took two delay buffers after the tree.

Project's scripts
-----------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make checks`` (bank-access latency in both simulators, end-to-end latency, four-state reset, SLVT share)
     - pass: 8 and 10 cycles for all 16 pairs, 35 cycles constant, no unknown control output after reset, SLVT 20.3%, 7.8% and 0%
   * - ``make scan-shift``
     - pass on every chain of every level
   * - ``make flat-timing``
     - met: func +6.2 ps setup and +23.7 ps hold at the slow corner, +163.9 and +8.5 ps at the fast corner; shift +4,182 and +23.7 ps, +4,556 and +8.5 ps
   * - ``make check-budgets``
     - fails, 5,043 bits disagree with the table of the release layouts (port-budgets record)
   * - ``make check-floorplan-LEVEL``
     - lane 64.5% placed (pass), egress partition 48.0% (fails, listed), top 70.5% with 12.0 um channels (pass)
   * - ``make handoff``, ``port-budgets``, ``pin-orders``, pictures
     - done; the tables and pictures are committed after the run (``make doc-tables``)

``make signoff`` ran the scripts after the top's run. ``checks-xfail``, ``routed-xfail`` and ``check-budgets-xfail`` failed on their bad cases as they must. ``signoff-scripts-xfail`` did not: its case of a lane SPEF whose first net is renamed renamed nothing, because OpenROAD's SPEF, which the views now carry, starts its name map with the ports at ``*3``. The case now renames the first internal net of the map, and ``make flat-timing-xfail`` then failed on all three cases as expected in the release build. ``make check-budgets`` failed as listed.

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlists, one SPEF per level and a stand-alone SDC per mode for every level. Its manifest names a clean tree::

   commit dd771ec831c0eb8f64c9df8706002f4090ce5b05 (dd771ec)
   tree clean

The sign-off runs' ``--record`` rewrote ``runs/signoff.csv`` in the clone, so that file was copied out and restored before the hand-off step, and its rows are committed with this record. The scripts, the hand-off and the pictures were run in the clone by hand while the top's DRC check was still running, on the same layouts, so that their figures came before the run ended.

CI
--

The CI trial of commit dd771ec ran on a clean clone with an empty HOME beside the release run, which kept the machine loaded, and passed in 2,904 s: 20 checks passed, none failed, and ``check-floorplan-esq_egress`` failed as listed. Its groups took 44 s (lint), 105 s (constraint checks), 1,254 s (the three fast sign-off runs beside the partitions' placement), 13 s (four-state bench), 209 s and more (early sign-off), 422 s (the partitions' routing side by side), 79 s and 87 s (the top's placement and early sign-off) and 425 s (the top's routing). The 30 minute aim was not shown on a quiet machine.

A second trial, of the landed main with the partitions' early sign-off also side by side, ran on an otherwise quiet machine and passed in 2,558 s (20 passed, 0 failed, ``check-floorplan-esq_egress`` pending). Its groups took 61 s, 112 s, 919 s (fast sign-off runs beside the partitions' placement), 16 s, 252 s (both early sign-off runs), then the routing and the top. The three fast sign-off runs, mostly their mutants checks, remain the largest share, and the 30 minute aim is not met.
