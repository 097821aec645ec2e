Flat timing
===========

``make flat-timing`` times the whole design flat: the top's routed netlist with its own parasitics, and each partition's routed netlist with its parasitics under every instance, in func and shift at the slow and fast corners, one session each, with propagated clocks and the modes' own constraints. The figures below come from the release run (commit 302e291).

.. list-table:: worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -17.0, 4 endpoints
     - +24.3
   * - func, fast
     - +154.5
     - +8.6
   * - shift, slow
     - +4,427.3
     - +24.3
   * - shift, fast
     - +4,645.5
     - +8.6

The worst paths across a partition's boundary (``make flat-crossings`` gathers them from the reports)::

   func_slow
   u_lane0  max     -17.0 ps  scan_in[6] -> u_lane0/u_output.lane_out[272]$_DFF_P_/SI
   u_lane0  max     -10.5 ps  scan_in[0] -> u_lane0/u_input.in_info[9]$_DFF_P_/SI
   u_egress max      -2.0 ps  out_ready -> u_egress/u_output.out_data[638]$_DFF_P_/D
   u_egress min      65.4 ps  out_ready -> u_egress/u_output.head_valid_copy[4]$_DFF_P_/D
   func_fast
   u_egress max     154.5 ps  out_ready -> u_egress/u_output.out_data[187]$_DFF_P_/D
   u_egress min      27.2 ps  out_ready -> u_egress/u_output.head_valid_copy[5]$_DFF_P_/D

Two of the four misses run from ``scan_in`` into the first scan flop of a lane 0 chain and end on its SI pin. In func ``scan_en`` is held at 0, so SE is low and SI is not sampled, but the flop's timing check on SI has no condition on SE, so the path is timed at the core period. The scan ports take a quarter of the period outside the block in func (specification, Port budgets), and the path then crosses the top from the scan ports at the south edge to lane 0's spine-facing pins before it enters the lane. The closure run met these paths by +18.3 ps. A false path in func into the scan entries, with the equivalence under ``scan_en`` = 0 as its proof, would take them out, and was not made in this run.

The other two run from ``out_ready`` into the egress partition's output registers (-2.0 and -1.2 ps). ``out_ready`` takes 330 ps outside the block, and the top's port buffer and wire to the egress partition's pin leave its input path 2 ps short. The egress partition's own constraint gives the port 350 ps, while the routed top reaches the pin later (Partition port budgets).

Hold is met in every mode at both corners, and shift meets setup by more than 4 ns. ``make flat-timing`` then stopped at the func miss, so ``make flat-crossings`` did not run through make; its summary above was taken with the same commands from the four reports. The misses stand in the pending list (row ``flat-timing``).
