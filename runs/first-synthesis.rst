First synthesis
===============

The whole RTL was synthesized at full size for the first time at every level, at the slow corner with LVT and RVT cells, registers kept as written and the partitions as black boxes at the top (``make synth-esq_lane synth-esq_egress synth-esq``, RTL of commit ae4f7e7).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Instances
     - Cells in the block
   * - lane
     - 51,942
     - 12,731
     - 7,831
     - 4
     - 207,768
   * - egress
     - 59,808
     - 13,585
     - 8,895
     - 1
     - 59,808
   * - top
     - 21,168
     - 7,799
     - 3,490
     - 1
     - 21,168
   * - total
     -
     -
     -
     -
     - 288,744

The block comes to about 289,000 synthesized cells against the planned 310,000, so ``WINDOW_BYTES`` stays at 128, the top of the accepted range and the value nearest the plan. The top is 13,000 cells under its plan because the stations and the copy-token queue are plain registers. The lane and egress counts are within 6% of their plans.

The layout estimate of the synthesis tool meets 741 ps at every level with a few picoseconds to spare, while the report before buffering reads -132 ps in the lane (checksum unit), -132 ps in the egress (lane input to the merge register) and -47 ps at the top (counters). The estimate sizes paths only as far as the clock needs, so it gives no margin. Placement showed the real state (see partition-placement).

Not run: equivalence, gate-level simulation.
