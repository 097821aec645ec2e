Partition routing
=================

Neither partition had been taken past global routing, because the flow stopped on the global router's overflow. This series let global routing go on with its overflow and judged each floorplan by the detailed router, from commit 354e0d8 (FAx1 barred in synthesis) onwards. The RTL is the same in every run.

The lane at its planned 189 by 165 um was tried first. Its horizontal layers were full, and the detailed router gave up after five rounds:

.. code-block:: text

   M4   549772   476504   86.67%
   M6   531230   521930   98.25%
   [WARNING DRT-9910] 35610 violations are left after 5 rounds; this layout does not close.
   Error: detail_route.tcl, 79 Design has unrouted nets.

Both partitions were then grown, the lane to 200 um of height and the egress partition to 121 um of width and the lanes' new height, and the top's die with them (557.5 by 469.1 um). The lane then routed apart from 1,057 violations, all at the pins of two token-bucket memories (x = 97.3 and 122.0 um): metal spacing, end-of-line and corner spacing between the router's M4 ends and the memory's own M4 supply stripes, 48 nm inside its edge. Two more runs showed that it depends on where the M5 tracks fall. A bucket whose pin column an M5 track crosses gets its vias on the pins, and their M4 enclosure meets the stripes; a bucket whose pin edge sits a quarter of an M5 pitch east of a track is clean. The buckets now face west, each with a channel of its own, and their x is snapped to that phase.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, size
     - Global route usage (worst layer)
     - Global overflow
     - Router violations
   * - planned
     - lane, 189 x 165 um
     - 77.8% (M6 98.3%)
     - 117,875
     - 35,610 and unrouted nets
   * - grown
     - lane, 189 x 200 um, buckets in facing pairs
     - 56.5% (M6 79.1%)
     - 5,294
     - 1,057, at two buckets' pins
   * - grown, buckets on phase
     - lane, 189 x 200 um
     - 56.8% (M6 78.7%)
     - 6,439
     - 0
   * - grown
     - egress, 121 x 464 um
     - 44.0% (M3 63.4%)
     - 70,020
     - 0

The egress partition's global overflow sits at the four lane streams' 3,480 pins on its west edge (tightest area at x = 6.8 um), which the detailed router cleared in three rounds.

.. image:: images/routed_esq_lane.png
   :width: 300

.. image:: images/routed_esq_egress.png
   :width: 120

Both partitions then ran through the final stage, GDS and their views (one session a corner) on commit e6154a8. The final reports give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Egress
   * - utilization after routing (target)
     - 56% (62%)
     - 33% (64%)
   * - router violations
     - 0
     - 0
   * - worst setup slack, TNS
     - -120.1 ps, -627.8 ns
     - -348.0 ps, -362.5 ns
   * - worst hold slack
     - -12.5 ps
     - +2.7 ps
   * - worst setup path
     - ``u_rewrite.window`` to ``u_rewrite.hold_window``
     - ``lane2_in`` to ``u_merge.merge_data``
   * - worst hold path
     - ``bc_in`` to ``u_input.in_data``
     - inside ``u_reset``

The top was then placed against the routed partitions' views, and its clock tree kept the partitions' clock pins on the tree, which the tree builder balanced by the views' insertion delay (top registers from 238 to 575 ps, the lanes' clock pins at about 237 ps ahead of their own 365 ps trees). After the tree and repair the worst setup slack was -1,037 ps (TNS -2,991 ns), from lane 0's clock through lane 1's pass-through to ``u_egress/lane0_in``, and hold was +0.9 ps. Global routing of the top overflowed badly:

.. code-block:: text

   Total   11020915   4398291   39.91%   18 / 28 / 591319
   [INFO GRT-9011] Tightest area (432.1, 264.5) (434.3, 266.8) um: 1072% of what detailed routing can fill; 26.4% of the die is above 100%.

The overflow sits in the 12 um channels beside the lanes (x from 220 to 240 um and from 420 to 440 um), which the feedthrough and stream buses cross. The run was stopped there, and the top's flow now stops at global routing, which it does not pass.

The routed lane of this series then went through a whole sign-off run (``signoff run signoff/esq_lane.toml``, 59 minutes, most of it in the clock checks). It failed, which is the first such report of a routed level:

.. code-block:: text

   FAIL  structure    47 unread inputs not listed under [[allow]]: cxr_in[18] ... (the reserved context bits and pv_in[1])
   FAIL  electrical   1842 ports meet logic with no buffer or pad between: bc_in[100] ...
   FAIL  slack        setup/func/SS: -0.099768 ns, u_bank.u_policer.g_memory[0].u_bucket.u_macro/rdata_out[35] to u_bank.u_policer.b2_elapsed[7]
                      output_setup/func/SS: -0.065823 ns, u_bank.u_context.outgoing[121] to cxb_out[121]
                      hold/func/FF: -0.010998 ns, bc_in[594] to u_input.in_data[466]
   FAIL  clocks       port_skew/func/SS/clk: 0.043739 ns (at most 0.03705); slew/func/TT: 81.809 ps (at most 60), 209 of 13426 pins
   FAIL  gatesim      10 of 20: the egress merge's assertion fired at time 0 in every run of the synthesized lane
   FAIL  ir           drop/VDD: 1.8951 % (at most 1), at u_bank.u_policer.g_memory[1].u_bucket.u_macro
   PASS  drc, lvs, routing, equiv, rtl, crossings, coverage, bench, power, sdc, constrained, grid, macros, placement

The unread inputs are the reserved context bits and the verdict's exceed flag, now listed with their reasons. The gate-level runs start every register at a random value, so the assertion saw random lane outputs before the first reset; the egress partition's assertions now wait for it (not run again). The others stand in the pending list. The top was not run, because it has no routed layout.

The egress partition's whole run on the same commit (``--record``, 54 minutes) passed 24 checks, clocks, IR drop and gate-level simulation among them, and failed two:

.. code-block:: text

   FAIL  structure    52 unread inputs: lane0_in[34] ... (replaced, payload, l3_type and l4_type of each lane stream)
   FAIL  slack        setup/func/SS: -0.33859 ns, lane2_in[499] to u_merge.merge_data[402]; 2296 of 29122 endpoints miss
                      output_setup/func/SS: -0.042517 ns, u_config.cfg_rdata[15] to cfg_rdata[15]

Its figures are the first rows of ``runs/signoff.csv``, which the command wrote. They come from the RTL before the merged timing changes, so the next whole run will differ from them by more than the record check's 2% and must be recorded again.

With the RTL and flow changes of the lane-timing and egress-timing runs merged, the CI flow from an empty build (35 minutes in all) gave these figures, which the pending list quotes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Egress
     - Top
   * - placed utilization
     - 53.4%
     - 31.2%
     - 82.9%
   * - placed worst setup slack
     - +7.9 ps
     - -119.4 ps
     - -1,883 ps
   * - router violations
     - 0
     - 0
     - not routed
   * - worst setup slack, TNS (final report)
     - -34.2 ps, -4.4 ns (``bc_in`` to ``bc_out``)
     - -383.8 ps, -155.5 ns (``lane0_in`` to ``u_merge``)
     - -1,203 ps after the tree
   * - worst hold slack
     - -6.2 ps (``bc_in``)
     - +2.5 ps
     - +0.4 ps after the tree
   * - global routing overflow
     - 9,832, cleared
     - 61,596, cleared
     - 563,807

The lane's remaining misses are all on its feedthrough and output ports. The egress partition's worst path grew from -348 ps, because its four lane streams now enter along 464 um of edge and meet at one merge register, 570 ps of wire and buffers away from the farthest pins.

The lane's IR drop was 1.90% against its 1.0% share, worst at the token-bucket memories, whose M4 supply stripes met the core's M5 straps only once or twice each at the 5.4 um pitch. The buckets now have a supply grid of their own with M5 pairs at a quarter of that pitch, kept 1.5 um clear of the pin edge. With it, on the merged RTL, ``signoff run --only ir`` gave 0.92% on VDD and 0.89% on VSS, worst now among the cells at (134.6, 46.2) um, and the routed lane's final report moved to -37.0 ps setup and -6.6 ps hold. The egress partition's memories keep the grid they had.

The grown floorplan misses the utilization targets and the die's 1.3:1, so it stands only until the bus change that the specification proposes (section Planned change of the buses) takes the feedthroughs out of the lanes. The timing misses are the partitions' own, and the RTL changes for them are under way. Not run in this series: detailed routing of the top.
