Runs
====

Each row is a run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with the constraints of the run's commit, and estimate figures rest on the SRAMs' typical-only models. Overflow is the global router's share of the die above what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first-synthesis
     - lane
     - synthesis
     - -132 (before buffering)
     -
     -
     -
     -
     - 7,831 (51,942 cells)
   * - first-synthesis
     - egress
     - synthesis
     - -132 (before buffering)
     -
     -
     -
     -
     - 8,895 (59,808 cells)
   * - first-synthesis
     - top
     - synthesis
     - -47 (before buffering)
     -
     -
     -
     -
     - 3,490 (21,168 cells)
   * - partition-placement
     - lane
     - placement, tree, global route failed
     - -765 placed, -174 after tree
     - -965 placed
     - -0.1 after tree
     - 64% of the die
     - not run
     - 30,384 core, 63.8%
   * - partition-placement
     - egress
     - placement, tree, global route failed
     - -475 placed, -227 after tree
     - -1,978 placed
     - +0.8 after tree
     - 78% of the die
     - not run
     - 25,609 core, 68.8%
   * - top-floorplan
     - top
     - placement
     - not meaningful (views of unclosed partitions)
     -
     -
     - not run
     - not run
     - 201,400 die
   * - partition-congestion
     - lane
     - placement, tree, global route failed
     - -346 placed
     - -383 placed
     -
     - 100,015 tracks
     - not run
     - 30,384 core, 64.0%
   * - partition-congestion
     - egress
     - placement, tree, global route failed
     - -218 placed
     - -396 placed
     -
     - 362,911 tracks
     - not run
     - 25,609 core, 67.1%
   * - mutants-part-select
     - top, lane
     - mutants check stopped before drawing
     -
     -
     -
     -
     -
     -
   * - ci-placement
     - lane
     - placement, tree, global route failed
     - -310 placed, -78 after tree
     - -132 placed
     - +0.8 after tree
     - 104,768 tracks
     - not run
     - 30,384 core, 65.3%
   * - ci-placement
     - egress
     - placement, tree, global route failed
     - -125 placed, -128 after tree
     - -28 placed
     - +2.2 after tree
     - 720,510 tracks
     - not run
     - 27,474 core, 62.5%
   * - ci-placement
     - top
     - placement
     - -1,269 (views of unclosed partitions)
     - -1,898
     - +12.7 placed
     - not run
     - not run
     - 203,300 die
   * - lane-timing
     - lane
     - placement, tree
     - +8.1 placed, -33.6 after tree (bc_out)
     - 0 placed, -13.6 after tree
     - +0.8 after tree
     - not run
     - not run
     - 30,384 core, 64.8%
   * - partition-routing
     - lane
     - routed, GDS, views
     - -120.1
     - -627.8
     - -12.5
     - 6,439 tracks, cleared
     - 0
     - 37,696 core, 56%
   * - partition-routing
     - egress
     - routed, GDS, views
     - -348.0
     - -362.5
     - +2.7
     - 70,020 tracks, cleared
     - 0
     - 56,330 core, 33%
   * - partition-routing
     - top
     - tree; global route failed
     - -1,037 after tree
     - -2,991
     - +0.9
     - 591,319 tracks
     - not run
     - 261,530 die
   * - egress-timing
     - egress
     - placement, tree
     - -68 placed, +0.8 after tree
     - -3.2 placed
     - +6.3 after tree
     - not run
     - not run
     - 27,474 core, 62.4%
   * - partition-routing, merged RTL
     - lane
     - routed, GDS, views
     - -34.2
     - -4.4
     - -6.2
     - 9,832 tracks, cleared
     - 0
     - 36,834 core, 53.4% placed
   * - partition-routing, merged RTL
     - egress
     - routed, GDS, views
     - -383.8
     - -155.5
     - +2.5
     - 61,596 tracks, cleared
     - 0
     - 56,330 core, 31.2% placed
   * - partition-routing, merged RTL
     - top
     - tree; global route failed
     - -1,203 after tree
     -
     - +0.4
     - 563,807 tracks
     - not run
     - 261,530 die
   * - routed-eco
     - lane
     - routed, ECO, GDS
     - +7.2
     - 0
     - -1.0 before the ECO, +6.9 after
     - 4,431 tracks, cleared
     - 0
     - 30,689 core, 64.5% placed
   * - lane-buses
     - lane
     - routed, GDS, views
     - +17.6
     - 0
     - +2.1
     - 1,606 tracks, cleared
     - 0
     - 30,689 core, 63.9% placed
   * - egress-buses
     - egress at 67 um
     - global route failed
     - +25.1 placed, -28.5 at global route
     - 0 placed
     - +7.6 after tree
     - 126,538 tracks
     - not run
     - 28,258 die, 62.3% placed
   * - buses
     - lane
     - routed, ECO, GDS, views
     - +23.2
     - 0
     - +4.3
     - 2,143 tracks, cleared
     - 0
     - 30,689 core, 63.9% placed
   * - buses
     - egress at 86.4 um
     - routed, ECO, GDS, views
     - +4.1
     - 0
     - +2.0
     - 3,023 tracks, cleared
     - 0
     - 35,345 core, 47.5% placed
   * - buses
     - top
     - routed, ECO, GDS
     - +2.5 (flow), -9.5 in sign-off
     - 0 (flow)
     - +17.7 (flow)
     - 340 tracks, cleared
     - 0
     - 242,827 die
   * - mutant-survivors
     - lane, top, egress
     - mutants check, five lane survivors with no effect at the ports, then the SRAM assertions and a checksum case (lane 29 of 30)
     -
     -
     -
     -
     -
     -
   * - closure
     - lane
     - routed, ECO, GDS, views, sign-off PASS
     - +24.6 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 2,143 tracks, cleared
     - 0
     - 30,689 core, 63.9% placed
   * - closure
     - egress at 86.4 um
     - routed, ECO, GDS, views, sign-off PASS
     - +24.0 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 3,941 tracks, cleared
     - 0
     - 35,345 core, 47.5% placed
   * - closure
     - top
     - routed, ECO, GDS, sign-off (IR drop missed)
     - +37.6 placed, +10.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 1,214 tracks, cleared
     - 0
     - 242,827 die
   * - top-grid
     - top
     - routed, ECO, GDS, sign-off of power, IR, grid and routing
     - +5.5 (flow)
     - 0
     -
     - cleared
     - 0
     - 242,827 die
   * - port-budgets
     - lane, port paths under the derived delays
     - routed partitions timed again
     - -125.9 (``bc_in``)
     -
     - +20.8
     -
     -
     -
   * - port-budgets
     - egress, port paths under the derived delays
     - routed partitions timed again
     - -75.8 (``cfg_in``)
     -
     - +9.4
     -
     -
     -
   * - egress-area
     - egress, stream in output order, 67 um
     - global route failed
     - +14.0 placed, -163.2 at global route
     - 0 placed
     - +6.2 after tree
     - 256,579 tracks
     - not run
     - 28,245 die, 62.0% placed
   * - egress-area
     - egress at 95 by 286 um
     - global route failed
     - +41.6 placed, -106.3 at global route
     - 0 placed
     - +6.7 after tree
     - 46,687 tracks
     - not run
     - 27,207 die, 63.8% placed
   * - egress-area
     - egress at 117 by 233 um, template pairs
     - global route
     - +39.5 placed, -54.0 at global route
     - 0 placed
     - +6.0 after tree
     - 9,290 tracks
     - not run
     - 27,121 die, 63.1% placed
   * - egress-area
     - egress at 117 by 233 um, pairs east of the centre
     - routed, 5,700 violations left
     - +42.3 placed, -6.9 at global route
     - 0 placed
     - +7.1 after tree
     - 15,752 tracks
     - 5,700
     - 27,121 die, 63.4% placed
   * - egress-area
     - egress at 117 by 233 um, template column
     - routed, ECO, final, sign-off slack and electrical
     - +17.7 (flow), +15.9 (sign-off)
     - 0
     - +10.4 (flow), +10.3 (sign-off)
     - 129 tracks, cleared
     - 0
     - 27,121 die, 63.0% placed
   * - egress-area
     - egress at 66.96 um, empty floorplan with the grid, wires across it counted
     - floorplan, router capacity across cuts (2,133 tracks across the strip)
     -
     -
     -
     -
     - not run
     - 28,245 die
   * - release-1.0
     - lane
     - routed, ECO, GDS, views, sign-off PASS
     - +22.2 (flow), +32.2 (sign-off)
     - 0
     - +8.6 (flow), +8.4 (sign-off)
     - 187 tracks, cleared
     - 0
     - 31,483 die, 66.7% (sign-off)
   * - release-1.0
     - egress at 86.4 um
     - routed, ECO, GDS, views, sign-off OPEN (die-area goal)
     - +24.2 (flow), +20.9 (sign-off)
     - 0
     - +10.7 (flow), +10.5 (sign-off)
     - 1,905 tracks, cleared
     - 0
     - 36,446 die, 49.1% (sign-off)
   * - release-1.0
     - top
     - routed, ECO, GDS, sign-off (slack missed)
     - +3.3 (flow), -6.2 (sign-off)
     - 0
     - +8.2 (flow), +7.1 (sign-off)
     - 260 tracks, cleared
     - 0
     - 242,827 die
   * - closure-1.1
     - top, run 1 (scan order, scan entries false)
     - routed, ECO with 553 router violations
     - -44.2 (ECO)
     - -
     - +3.7
     - -
     - 553
     - -
   * - closure-1.1
     - top, run 2 (port figures, broadcast bounds)
     - routed, ECO, final
     - -23.5
     - -
     - +10.5
     - -
     - 0
     - -
   * - closure-1.1
     - top, run 6 (resets from the clock edge, egress clock pin delayed)
     - routed, ECO, final, sign-off slack, flat timing
     - +20.8 (flow), sign-off slack pass
     - 0
     - +10.6
     - cleared
     - 0
     - 242,827 die
   * - release-1.1
     - lane
     - routed, ECO, GDS, views, sign-off PASS
     - +14.3 (flow), +13.8 (sign-off)
     - 0
     - +8.5 (flow), +8.5 (sign-off)
     - 1,859 tracks, cleared
     - 0
     - 31,483 die, 64.5% placed, 67.0% (sign-off)
   * - release-1.1
     - egress at 86.4 um
     - routed, ECO, GDS, views, sign-off OPEN (die-area goal)
     - +10.8 (flow), +10.4 (sign-off)
     - 0
     - +9.7 (flow), +9.7 (sign-off)
     - 25,481 tracks, cleared
     - 0
     - 36,446 die, 48.0% placed, 49.8% (sign-off)
   * - release-1.1
     - top
     - routed, ECO, GDS, sign-off FAIL on levels (open with the lane's report)
     - +2.9 (flow), +2.3 (sign-off)
     - 0
     - +9.2 (flow), +9.2 (sign-off)
     - 635 tracks, cleared
     - 0
     - 242,827 die, 70.5% placed
   * - release-1.2
     - lane
     - routed, ECO, GDS, views, sign-off PASS, release bars PASS
     - +10.5 (flow), +10.2 (sign-off)
     - 0
     - +7.8 (flow), +7.8 (sign-off)
     - cleared
     - 0
     - 31,483 die, 64.7% placed, 67.0% (sign-off)
   * - release-1.2
     - egress at 86.4 um
     - routed, ECO, GDS, views, sign-off OPEN (die-area goal)
     - +10.9 (flow), +12.6 (sign-off)
     - 0
     - +10.7 (flow), +10.7 (sign-off)
     - cleared
     - 0
     - 36,446 die, 47.9% placed, 49.6% (sign-off)
   * - release-1.2
     - top
     - routed, ECO, GDS, sign-off OPEN (levels from the egress partition, die-area goal)
     - +7.3 against budget views (flow), +22.5 (sign-off)
     - 0
     - +4.0 (flow), +7.6 (sign-off)
     - cleared
     - 0
     - 242,827 die, 70.5% placed
   * - lane-mend (first form)
     - lane
     - routed, ECO, GDS in a working build
     - +0.9 (flow)
     -
     - +4.9 (flow)
     - not read
     - not read
     - 8,450.9 synthesized (55,929 cells), 65.3% placed
   * - lane-mend (masks after the rotation)
     - lane
     - placed in a scratch build
     -
     -
     -
     -
     -
     - 8,394.0 synthesized, 65.21% placed
   * - release-1.3
     - lane
     - routed, ECO, GDS, views, sign-off FAIL (time-out of the constraints' audit), run again
     - +13.9 (flow), +4.2 (sign-off)
     - 0
     - +10.0 (flow), +9.9 (sign-off)
     - cleared
     - 0
     - 31,483 die, 8,352.8 synthesized (54,860 cells), 65.04% placed
   * - release-1.3
     - egress at 86.4 um
     - routed, ECO, GDS, views, sign-off OPEN (die-area goal)
     - +12.5 (flow), +12.6 (sign-off)
     - 0
     - +9.4 (flow), +10.7 (sign-off)
     - cleared
     - 0
     - 36,446 die, 47.9% placed
   * - release-1.3
     - top
     - routed, ECO, GDS, sign-off stopped with 24 checks passed (routing, DRC and LVS not finished)
     - +11.7 against budget views (flow), +42.6 (sign-off)
     - 0
     - -0.8 against budget views (flow), +8.4 (sign-off)
     - cleared
     - 0
     - 242,826 die, 70.5% placed
   * - release-1.4
     - lane
     - routed, ECO, GDS, views, sign-off PASS
     - +4.2 (flow's final timing, +4.9 in the stock finish report), +3.7 (sign-off)
     - 0
     - +7.8 (flow's final timing), +8.4 (sign-off)
     - cleared
     - 0
     - 31,483 die, 31,074 core, 8,352.8 synthesized (54,860 cells), 64.31% placed
   * - release-1.4
     - egress at 86.4 um
     - routed, ECO, GDS, views (the layout of release 1.3), sign-off OPEN (die-area goal)
     - +10.9 (flow's final timing, +12.5 in the stock finish report), +12.6 (sign-off)
     - 0
     - +10.7 (flow's final timing), +10.7 (sign-off)
     - cleared
     - 0
     - 36,446 die, 47.9% placed
   * - release-1.4
     - top
     - routed, ECO, GDS, sign-off OPEN (levels and die-area goal), DRC, LVS and routing checks pass
     - +1.6 against budget views (flow's final timing, -2.4 in the stock finish report), +32.8 (sign-off)
     - 0
     - +8.9 against budget views (flow's final timing), +8.9 (sign-off)
     - cleared
     - 0
     - 242,826 die, 70.5% placed
