Buses along the spine
=====================

The partitions had been grown until they routed, because the ingress broadcast and the west lanes' outputs fed through the lanes and the egress partition took four lane streams on its west edge (partition-routing run). The top's global routing still overflowed by 563,807 tracks in the 12 um channels that these buses crossed. This run builds the change of the buses that the specification now describes: every lane takes the broadcast and drives its output on its spine-facing edge, the top merges the facing lanes with OR gates in the spine and the two pair streams beside the egress partition, and the egress partition takes one stream. No bus crosses a lane or a channel.

Changes
-------

- RTL: the lanes lose ``bc_out``, ``pt_in`` and ``pt_out``, the egress partition's four stream inputs become one ``lane_in`` of 854 bits and its merge a plain input register, and the lane descriptor drops the four fields that the egress partition never read (52 unread inputs in its earlier sign-off run). The top's pair streams carry a keep attribute, because synthesis had folded all four lane outputs into one OR4 a bit (872 of them), which would have run two lane buses along the spine. The broadcast's info field is cut to the 74 bits of ``in_desc`` that a lane reads, after the lane's sign-off run found bits 74 to 127 unread. The one-lane-at-a-time assertion moves to the top.
- Constraints: the lane output leaves by 139 ps (580 ps output delay) and the egress partition's stream input has 540 ps, so the top has about 400 ps for the spine and two OR gates.
- Floorplan: lanes 209.952 by 149.952 um with every port on the spine-facing edge, the spine 122 um high, and the die 568.84 by 426.88 um (1.33:1). The egress partition was planned 66.96 um wide and is built 86.4 um wide (below). The strip east of it is 8 um wide instead of 4, because the top's 832 output port buffers crowded the 4 um strip to 324% of its tracks at global routing.
- Scan at the top: each chain leaves ``scan_in`` through half of the top's own flops of its slice, runs through the partitions' chains at its far end and comes back through the other half to ``scan_out``. From the egress partition straight to ``scan_out`` it had missed by 313 ps placed, and from ``scan_in`` straight into lane 0 by 206 ps routed. The flow times ``scan_en`` at the top against the shift period, since no mode times it at the core period and the partitions' views already spend a core period on their own ``scan_en`` trees.
- The top places at a density of 0.40, since at 0.55 the configuration controller, the APB side and the crossbar stood at 68% cell density at the mouth of the channel between lanes 2 and 3, where the clock, APB and scan wires rise to the spine, and the detailed router stalled there at about 200 violations.

The lane's floorplan and its closure are in the lane-buses run, the egress partition's trial at 67 um in the egress-buses run.

The spine
---------

A trial of the top against placed partition views came first (commit 118964d). Its global routing overflowed by 32,489 tracks with the 4 um strip east of the egress partition, nearly all of it in that strip and over the egress partition beside it, and by 2,149 tracks with the 8 um strip, with no edge short of tracks. The spine itself was below capacity. The detailed router then finished with no violation in about 8 minutes at 6 threads.

.. code-block:: text

   4 um strip   [INFO GRT-9011] Tightest area (538.1, 141.4) (540.4, 143.6) um: 324% of what detailed routing can fill; 1.0% of the die is above 100%.
   8 um strip   M4   2095412   625202   29.84%   3 /  0 / 639
                M6   1352429   480062   35.50%   2 /  0 / 613
                Total  13896170  2687192  19.34%   8 /  6 / 2149

The placed stream from lane 0 through both OR gates into ``u_egress/lane_in`` had +68 to +79 ps of slack in the same trial, which answers the budget question of the fourth review round (P2).

The egress partition
--------------------

At 66.96 um the egress partition placed at 62.3% with +25.1 ps, but its global routing overflowed by 126,538 tracks on M3 and M5: about 2,900 nets cross the middle of its strip, against about 2,360 vertical tracks (egress-buses run). At 86.4 um it routes with no router violation:

.. list-table:: egress partition at 86.4 um
   :header-rows: 1

   * - Commit
     - Placed
     - Router violations
     - Final report, setup and hold (ps)
   * - 0f49572
     - 47.5%, +52.0 ps
     - 0
     - -19.9, +4.4
   * - 0f49572 with the ECO stage
     - 47.5%
     - 0
     - -5.5, +5.4
   * - 43b08a3, repairs keep 15 ps in hand
     - 47.5%
     - 0
     - +4.1, +2.0

The 86.4 um width misses the utilization target of 64% (listed).

The lane
--------

The lane's whole sign-off run (``signoff run signoff/esq_lane.toml --record``, 30 minutes, layout of commit 58589f5 with the checksum fix) passed 23 checks, among them clocks, IR drop, gate-level simulation, LVS and DRC, which had failed or not run before:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 35 s
           fail unread_input: 54 unread inputs not listed under [[allow]] what = "unread_input": bc_in[100], bc_in[101], ...
   OPEN  electrical   11 of 13 items passed, 308 s
           fail slew/func/SS: 19 pins over; worst hold19654/Y 0.4281 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 311 s
           fail hold/func/FF: -0.00102 ns (at least 0), u_bank.u_context.outgoing[243]$_DFF_P_/QN to u_bank.u_config.context_assembly[236]$_DFFE_PP_/SI
   PASS  ir           2 of 2 items passed, 1088 s
   FAIL  clocks       10 of 11 items passed, 1788 s
           fail pending/*: nothing fails under the pending row esq_lane:clocks: remove the row
   SIGNOFF FAIL esq_lane (not signed off): 23 passed; failed: structure, clocks, record; open: slack, electrical

Clocks and record failed only because their pending rows named nothing that failed, and those rows are gone. The unread broadcast bits are cut from the RTL since. The slew misses were on hold buffers of an earlier lane floorplan, which the lane-buses run replaced (its own ``--only slack,electrical`` run passed every item). Its figures are in ``runs/signoff.csv``.

The top
-------

Against the routed partitions' views, the top's first routed layout missed by 206 ps on ``scan_in`` into lane 0 and by up to 76 ps on the lane stream, the copy reports and the broadcast, and its detailed router stalled near 200 violations at the mouth of the channel between lanes 2 and 3. The scan chain order, the flow's bound on ``scan_en`` and the lower placement density (above) followed from those paths, one at a time. At commit 43b08a3 every level routes with no router violation, and the ECO stage mends the top's last 18.9 ps:

.. code-block:: text

   routed   slow   setup    -18.9 ps  hold     23.6 ps
   routed   fast   setup    154.3 ps  hold      5.5 ps
   cells added 34, resized or moved 36, nets rerouted 143
   eco      slow   setup      2.5 ps  hold     25.4 ps
   eco      fast   setup    154.2 ps  hold      7.3 ps
   PASS   violations     none
   PASS   setup          worst 2.5 ps, TNS 0.0 ns
   PASS   hold           worst 17.7 ps
   ROUTE CHECK PASS esq

Timed with the functional constraints (``scan_en`` held at 0) and the routed wires at the slow corner, the top has no failing endpoint. The picture (``runs/images/esq_routed.png``) shows the routed top without its signal wires.

The top's whole sign-off run
----------------------------

``signoff run signoff/esq.toml --record`` on the top of commit 43b08a3 (67 minutes, most of it in DRC and LVS) passed 22 checks, among them bench, gate-level simulation, coverage, mutants, electrical, clocks, the timing constraints, routing, IR drop, power and LVS. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  structure    fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_5, scan_lockup_5_1, scan_lockup_6, scan_lockup_6_1
   FAIL  crossings    fail unlisted/func: 91 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_reset.u_apb_sync.stage1 (apb_clk), ...
   FAIL  slack        fail setup/func/SS: -0.009498 ns (at least 0), scan_in[4] to u_apb.access_address[17]$_DFFE_PP_/SI; 3 of 19958 endpoints miss
                      fail hold/shift/SS: -0.29999 ns (at least 0), u_apb.held_address[1]$_DFFE_PP_/QN to u_apb.access_address[1]$_DFFE_PP_/D; 51 of 19958 endpoints miss
   FAIL  equiv        fail macros: 8 of 4894 macro inputs differ from the synthesised netlist: u_lane0/scan_in[0], ...
   FAIL  rtl          fail macros: 8 of 4894 macro inputs differ from the RTL: u_lane0/scan_in[0], ...
   PASS  clocks       16 of 16 items passed, 950 s
   PASS  ir           2 of 2 items passed, 1193 s
   PASS  lvs          7 of 7 items passed, 2813 s
   FAIL  drc          fail rule/V6.S.1-2-3: 82985 of 'Min. spacing between V6 : 45nm' at (241.89, 163.89) in esq, ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   FAIL  levels       fail esq_lane: no run of its own has judged this GDS
   SIGNOFF FAIL esq (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, drc, slack, levels

What was done about each, and what stays open:

- structure: the lockup latches are listed since, and ``--only structure`` then passed on the same layout.
- crossings: every crossing is listed since with its scheme and reason. One more item then failed, because the chain ran from the first stage of the APB reset synchronizer into a lockup latch. The stitch now keeps each synchronizer's second stage right after its first in the chain (seen in the placed layout of the next run), which no whole run has judged yet.
- slack: the three scan paths missed by 9.5 ps where the final report had read +2.5 ps, so the top's repairs keep 15 ps in hand since (final report +25.7 ps). The shift-mode hold misses are on the functional paths from the APB side's held registers to the core's, which shift mode times between its two 10 ns clocks as if they were one domain. They stay open.
- equiv and rtl: the stitch feeds lane 0's scan inputs from the top's own flops, while the RTL feeds them from ``scan_in``. The command's inserted ports take ports only, so this stays open until the chain keeps the RTL's entry into the partitions.
- drc: the V6 spacing markers lie in the top's supply grid. The grid is not changed in this run.
- levels: the partitions' own sign-off runs must judge the same GDS that the top merges.

The lane's second whole sign-off run
------------------------------------

On the final RTL and layout (commit c2b439e, with the broadcast cut and the ECO stage), ``signoff run signoff/esq_lane.toml --record`` passed 25 checks, slack among them with +31.9 ps of setup and +5.1 ps of hold, and IR drop at 0.77% (VDD) and 0.71% (VSS):

.. code-block:: text

   FAIL  structure    fail pending/*: nothing fails under the pending row esq_lane:structure: remove the row
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst hold17714/Y 0.3784 ns (at most 0.32)
   SIGNOFF FAIL esq_lane (not signed off): 25 passed; failed: structure; open: electrical

The structure row is gone with it, and the one slew miss on a hold buffer stays listed.

The egress partition's whole sign-off run
-----------------------------------------

``signoff run signoff/esq_egress.toml --record`` on the egress partition at 86.4 um (layout of commit c2b439e, 20 minutes) passed 24 checks, among them clocks, DRC, LVS, IR drop, equivalence and gate-level simulation, and setup with +12.2 ps:

.. code-block:: text

   FAIL  structure    fail pending/*: nothing fails under the pending row esq_egress:structure: remove the row
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_in[237]
   OPEN  slack        fail hold/func/SS: -0.004075 ns (at least 0), lane_in[111] to u_merge.merge_data[27]$_DFF_P_/D; 3 of 29514 endpoints miss
                      fail hold/func/FF: -0.000952 ns (at least 0), lane_in[741] to u_merge.merge_data[657]$_DFF_P_/D; 20 of 29514 endpoints miss
   SIGNOFF FAIL esq_egress (not signed off): 24 passed; failed: structure, electrical; open: slack

The 52 unread descriptor inputs of its earlier run are gone with the merged stream, so that row is removed. The hold misses are on the stream input register, whose input delay is 0, and stay open with the port without a buffer.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``) timed the whole design flat, the top's routed netlist with the partitions' routed netlists and each level's extracted parasitics, with propagated clocks (layouts of commit c2b439e, the top placed against the partitions' views of its own build). It first stopped because the partitions' SLVT cells had no library in its list, which now holds all three thresholds.

.. list-table:: flat timing, worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, slow
     - +19.8
     - +17.7
   * - func, fast
     - +160.1
     - +5.5
   * - shift, slow
     - +4,478.1
     - -260.0 (48 endpoints)
   * - shift, fast
     - +4,701.8
     - -169.3

The shift-mode hold misses are the same functional paths from the APB side's registers into the core's as in the top's sign-off run, which shift mode times between its two clocks as one domain.

Not run
-------

The top's whole sign-off run again after the changes above is not part of this record.
