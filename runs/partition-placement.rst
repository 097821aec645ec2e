Partition placement
===================

Both partitions were floorplanned, placed, given clock trees and sent to global routing with the first synthesized netlists, the scan chains stitched and the constraints of the plan.

.. image:: images/esq_lane_place.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Egress
   * - core
     - 188.8 x 165.1 um
     - 67.4 x 394.9 um
   * - placed utilization (target)
     - 63.8% (62%)
     - 68.8% (64%)
   * - placed WNS, TNS
     - -765 ps, -965 ns
     - -475 ps, -1,978 ns
   * - after the tree and repair: WNS, hold
     - -174 ps, -0.1 ps
     - -227 ps, +0.8 ps
   * - global routing usage, worst layer
     - 80%, M6 107%
     - 99%, M3 143% and M5 140%
   * - die above what detailed routing fills
     - 64%
     - 78%

Global routing failed in both. In the lane the router reports::

    [WARNING GRT-1285] 5703 nets must cross the edge of the area from (0.0, 0.0) to (99.8, 165.1) um,
    but at these settings the router counts 3611 tracks across it
    [INFO GRT-9011] Tightest area (98.0, 14.8) (100.3, 17.1) um: 239% of what detailed routing can fill

All ten lane macros stand in one row along the south edge, and the context memories are 84 um tall, so a vertical cut through that row keeps its M2 to M4 tracks over only half of the lane's height. The bc and pt feedthroughs take 1,513 of the 5,703 nets, and the lane's own window datapath crosses the lane beside them.

In the egress partition::

    [WARNING GRT-1285] 6784 nets must cross the edge of the area from (0.0, 136.2) to (67.4, 233.7) um,
    but at these settings the router counts 3020 tracks across it
    [INFO GRT-9011] Tightest area (31.9, 131.1) (34.2, 133.4) um: 498% of what detailed routing can fill

The four lane streams (867 bits each) enter on the west edge at the heights of the lane pins they face, and all meet at the merge beside the template column in the middle, so the band around the templates carries two streams from the north and two from the south on a 67 um width.

The placed slack is dominated in the lane by ripple chains of full adders in the microsequencer's sort (``u_sequencer.response_data`` to ``u_sequencer.list``, seven FAx1 in series with slews above 200 ps), which synthesis left as a chain, and in the egress by the TCP reset's partial sums and the lane inputs into the merge register. These need RTL changes.

The egress placement missed its utilization target by 4.8 points. Its cell area grew 27% from synthesis to placement, against 22% in the lane.

Next: floorplan changes for routability (macro arrangement, layer adjustments) and, if they do not suffice, fewer wires across the partitions: 80-byte lane output beats and the west lane's output merged into the east lane's pass-through, which would halve the streams into the egress. Not run: detailed routing, DRC, sign-off.
