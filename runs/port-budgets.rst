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

Release layouts
---------------

The release layouts (commit 302e291) were timed again through the partitions' pins, the top with its own parasitics and the partitions' slow views in func, each partition alone with its own database and constraints. The top reaches the lanes' ``bc_in`` up to 515.8 ps after their registers' mean clock, the egress partition's ``lane_in`` 594.7 ps after its mean and its ``out_ready`` 395.1 ps after it, while its setup against the views still has 13 to 52 ps on these paths. The top's repairs aim at the views' setup arcs, which hold the partition's own slack on each bit, so nothing in the top's flow held its wire to the budget. Before the tree the views' arcs gave the same paths 72 ps in hand.

.. list-table:: worst bit of each bus in the routed top, slow corner (ps)
   :header-rows: 1

   * - Bus, bit
     - Launch clock after the partition's mean
     - Clock to output
     - Wire and cells of the top
     - Partition's view arc
     - Top's share
   * - ``bc_in[301]`` of ``u_lane1``, from ``u_dispatch.job_data[227]``
     - +20.4
     - 81.8
     - 413.6
     - setup -97.9
     - 515.8
   * - ``lane_in[95]``, from ``u_lane0/lo_out[95]``
     - +13.7 (lane 0 against the egress partition)
     - 130.1 (lane 0's view from its mean)
     - 450.9 (two OR gates and buffers)
     - setup -135.7
     - 594.7
   * - ``out_ready``
     - +32.7 (the top's mean against the egress partition's)
     - 330.0 (outside the block)
     - 30.9 (port buffer)
     - setup +89.2
     - 393.6

The broadcast is a distance problem. The 512 ``job_data`` registers stand at x = 36 to 103 um beside ``u_ingress.hold_data``, whose paths into them keep 482 ps, and ``bc_in[384]`` crosses about 370 um of spine from ``job_data[310]`` to lane 1 through ten buffers of about 40 ps each. Lanes 0 and 2, beside the registers, take 389 and 392 ps. The launching registers hang behind the dispatch clock gate and get the clock 11 to 23 ps after the lanes' registers. ``out_ready`` is a clock problem: its outside delay counts from the top's own registers, which the tree reaches 33 ps after the egress partition's.

The partitions' own port paths, timed at their present constraints, give what each side can give up::

   esq_lane   bc_in    control bc_in[586] +26.7  descriptor bc_in[61] +46.2  header beat bc_in[76] +90.9
   esq_lane   lo_out   lo_out[111] +5.4
   esq_egress lane_in  lane_in[502] +24.1
   esq_egress out_ready +42.0

Fix
---

The top's flow now bounds its share of ``bc_in`` directly. The layout flow's constraints disable the lane view's arcs into ``bc_in`` and set a maximum delay from the launching register's clock pin to each lane pin, the field's input delay less 25 ps for the launching registers' late clock. The lane's ``bc_in`` takes its budget by field, because the lane has 45 to 65 ps more on the header beat than on the control and descriptor bits: 400 ps on ``bc_in[591:586]``, 440 ps on ``bc_in[73:0]`` and 480 ps on ``bc_in[585:74]``. The budget table now gives a bus one row for each group of bits that the partition constrains alike. ``out_ready`` takes 400 ps in the egress partition.

Each idea was run in this build from floorplan to global route, on the release synthesis netlist and the release partitions' views, and judged by the budget figures at global route with the functional constraints (the release run's own global-route database timed the same way for comparison). The placement repair met the bound, from -160.7 ps on ``u_lane1/bc_in[109]`` at its start to no violation at its end. Moving each ``job_data`` register and its inverter to the centroid of its four pins after global placement balanced the lanes, but the spine's middle then held the crossbar and the broadcast together, global routing overflowed on 3,022 tracks and every lane ended near 458 ps, so that step was dropped. A bound of 701 ps on ``lane_in`` gave nothing that the trial could tell from the moves of the egress partition's clock pin, which put its mean 2 to 80 ps away from the lanes' in the different trials.

.. list-table:: top's share at global route, slow corner (ps)
   :header-rows: 1

   * - Run
     - ``bc_in[591:586]``
     - ``bc_in[73:0]``
     - ``bc_in[585:74]``
     - ``lane_in``
     - ``lo_out``
     - ``out_ready``
     - Worst slack, overflow
   * - release
     - 440.9
     - 470.7
     - 537.3
     - 610.7
     - 565.8
     - 388.7
     - -19.1, 617
   * - bound of 375 ps on every bit, 701 ps on ``lane_in``
     - 438.0 on the bus
     -
     -
     - 643.8
     - 611.5
     - 432.3
     - -65.8, 1,127
   * - bounds by field, 25 ps for the clock (committed)
     - 348.2
     - 402.4
     - 484.2
     - 590.9
     - 547.7
     - 392.3
     - -25.5, 397
   * - bounds by field, 35 ps for the clock
     - 389.6
     - 431.8
     - 492.4
     - 630.1
     - 611.7
     - 375.6
     - -46.7, 408

In the committed trial the bound itself was met at global route (``u_lane1/bc_in[169]``: 454.1 ps against 455.0), and the header beat still read 484.2 ps because the launching register got its clock 30 ps after the lanes' registers. In the first trial, as in the release run, the worst slack at global route is on the scan entries (``u_lane2/scan_in[0]``).

Open and unchecked
------------------

- The top was not routed with the new constraints, and the table was not written again. The commands of ``make check-budgets``, run on the release partitions' databases with the new constraints and against the release table, fail on 4,485 bits, 592 of them ``bc_in`` against the release top's 515.9 ps. The header beat may need a few picoseconds from routing or the routed ECO to reach 480 ps.
- The lane stream was not re-allocated. The lane keeps 5.4 ps on ``lo_out`` and the egress partition 24.1 ps on ``lane_in``, and the top's share of 594.7 ps leaves no split in which both sides meet on every bit. Flat timing meets there only because the worst bits differ. The top's part is mostly the spine's weak buffers (BUFx2 on the longest segments) and the spread between the partitions' clock pins.
- ``out_ready`` at 400 ps leaves the egress partition's present layout 8.0 ps short on that path. It must close again against the new figure.
- The other buses that disagree (the stations, ``cfg_in``, ``cfg_rdata``, ``out_data`` and the scan ports) were not looked at, nor shift mode, hold at the fast corner in the trials, or flat timing.

Routed with the new figures
---------------------------

The closure runs of release 1.1 routed both partitions under the new figures and the top with and without the bounds on its broadcast wire (closure-1.1 record). Both partitions closed to them (the lane at +14.3 ps, the egress partition at +10.8 ps in the final stage, and sign-off's slack check passed both). With the bounds the routed top was 23.5 ps short: the bounds missed by up to 11.9 ps on lane 1's header beat, and the top's tree and placement came out otherwise than without them. Without them it was 6.4 ps short, on ``out_ready`` alone, so the bounds were taken out again, and the top's layout is not held to the broadcast's figures. ``out_ready`` closed once the egress partition's clock pin was delayed toward the top's mean after the tree.

On the layouts of run 6 ``make check-budgets`` failed on 3,724 bits, and on those of the release-1.1 run on 5,043 bits, against 4,486 in release 1.0. The count moves with the top's tree and repairs from run to run, because the table takes each bus's worst bit of the layout at hand. Flat timing meets setup and hold in both modes at both corners on the same layouts. The budgets stay listed in ``signoff/pending``.

Budgets per bit
---------------

The table had compared each bus's worst top bit with every bit's constraint, so one bit's top wire met another bit's partition path. The sessions on the partitions now also write each port's worst slack, which gives the partition's reach on every bit: the delay in its constraints plus that slack (less the hold slack for the minimum). On the layouts of release 1.1 every bit had room on both sides but two (the lane's ``cp_out[82]``, top 476.3 ps against a reach of 472.8 ps, and the egress partition's ``out_ready``, 432.8 against 432.6 ps), while at the level of whole buses ``bc_in``, ``cp_out``, ``cfg_in``, ``cfg_rdata`` and ``out_data`` had none. ``make budget-derive`` then moved 3,543 bit figures of the two modes into generated lists at the end of the partitions' constraints (the rule is in the specification's Port budgets section), and the check now compares each bit's own top figure with its own constraint. On release 1.1's layouts the per-bit check passed with the new constraints, and the partitions' databases were short only on the two bits above (12.2 and 7.4 ps).

Two tops
--------

A first release run of commit 1c531c9 closed both partitions to the new figures (final setup +10.5 and +10.9 ps, every port's slack positive in the budget sessions, sign-off's slack checks passed at both) and routed the top with +13.5 ps of setup and +7.8 ps of hold and no ECO. On that top the per-bit check failed on 197 bits, up to 128 ps on ``cp_out``, 65 ps on the lane's ``cfg_in`` and 42.8 ps on its ``cfg_rdata``.

.. list-table:: two routed tops of the same top RTL and flow, around release 1.1's and 1c531c9's partitions (ps, slow corner)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1c531c9
   * - lanes' clock pins in the top
     - 255.0 to 258.9
     - 289.8 to 295.0
   * - egress partition's clock pin (delay buffers)
     - 330.9 (2)
     - 346.3 (3)
   * - ``cp_out``, worst bit
     - 476.3
     - 534.5
   * - ``cxq_out``, worst bit
     - 333.9
     - 382.2
   * - ``bc_in`` header beat, worst bit
     - 494.4
     - 472.3
   * - bits compared in both
     - 8,266
     - 8,266
   * - largest change of one bit
     -
     - 170

Rebuilding the top of 1c531c9 in a folder of its own from the same partition layouts, at the same thread count, gave bit-identical placed, clock-tree, routed and final databases (the same sha256 for ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.def`` and ``6_final.v``), so a re-run of one commit gives one table. Around other partition layouts the top's tree and repairs come out otherwise, because the top was timed against the partitions' own paths, so it spent each partition's slack as it found it. No fixed margin covers that: the lanes' clock pins alone moved by 35 ps, whole buses by up to 58 ps and single bits by up to 170 ps.

Budget views
------------

The top's flow now times the partitions with budget views (specification, Port budgets), in which every port asks for exactly its budget. Timed with them, the 1c531c9 top read -94.3 ps of setup on 146 endpoints and -6.1 ps of hold at the fast corner. Trial tops of the budget views, built in folders of their own from 1c531c9's partition layouts, gave:

.. list-table:: trial tops with budget views (ps)
   :header-rows: 1

   * - Views
     - Routed setup, hold (fast)
     - After the ECO
     - Bits short of their budget
   * - arcs moved by each port's slack
     - +5.1, +2.6
     - +5.1, +9.0
     - 351 (271 ``out_data``, up to 14.2)
   * - and no credit below 10 fF
     - +7.8, +5.2
     - unchanged
     - 2 (``out_data[481]`` 0.6, lane ``scan_in`` in shift mode 7.0)
   * - and 5 ps of setup kept
     - -23.3, +6.3
     - -23.0, +7.6
     - not counted (the egress clock pin took a delay buffer, below)
   * - and the egress clock pin's new rule
     - -3.7, +6.3
     - +7.3, +7.6
     - 3 (``out_data`` up to 5.1, ``cfg_rdata`` 1.7); the timed check below passes

The first row's misses were lightly loaded ``out_data`` pins, whose views gave a faster edge than the 10 fF at which the budgets hold. The second row's ``out_data`` bit is the difference between the check, which counts from the mean of the clock pin's early and late arrival, and the top's timing, which credits the clock path shared by launch and capture; the views now keep 5 ps of setup inside each budget. In shift mode the top's flow does not close the budgets, so shift-mode maxima now leave the top 1,000 ps.

The top's share, timed
----------------------

The per-bit table counts the top's arrival from the mean of the clock pin's early and late arrival, without the credit that timing gives a launch and capture whose clock paths share the top's tree, so it reads up to about 12 ps apart from the top's own timing on the egress partition's outputs to the top's ports. ``make check-budgets`` therefore times the routed top, in each mode at both corners, with budget views that keep no margin, and fails on any partition pin whose worst path misses (``scripts/budget_timing.tcl``). The table remains the hand-off report of each bit's figures.

That timing found the shift-mode budgets inconsistent. Every partition port had 3 ns outside in shift mode, so a lane's output took up to 7 ns inside the lane and the egress partition's input assumed the data 3 ns after the clock: the top's budget views then missed by up to 4,673 ps on ``lane_in``. Every partition port now has 7 ns outside in shift mode, 3 ns inside, which leaves the top 4 ns on such a path. On the trial top built from 1c531c9's partitions with budget views (the last row above) the check then passed in both modes: func +12.4 ps of setup and +3.4 ps of hold, shift +1,271.7 and +3.4 ps. The egress partition's clock pin rule had given that trial one delay buffer that took its registers from just before the top's mean to 33.6 ps after it, and the egress partition's outputs to the top's ports then missed by 23 ps. A buffer now stays only if it leaves the registers nearer to the mean, and that trial kept none (5.3 ps before the mean).

Release 1.2
-----------

The release run of commit 773eafc routed both partitions to the per-bit budgets (every port positive in the budget sessions), built the top with the budget views (+7.3 ps of setup against them after the ECO, the egress partition's clock pin without delay buffers) and passed ``make check-budgets``: the top's worst partition pin kept +12.4 ps of setup and +3.4 ps of hold in func at the slow corner, +19.8 and +9.8 ps at the fast corner, and +1,271.7 and +3.4 ps in shift mode. Sign-off read the top's setup at +22.5 ps and its hold at +7.6 ps with the partitions' own views, and flat timing met in both modes at both corners (func +20.8 ps of setup at the slow corner). The table of that run is the committed Partition port budgets. The ``check-budgets`` row of ``signoff/pending`` is gone.
