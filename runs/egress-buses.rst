Egress partition after the bus change
=====================================

The egress partition was taken from the netlist of commit 4c61fdb, which takes one merged lane stream, through placement, the clock tree with its repair and global routing, on its new outline of 66.96 by 421.824 um. Synthesis gave 54,552 cells and 8,718 um2 of standard cells. The floorplan is the committed one: two template stacks at the ends of the east side, ``lane_in`` and the control ports at the height of the spine on the west edge, and the output port in two bands beside the stacks. Each run below is ``make THREADS=4 place-esq_egress`` and ``cts-esq_egress``, followed by the flow's global-route step on the same build. The flow gives the same result for the same netlist and settings.

Placement
---------

At the new size the placement met the -37 ps target before any change, with three endpoints failing, all in the checksum logic behind the template words:

.. code-block:: text

   utilization 61.6 %
   worst slack max -18.97
   tns max -46.08
   u_encap.beat_nibble_carried[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  676.68  695.64  -18.97 (VIOLATED)
   u_encap.beat_nibble_carried[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  678.47  693.30  -14.83 (VIOLATED)
   u_descriptor.packet_ipv6_payload[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  682.73  695.01  -12.28 (VIOLATED)

The worst path starts at a template word of the south stack (``u_window.packet_template[233]`` at y = 63 um) and reaches the IPv4 nibble sums 65 um further north through one BUFx2 with a 122 ps slew. Placement ends with design-rule repair alone, which keeps such buffers, so the egress partition now sets ``PLACE_REPAIR_TIMING`` as the lane does. The setup repair after detailed placement then leaves no failing endpoint:

.. code-block:: text

   utilization 62.3 %
   worst slack max 25.09
   tns max 0.00
   [INFO CTS-0901]  Latency 238.0 - 247.5 ps, skew 9.5 ps, largest slew at a register 39.5 ps, wire 17662 um
   [INFO RSZ-0032] Inserted 3492 hold buffers.
   worst slack max 3.05
   worst slack min 7.59

The SLVT share of the placed cells is 5.8%. ``make check-floorplan-esq_egress`` passes all 31 items and ``make early-esq_egress`` passes lock, placement, exceptions, constrained and sdc, both before and after the change.

Global routing
--------------

Global routing overflows on the vertical layers, while the horizontal layers are half used. With the committed settings:

.. code-block:: text

   M2              485301        226966           46.77%             2 /  0 / 493
   M3              738682        645346           87.36%             0 /  7 / 70833
   M4              540327        296144           54.81%             2 /  0 / 534
   M5              628257        479036           76.25%             0 /  5 / 53968
   M6              475365        201527           42.39%             3 /  0 / 710
   Total          2867932       1849019           64.47%             7 / 12 / 126538
   [INFO GRT-9011] Tightest area (16.0, 212.0) (18.2, 214.3) um: 151% of what detailed routing can fill; 44.3% of the die is above 100%.

.. image:: images/egress_buses_congestion.png
   :width: 120

The picture shows the gcells over capacity after global routing in the egress-buses run with the committed settings, vertical in red and horizontal in blue, with the template memories in grey and north at the top. The overflow covers the whole width of the strip from about y = 150 to 300 um, where the datapath between the stream input and the output registers is placed. Only the north memories' pin columns show horizontal overflow.

Counted by their bounding boxes, about 2,900 nets cross the line y = 210 um. The core's 64.8 um width holds 1,800 M3 and 1,350 M5 tracks, or about 2,360 after the router's 25% layer adjustment. The crossing nets spread over the whole pipeline. Traced to the nearest registers on each side, the largest groups are:

.. list-table:: nets across y = 210 um in the first placement, by the registers that they join
   :header-rows: 1

   * - From
     - To
     - Nets
   * - ``u_merge.merge_data``
     - ``u_window.window_low`` and the first shifter steps
     - 373
   * - ``u_descriptor.window_encap_copies``
     - ``u_window.packet_low``, ``packet_high``
     - 315
   * - ``u_descriptor`` keep and length fields, ``u_beats.second_keep_end``
     - ``u_beats.beat_data``
     - 237
   * - ``u_beats.final_data``
     - ``u_output.queue``
     - 235
   * - ``u_templates``, ``u_window.packet_template``
     - ``u_window.packet_template``, ``u_beats.beat_data``
     - 215
   * - ``u_descriptor.window_l3_copies``, ``window_l4_copies``
     - ``u_reset`` header registers
     - 194
   * - ``u_reset.fill_l3_offset``
     - ``u_beats.final_data``
     - 117
   * - ``u_config.assembly_words``
     - ``u_config.cfg_rdata``
     - 107
   * - ``u_output.out_data``
     - ``out_data`` pins
     - 100

The placed datapath does not keep to bit slices. The bits of ``window_low``, ``packet_low``, ``final_data`` and ``out_data`` spread over y = 100 to 370 um whatever their index, and every stage of the pipeline is centred near y = 225 um, so most nets from one stage to the next run a long way up or down the strip. Only ``merge_data``, beside its pins, keeps the bit order.

Four changes aimed at shorter vertical wires were each run through placement, tree and global routing, and each was taken back:

- ``lane_in`` and ``out_data`` in bit-major order (bit 0 of every byte first), with the output port in one band opposite the stream, so that each step of the byte shifters would stay within an eighth of the band. The bit groups did separate, but the shift controls and template words then reached every group.
- The output port in one band opposite the stream, in bit order, so that the datapath would run straight across the strip. The template words then crossed to the middle from both ends.
- ``PLACE_DENSITY`` 0.55 instead of 0.62, so that the empty rows beside the stacks (y below 36 um and above 368 um) would take cells. The wire demand rose by 13%.
- The placer's default net weights instead of ``GLOBAL_PLACEMENT_ARGS``, since the weighted control nets could pull the stages together. The overflow fell by 3% and the placed slack by 16 ps.

.. list-table:: esq_egress, slow corner, hold at the fast corner; all columns but the last without the placement repair
   :header-rows: 1

   * - Figure
     - Committed floorplan (4c61fdb)
     - Bit-major pins
     - Output band at the spine
     - ``PLACE_DENSITY`` 0.55
     - Default net weights
     - Placement repair (committed)
   * - placed utilization
     - 61.6%
     - 61.7%
     - 61.7%
     - 61.9%
     - 61.6%
     - 62.3%
   * - placed WNS (ps)
     - -19.0
     - -90.9
     - -29.1
     - -54.5
     - -34.5
     - +25.1
   * - placed TNS (ns)
     - -0.05
     - -4.43
     - -0.15
     - -0.38
     - -0.06
     - 0
   * - setup and hold after the tree (ps)
     - +2.0, +4.1
     - +2.1, +2.3
     - +0.7, -0.4
     - +0.6, +6.3
     - +1.4, +3.6
     - +3.1, +7.6
   * - global route overflow (tracks)
     - 129,727
     - 164,710
     - 182,924
     - 163,262
     - 125,491
     - 126,538
   * - M3 and M5 usage
     - 87.8%, 76.5%
     - 94.2%, 81.1%
     - 94.0%, 81.8%
     - 98.8%, 88.2%
     - 87.0%, 76.4%
     - 87.4%, 76.3%
   * - die above 100%
     - 44.2%
     - 55.9%
     - 53.3%
     - 54.8%
     - 44.3%
     - 44.3%
   * - setup slack after the global-route repair (ps)
     - -58.0
     - -194.3
     - -104.6
     - -101.0
     - -79.0
     - -28.5
   * - router violations, routed slack and hold
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

Trials outside the plan
-----------------------

Four trials on a copy of the flow settings show how far the partition is from routing. None is committed, because each departs from the specification's floorplan or from the router's calibration. The M7 and 86.4 um trials used the placement settings of 4c61fdb, the others the committed ones. The M7 trial has none of the top's M7 straps, which take 12% of M7 over the die.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ps), utilization
     - Global route overflow
     - Tightest area, die above 100%
     - Setup slack after the global-route repair (ps)
   * - M7 as a routing layer (partitions are specified with M1 to M6)
     - -0.4, 61.6%
     - 7,185
     - 112%, 15.4%
     - +3.7
   * - 77.76 um wide instead of 66.96 um
     - +40.1, 53.1%
     - 36,172
     - 134%, 36.4%
     - -35.8
   * - 86.4 um wide
     - +23.5, 47.4%
     - 5,239
     - 113%, 19.2%
     - +0.5
   * - router adjustment of 10% instead of 25% on M3 and M5
     - +25.1, 62.3%
     - 49,116
     - 150%, 48.1%
     - -52.2

A vertical layer more, or 29% more width, takes the overflow down by a factor of about twenty, and the timing meets with it. At 86.4 um the die would be 564.8 um wide, still about 1.3:1, but the partition would be at 47% utilization against its 64%. Half that widening leaves 36,172 tracks over. A looser adjustment alone does not help, and the router's own estimate still finds 48% of the die above what detailed routing can fill.

Gaps
----

Detailed routing was not started, because global routing does not pass. The final stage, ``make routed-esq_egress``, the views and ``make picture-esq_egress`` (which needs the final stage) were not run, so the build folder holds the partition up to global routing only and the top has no new egress view to read. No RTL was changed, so the testbench was not run again. Sign-off timing and IR drop were not run.

The strip as specified is short of vertical tracks for the egress datapath. This is the trial route that the specification asks for before the bus change is adopted (section Planned change of the buses), and it fails at global routing. The choices are a seventh routing layer for the egress partition, whose M7 the top then leaves free apart from its supply straps, a wider partition, or a datapath rebuilt so that its stages keep the bit order along the strip. The last needs the shifters and the output queue placed in bit slices, which the placer did not find from the pins alone.
