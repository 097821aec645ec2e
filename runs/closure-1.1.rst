Closure of the top for release 1.1
==================================

Release 1.0 left the top short of setup on two scan entries (-6.2 ps from ``scan_in[0]`` into lane 0) and of the egress partition's minimum period (-3.7 ps), and flat timing short by 17.0 ps. This record follows the layout runs that closed them. Each run took the partitions and the top from an empty flow folder (``make final-LEVEL views-LEVEL`` at ``THREADS=8``, partitions side by side, about 8 minutes, then the top alone, about 8 minutes), or the top alone where only its inputs changed. Figures are the ECO stage's at the slow corner (setup) and fast corner (hold), which time the layout as sign-off does (routed-eco record).

Scan entries
------------

The chains now run through lanes 2, 0, 1 and 3 and then the egress partition (specification, Scan), so that each hop joins neighbouring partitions. In func, setup into every scan flop's SI pin and into the partitions' ``scan_in`` pins is false, because ``scan_en`` holds SE low and no SI value reaches a register (sign-off's equivalence under ``scan_en`` = 0). Hold stays timed in func, and shift times every scan path in full. ``scan_out`` follows the last flop of its chain and is not to be read in func (interface manual), so its setup is false there too. In the first run the top's worst path had been ``scan_out[4]`` at -28.9 ps behind an exit flop (``u_reset.rst_stage1``) whose clock came 74 ps after the mean.

The top no longer spends buffers on the scan entries in func. Counted on the routed tops as the buffers and inverters that drive the 40 partition scan entries back to the first other cell:

.. list-table::
   :header-rows: 1

   * - Layout
     - Buffers ahead of the scan entries
     - Their area
     - Largest
   * - release 1.0
     - 249
     - 29.3 um2
     - 33 BUFx12f, 50 BUFx6f
   * - run 6
     - 189
     - 15.4 um2
     - 4 BUFx8, the rest BUFx2 to BUFx5 (hold and slew)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Change
     - Top setup, hold (ps)
     - Worst path
   * - 1, 8922771
     - scan order, func scan entries false, views' minimum period, extraction and constraints as sign-off reads them, ECO margin 3 ps
     - -44.2 after the ECO (-28.4 routed), +3.7; 553 router violations after the ECO
     - ``scan_out[4]`` -28.9
   * - 2, 72d460b
     - ``scan_out`` false in func, further router calls in the ECO, the port-budget split of ``bc_in`` and ``out_ready``, bounds on the top's broadcast wire
     - -23.5, +10.5
     - ``u_egress/out_ready`` -22.3, broadcast bits -11.9 against the bounds, ``rst_n`` -17.4
   * - 3
     - without the broadcast bounds
     - -6.4, +11.3
     - ``u_egress/out_ready`` -6.5
   * - 4, 3c09e3a
     - the egress partition's clock pin delayed toward the top's mean
     - +5.1, +9.1
     - sign-off's slack check: -277.9 ps into ``u_lane2/scan_in[5]``, whose false path it did not read
   * - 5, 8826bbf
     - the partitions' ``scan_in`` pins found without the timer's ``is_hierarchical`` filter
     - +5.3, +10.1
     - sign-off's slack check passes; flat timing -6.5 ps on ``rst_n`` and -3.8 ps on ``out_ready``
   * - 6, b31e1d2
     - each reset's input delay from its clock's edge; the egress pin delayed until its registers are not before the top's mean
     - +20.8, +10.6
     - sign-off's slack check passes 36 of 36 items; flat timing meets both modes at both corners

The ECO of run 1 left 553 router violations when the router's count stopped falling, and the final stage's extraction refused the layout. The ECO now calls the router again while violations remain, the last time from fresh wires of the nets named, and fails if any are left. The bounds on the broadcast wire (port-budgets record) held the top's repairs to the lanes' input delays by field, but they missed by up to 11.9 ps and the routed top came out 17 ps worse than without them, so they were taken out again.

The egress partition's registers have a shorter insertion delay than a lane's, and the tree builder hangs every partition's clock pin on one macro tree. After the tree of run 3 they took the clock about 34 ps before the top's mean register arrival, from which ``out_ready`` counts its 330 ps, and the path into the egress partition's output registers missed by 6.5 ps. The top's clock-tree stage (``flow/esq/cts_post.tcl``) now adds delay buffers at ``u_egress/clk`` until the partition's registers, estimated midway between its view's shortest and longest clock tree path, are no longer before the top's mean. Run 6 took two buffers and left them 17.3 ps after it.

The bound on ``rst_n`` into its synchronizer (one core period) counted from the mean register, so that it also took the tree's latency of 530 to 600 ps. Flat timing, whose mean also counts the lanes' later registers, missed it by 6.5 ps on a wire of 114 ps. Each reset's input delay now counts from its clock's edge, so that the bound holds the wire alone, as the constraint's reason states.

Run 6
-----

.. code-block:: text

   routed   slow   setup     20.8 ps  hold     14.6 ps
   routed   fast   setup    174.2 ps  hold      6.3 ps
   cells added 281, resized or moved 92, nets rerouted 713
   eco      slow   setup     20.8 ps  hold     31.4 ps
   eco      fast   setup    174.2 ps  hold     10.6 ps

   FLAT TIMING MET: setup 3.2 ps, hold 23.7 ps        (func, slow)
   FLAT TIMING MET: setup 158.2 ps, hold 8.5 ps       (func, fast)
   FLAT TIMING MET: setup 4262.0 ps, hold 23.7 ps     (shift, slow)
   FLAT TIMING MET: setup 4594.8 ps, hold 8.5 ps      (shift, fast)

Sign-off's slack check on run 6 (``--only slack``) passed 36 of 36 items. The partitions of run 2, unchanged since, passed it too: the lane at +13.8 ps setup and +8.5 ps hold, the egress partition at +10.4 ps and +9.7 ps, against the final stage's +14.3 and +10.8 ps.

``make check-budgets`` still fails, on 3,724 bits against 4,486 in release 1.0 (port-budgets record).

Not checked
-----------

The runs before run 6 were not taken through sign-off beyond the slack checks named. The scan-shift simulation, equivalence and the rest of sign-off ran in the release run only (release-1.1 record).
