Lane layout after the bus change
================================

This series laid out the lane partition at the size of the bus change (ESQ plan, Planned change of the buses): 209.952 by 149.952 um, every port on the south edge, no feedthrough. Every figure is from ``make THREADS=4`` on a fresh layout of the state named, at the slow corner for setup and the fast one for hold. The RTL and the constraints' budgets are those of commit 4c61fdb, and synthesis gives 53,693 cells, 13,343 of them registers, and 8,170 um2.

Floorplan
---------

The memories hang from the north edge, so that the 63 um strip along the pins and a region of full height between the token buckets and the staging ring take the logic. The four contexts stand at the west end in two pairs that face each other across capped 8 um channels, which hold the read multiplexer and the write data of one half of the row. The four token buckets follow in a row, each with its capped 6 um channel on its west and its pin edge at 0.024 mod 0.048 um. The staging ring stands at the east end above the lane output, its two memories stacked with their pins to the west. Every memory is mirrored about x, so that its clock and enable pins, which the models put at the top of the pin column, are at its lower end nearest the registers.

.. list-table:: macros
   :header-rows: 1

   * - Memories
     - Lower left corners (um)
     - Orientation
   * - contexts, low pair
     - (2.080, 63.864), (26.800, 63.864)
     - S, FS
   * - contexts, high pair
     - (45.520, 63.864), (70.240, 63.864)
     - S, FS
   * - token buckets
     - (93.000, 114.264), (107.400, 114.264), (121.800, 114.264), (136.200, 114.264)
     - FS
   * - staging ring
     - (174.622, 52.248), (174.622, 101.064)
     - FS

.. image:: images/lane_buses_routed.png
   :width: 420

Causes and fixes
----------------

The first floorplan put the contexts and buckets over the station band, where the bank's ports are. The contexts are 84 um high, so everything else had the 63 um strip below them, and a vertical cut through it crossed some 2,500 nets (the rewrite window, the staging ring's write data and every bus to the east end). Global routing left 49,169 tracks over capacity, with the horizontal layers at 58% to 75%. With the bank at the west end the rewrite and the lane output got a region of full height, and the overflow fell to 2,059 tracks:

.. code-block:: text

   first:  M6   534598   403098   75.40%   3 / 0 / 21870
           Total   3095683   2059535   66.53%   10 / 7 / 49169
   bank west:  Total   3095492   1604915   51.85%   7 / 3 / 2059

Placement with ideal clocks left the output registers beside the staging ring, which feeds them, 100 um from their pins. The tree and its derates then took some 30 ps, and ``lo_out`` missed by 23.6 ps after the tree. The flow now times ``lo_out`` 30 ps tighter until the tree is built (``scan_en_free`` branch of the lane's constraints, so sign-off sees 580 ps), and every one of the 854 output registers now lies within 20 um of the edge, 741 of them within 10 um.

The setup repair at placement drove the contexts' write data with CKINVDCx20, and the floorplan check, which follows a chain through plain buffers and inverters only, lost two scan chains there. The lane's repairs no longer take clock inverters.

The first routed layout had no router violation but missed setup by 6.7 ps on a rewrite path into ``hold_window`` with a long wire, which had met by 9.7 ps at global routing. The lane's repairs now keep 15 ps of setup in hand. Hold then missed at the contexts' write data by 1.4 ps, and by 5.4 ps once the contexts had clock buffers of their own: their clock pins lay at the north edge, some 85 um and 32 to 57 ps of wire from the leaves, while the memories' hold time is 50 ps. Mirroring the memories put those pins at the lower end. The staging ring's write data had weak hold buffers at the driver end of 70 um wires, with slews up to 480 ps, so the ring gets clock buffers of its own as well, like the other memories.

Results
-------

.. list-table:: by commit
   :header-rows: 1

   * - Commit
     - Placed WNS, flow report (ps)
     - Placed utilization
     - After the tree, setup and hold (ps)
     - Global overflow (tracks)
     - Router violations
     - Final setup, TNS, hold
   * - 3e67bb7, bank over the station band
     - +6.1 (``lo_out``)
     - 64.0%
     - -23.6 (``lo_out``), +6.0
     - not run
     - not run
     - not run
   * - 9f91473, ``lo_out`` tighter before the tree
     - -0.2 (``lo_out``)
     - 64.3%
     - +2.0, +6.0
     - 49,169
     - not run
     - not run
   * - e6e0fce, bank at the west end
     - +15.3
     - 64.1%
     - +1.1, +0.8
     - 2,059
     - 0
     - -6.7 ps, -7.5 ps, +2.0 ps
   * - 8d89880, mirrored memories, setup margin
     - +11.8 (``lo_out``)
     - 63.9%
     - +20.2, +6.0
     - 1,761
     - 0
     - +22.6 ps, 0, +4.0 ps
   * - 011da97, ring clock buffers
     - +11.8 (``lo_out``)
     - 63.9%
     - +20.5, +5.7
     - 1,606
     - 0
     - +17.6 ps, 0, +2.1 ps

From 9f91473 on, the placement report times ``lo_out`` 30 ps tighter than its budget, so its ends have 30 ps more in sign-off's terms. The global overflow is the total of the final congestion report before the repairs at global routing. The final figures are from ``6_finish.rpt``. The placed TNS was 0 in every run but that of 9f91473, whose one failing end took the -0.2 ps.

.. code-block:: text

   M4              557882        343614           61.59%             2 /  0 / 551
   M6              534598        291317           54.49%             2 /  0 / 275
   Total          3098211       1646343           53.14%             7 /  4 / 1606
   [INFO GRT-9010] 1375 gcell edges exceed the adjusted capacity by 1394 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   PASS   violations     none
   PASS   setup          worst 17.6 ps, TNS 0.0 ns
   PASS   hold           worst 2.1 ps
   ROUTE CHECK PASS esq_lane

``make check-floorplan-esq_lane`` passes 60 of 60 items and ``make early-esq_lane`` passes. The routed lane has 73,542 standard cells of 10,382 um2 and is 65.9% utilized. SLVT is 14.2% of the cells placed and 18.3% routed (``scripts/slvt_share.py``). The worst setup end of the final report is ``lo_out[358]`` from its output register, and the worst hold end is ``u_input.g_entry[1].g_beat[0].beat_held[203]``.

The slack and electrical checks of sign-off (``signoff run signoff/esq_lane.toml -j 4 --only slack,electrical``, 6 minutes) pass every item on the final layout of 011da97, with extracted parasitics at each corner. Their worst ends:

.. code-block:: text

   setup/func/SS          0.039256 ns, u_bank.u_policer.g_memory[1].u_bucket.u_macro/rdata_out[37] to u_bank.u_policer.b2_digits[18]$_DFF_P_/D
   output_setup/func/SS   0.044 ns, u_output.lane_out[270]$_DFF_P_/QN to lo_out[270]
   hold/func/FF           0.00357 ns, u_input.g_entry[2].g_beat[0].beat_held[252]$_DFF_P_/QN to u_input.g_entry[1].g_beat[0].beat_held[252]$_DFF_P_/SI

Both checks still end as failures, only because the pending rows ``esq_lane:slack`` and ``esq_lane:electrical`` name nothing that fails. The rows ``routed-esq_lane`` and ``check-floorplan-esq_lane`` of the pending list describe the grown lane and no longer hold either. The list is not changed in this series.

Open items
----------

Global routing was not free of overflow when detailed routing started: 1,394 tracks over the adjusted capacity remained after the repairs, all on edges with free tracks, between the staging ring's lower corner and the rewrite (x 130 to 180 um, y 50 to 80 um). The router cleared it (11,326 violations after its first round, none at the end). The lane's views for the top are made from the final layout (``make views-esq_lane``).

Not run: the testbench, since no RTL changed; the other checks of sign-off, among them clocks (the skew of the registers on port paths and the clock-pin slew), IR drop with the buckets moved and mirrored (their own supply grid is unchanged) and equivalence of the repaired netlist; and the top against the new lane.
