Port budgets of the partitions
==============================

``make check-budgets`` failed on 3,926 port bits, because the partitions' port delays were still the figures set before the top was routed. The budget table was written again from the top with the new grid (top-grid run), ``make port-budgets`` with the layouts of that run, and it then disagreed on 5,015 bits. The new top spends more of the cycle on the spine than the older one. The egress partition's ``lane_in`` went from 554.2 ps to 617.9 ps, the lane's ``lo_out`` from 515.3 ps to 593.8 ps and the lane's ``bc_in`` from 431.7 ps to 534.5 ps.

Trial
-----

In a trial, every bus of both partitions took its delays from the table (specification, section Port budgets). A maximum is the budget rounded up to the next 10 ps plus 10 ps, and a minimum is rounded down to 10 ps less 10 ps, with the floors of the top's own ports and the 30 ps minimum of ``lane_in``. The budget script listed the figures, and the partitions' sign-off port entries stated the same figures for each bus. With them::

   port budgets: 78 rows, 0 disagreeing bits, written to doc/port_budgets.rst and doc/port_budgets.csv
   BUDGET CHECK PASS: every compared bit of 4 constraint files agrees with doc/port_budgets.csv

``make check-budgets-xfail`` still fails on its bad cases as expected. Synthesis of both partitions was run again with those constraints. Its estimate of the layout now meets the clock with 4 ps to spare in the lane and misses it by 4 ps in the egress partition, on a path from ``lane_in[853]`` into the merge register. After synthesis ``make check-sdc-esq_lane check-sdc-esq_egress`` reads 0 faults in func, shift and the flow's constraints.

Partition port paths
--------------------

The routed partitions were not rebuilt. Their port paths were timed with OpenSTA on the final netlist and extracted parasitics of each partition, one session for each corner, with the earlier constraints and with the new ones. Setup is at the slow corner and hold at the fast corner, both in func. The table gives the worst slack of every bus whose setup slack is now below 30 ps.

.. list-table:: worst port-path slack, earlier and derived constraints (ps)
   :header-rows: 1

   * - Level
     - Bus
     - Maximum, earlier and derived
     - Setup, earlier
     - Setup, derived
     - Hold, earlier
     - Hold, derived
   * - lane
     - ``bc_in``
     - 400, 550
     - +24.1
     - -125.9
     - +20.8
     - +20.8
   * - lane
     - ``cfg_in``
     - 400, 530
     - +64.1
     - -65.9
     - +21.8
     - +71.8
   * - lane
     - ``cp_out``
     - 400, 530
     - +92.3
     - -37.7
     - +54.0
     - +44.0
   * - lane
     - ``cfg_rdata``
     - 400, 500
     - +78.9
     - -21.1
     - +84.1
     - +164.1
   * - lane
     - ``cxb_out``
     - 400, 470
     - +77.9
     - +7.9
     - +57.0
     - +47.0
   * - lane
     - ``lo_out``
     - 580, 610
     - +55.4
     - +25.4
     - +29.7
     - +49.7
   * - lane
     - ``scan_in``, ``scan_out``
     - 370.5, 580 and 560
     - +115.1
     - -75.0
     - +23.4
     - +123.4
   * - egress
     - ``cfg_in``
     - 400, 500
     - +24.2
     - -75.8
     - +28.1
     - +128.1
   * - egress
     - ``lane_in``
     - 540, 630
     - +22.4
     - -67.6
     - +14.1
     - +14.1
   * - egress
     - ``out_ready``
     - 350, 420
     - +40.3
     - -29.7
     - +39.4
     - +9.4
   * - egress
     - ``cfg_rdata``
     - 400, 480
     - +102.1
     - +22.1
     - +70.2
     - +190.2
   * - egress
     - ``out_data``
     - 320, 410
     - +114.6
     - +24.6
     - +67.5
     - +77.5
   * - egress
     - ``scan_in``
     - 370.5, 480
     - +121.3
     - +11.8
     - +18.5
     - +98.5

Hold is met on every port path in func and in shift. The worst are 9.4 ps on ``out_ready`` in func and 10.4 ps in shift. The scan ports' paths are timed in func but never used there, since ``scan_en`` is held at 0.

A bus's budget is its worst bit over all instances, so a partition's slack against it sets the latest wire of the top against the partition's own longest path, which need not be the same bit. With each bit at its own budget and no margin, the misses shrink to 11 bits of ``lane_in`` (at worst -38.6 ps), ``out_ready`` (-14.8 ps), 3 bits of ``bc_in`` (-17.2 ps) and 1 bit of ``cp_out`` (-4.9 ps), and ``cfg_in`` and ``cfg_rdata`` are met at both levels.

Outcome
-------

The derived delays were not taken into the constraints, because the routed partitions would miss setup on their port paths by up to 126 ps, while flat timing of the whole closure layout met setup and hold (closure run; flat timing of the top with the new grid was not run). The budgets count from the mean clock arrival at each partition's registers and take each bus's worst bit over all instances, which the actual clock arrivals and the partitions' own paths of other bits do not share. So ``make check-budgets`` still fails and stays listed, and the partitions' constraints keep the figures that the plan set before the top was routed. Neither sign-off of the partitions nor flat timing was run under the derived delays, and setup in shift mode was not timed. The trial's files stand in the history (commit 535f0ba and its successors), not in the committed constraints.
