Partition congestion
====================

Both partitions failed global routing in the partition-placement run. This series changed only the floorplans (pins and memories), ran placement, clock tree and global routing for each attempt, and judged each attempt by the router's usage and overflow. No detailed routing was run. Layer adjustments for the router were tried and left out of the committed flow, because at this overflow they only hide the shortfall.

.. image:: images/esq_lane_congestion.png
   :width: 320

The lane's congestion map above is the final floorplan (yellow at 100% of the routable tracks, dark red at 300%, memories outlined with their pin edges in blue). The hot spot is the north-east corner of the context row, and the band above the row carries the window datapath and the pass-through.

.. list-table:: lane, 189 x 165 um, one netlist
   :header-rows: 1

   * - Attempt
     - Change
     - Usage
     - Worst layer
     - Overflow
     - Placed WNS (ps)
   * - before
     - ten memories in a row along the south edge
     - 84.7%
     - M6 111.4%
     - 224,810
     - -765
   * - L2
     - pt and lo_out on pairs of M6 tracks, bc on M4 along the north edge
     - 82.2%
     - M6 108.1%
     - 191,769
     - -530
   * - L4
     - bank at y 12, staging ring at the bottom
     - 77.4%
     - M6 99.6%
     - 136,141
     - -335
   * - L5
     - contexts at the west edge, buckets in one row
     - 77.5%
     - M6 99.0%
     - 113,745
     - -313
   * - V5 (committed)
     - L5 with 8 and 6 um channels
     - 76.1%
     - M6 97.0%
     - 100,015
     - -346

.. list-table:: egress, 67.4 x 394.9 um
   :header-rows: 1

   * - Attempt
     - Change
     - Usage
     - Worst layer
     - Overflow
     - Placed WNS (ps)
   * - before
     - templates in one column at the middle
     - 100.1%
     - M5 141.5%
     - 638,806
     - -487
   * - E2
     - templates in two stacks at the ends
     - 96.8%
     - M3 122.4%
     - 398,202
     - -344
   * - final (committed)
     - E2 with the lane pin plan
     - 92.6%
     - M3 118.2%
     - 362,911
     - -218

The floorplan alone cannot make either partition route at its utilization target. The router reports 5,244 nets across x = 86.1 um of the lane against 4,068 tracks, and the pass-through alone is 22% of the lane's horizontal wire. In the egress the merge inputs take 26% of the vertical wire. Sized up with the same floorplans, the lane routes at about 200 um of height (53% utilization) and the egress at about 121 um of width (37%), a die of about 557 by 470 um.

A trial on a scratch copy of the RTL narrowed the lane output to 80-byte beats (640 data bits, which the 160-byte rewrite register allows) and merged the west lane's output into the east lane's pass-through, so that one stream per row enters the egress partition. It cut the overflow by 38% in the lane and 46% in the egress, which is not enough alone. The next step is to take the pass-through and the ingress broadcast out of the lanes as well, which needs a change of the plan and its review.

After this series the egress partition was widened to 72.1 um, because its cells grew 27% from synthesis to placement. It then placed at 62.5% against its 64% target.
