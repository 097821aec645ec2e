Placement after the timing changes
==================================

The CI flow was run from an empty build on commit ba1483d, after the RTL changes for timing (the microsequencer decodes from its list a cycle later, the rewrite controls and the lane output markers are copied per slice, the policer multiplies by two-bit digits, the egress merge is a plain OR and the last registers of the reset and advance trees sit in the partitions), with the lane floorplan of the partition-congestion run and the egress partition 72.1 um wide.

.. image:: images/ci_esq_lane_place.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Egress
     - Top
   * - synthesized cells (area um2)
     - 55,124 (8,255)
     - 55,153 (8,668)
     - 22,215 (3,517)
   * - placed utilization (target)
     - 65.3% (62%)
     - 62.5% (64%)
     - 79.8%
   * - placed WNS, TNS
     - -310 ps, -132 ns
     - -125 ps, -28 ns
     - -1,269 ps, -1,898 ns
   * - placed hold
     - -10.7 ps
     - -7.1 ps
     - +12.7 ps
   * - after the tree and repair: WNS, hold
     - -78 ps, +0.8 ps
     - -128 ps, +2.2 ps
     - not meaningful (below)
   * - global routing usage, overflow
     - 77.1%, 104,768
     - 103.0%, 720,510
     - not run

The RTL changes took the lane's placed TNS from -383 ns to -132 ns and the egress's from -363 ns to -28 ns on one floorplan. After the tree the lane is 78 ps short, on ``scan_en`` into the clock gates, the ``lo_out`` port, the bc feedthrough and the policer's B1 and B3. The egress is 128 ps short, on the TCP reset and encapsulation checksum sums, ``out_ready`` and the lane input ports.

The top's figures are against views of the placed partitions, whose feedthrough and output arcs are those of unrepaired placements, so its worst path (lane 0's output through lane 1's pass-through into the egress partition) says little, and its tree repair chased an 11 ns scan path through the same views. CI therefore stops the top at placement until the partitions route.

The lane's utilization rose 1.3 points over the floorplan series with the copied control registers, so it is 0.3 points over its tolerance. The egress partition still overflows at global route, more than before the widening because its copied shift controls add wires.

Not run: detailed routing at any level, sign-off timing.
