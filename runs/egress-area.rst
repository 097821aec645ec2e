Egress partition at its area target
===================================

The egress partition was taken from the netlist of commit 4a4f47c (54,552 cells, 8,718 um2 of standard cells, four ``fakeram7_64x256`` of 6,224 um2) through placement, the clock tree and the flow's global-route step (``do-5_1_grt``) in five floorplans, each aimed at the cause of the vertical overflow that the egress-buses run found at 67 um. Every run used ``THREADS=4`` and the committed placement, tree and repair settings. Utilization is the placement report's, which counts cells, taps and macros over the core as the floorplan check does. The flow gives the same result for the same netlist and settings, which the global route of the fourth floorplan showed again when the route stage repeated it.

Stream in output order
----------------------

In the committed floorplan the merged stream enters at the spine's height and every pipeline stage sits near the middle of the strip. The first floorplan kept the 66.96 by 421.824 um strip (28,245 um2) and spread the 768 data bits of ``lane_in`` along the whole west edge, with ``out_data`` at the same heights on the east edge, both in output byte order. The stream's descriptor went into the M6 band of the spine ports, and ``out_desc``, ``out_valid``, ``out_sop`` and ``out_ready`` into an M6 band on the east edge at the spine's height. The template stacks stayed at the ends of the east side.

The placer did not follow the byte order. Only the input register spread along its pins, and every later stage stayed in the middle whatever its bit:

.. list-table:: mean height of each eighth of the bits in the first floorplan (um)
   :header-rows: 1

   * - Registers
     - Bits 0 to 95
     - 192 to 287
     - 384 to 479
     - 576 to 671
     - 672 to 767
   * - ``u_merge.merge_data``
     - 149
     - 159
     - 239
     - 300
     - 349
   * - ``u_window.packet_low``
     - 202
     - 196
     - 206
     - 206
     - 213
   * - ``u_beats.final_data``
     - 182
     - 191
     - 195
     - 195
     - 225
   * - ``u_output.out_data``
     - 69
     - 137
     - 215
     - 277
     - 300

So the input and output registers now sit at the ends and reach the middle over up to 200 um, and the overflow doubled:

.. code-block:: text

   M3              738682        769267          104.14%             0 /  7 / 143504
   M5              628257        586151           93.30%             0 /  6 / 107843
   Total          2868996       2140231           74.60%             9 / 13 / 256579
   [INFO GRT-9011] Tightest area (8.0, 173.3) (10.3, 175.6) um: 162% of what detailed routing can fill; 57.2% of the die is above 100%.

.. image:: images/egress_area_stream_order.png
   :width: 100

The pictures show the placed cells in grey, the template memories in dark grey, and the gcells over capacity after global routing, vertical in red and horizontal in blue, north at the top. 2,840 nets still cross the line y = 210 um. Even a placement that kept the byte order would not fit: the encapsulation shifter moves 192 bytes by up to 127 in seven steps, and laid out in byte order with both beats folded onto 96 places, its steps alone cross every cut with about 2 x 8 x (1 + 2 + ... + 64) = 2,032 wires, against the 2,360 vertical tracks of the strip.

The top would have had to spread the stream along the egress partition's west edge. 272 bits then leave the spine northward and 272 southward in the 12 um channels east of lanes 1 and 3, which hold 333 M3, 250 M5 and 187 M7 tracks. With 12% of M7 under the supply straps and the router's 25% adjustment, about 560 tracks remain, so the channel would be about half full at the spine and empty at its far end. The plan does not allow a bus along a channel, and the wires would add up to 150 um to the 540 ps budget of ``lane_in``. None of this was tried, because the partition itself does not route.

Outline centred on the spine
----------------------------

In a strip of 67 um most vertical wires run up to 200 um. A shorter and wider outline shortens them and adds vertical tracks at each cut. The second floorplan was 95.04 by 286.272 um (27,207 um2), centred on the spine at y = 70.272 um in the top, with the committed pins and the template stacks at the ends of the east side. The top would then be 577.48 by 426.88 um (1.35:1, 246,515 um2).

The overflow fell to 46,687 tracks, but the router's detours cost the timing, and setup after its repair was -106.3 ps:

.. code-block:: text

   M3              700195        559737           79.94%             0 /  4 / 25074
   M5              603181        442833           73.42%             0 /  3 / 18406
   Total          2743234       1758010           64.09%             9 /  7 / 46687
   [INFO GRT-9011] Tightest area (55.9, 69.5) (58.1, 71.8) um: 149% of what detailed routing can fill; 45.6% of the die is above 100%.

.. image:: images/egress_area_outline.png
   :width: 100

The overflow fills the west 60 um of the core from y = 50 to 200 um and is worst beside the south stack. Each stack takes 35 of the core's 93 um width over a third of the height, where M1 to M4 are blocked, and 2,690 and 2,874 nets cross the lines y = 100 and 190 um at the stacks' inner ends.

Template pairs at the edges
---------------------------

The third floorplan was 116.64 by 232.512 um (27,121 um2), at y = 97.152 um in the top, with the templates in two pairs instead of two stacks. The low halves stand back to back at the middle of the south edge, the high halves at the middle of the north edge, the west memory of each pair with its pins facing west (R0) and the east one facing east (MY). The middle band between the pairs is free over the whole width, and so is the east edge for the output bands. The pipeline now runs across the partition in stage order, with the input register at x = 4 um, the window at 13, the packet stage at 47, the beat, fill and final stages at 61, 71 and 87, and the output registers at 104.

.. code-block:: text

   M3              696413        443777           63.72%             0 /  4 / 3018
   M5              600207        334769           55.78%             0 /  3 / 2472
   M6              460584        257318           55.87%             4 /  0 / 3149
   Total          2733676       1427073           52.20%            15 /  7 / 9290
   [INFO GRT-9011] Tightest area (23.9, 201.8) (26.2, 204.1) um: 143% of what detailed routing can fill; 14.2% of the die is above 100%.

.. image:: images/egress_area_pairs.png
   :width: 120

The overflow that remains lies in the column west of the north pair, between its pins and the top of the stream's input stage. Of the 2,824 nets in the vertical overflow there, 1,840 join only logic, 513 reach ``window_low`` or ``merge_data`` and 192 are read data of the north-west memory. Setup after the global-route repair was -54.0 ps. Its worst path is ``lane_in[772]`` into ``u_merge.merge_data[688]``, 62.5 ps short. The placer put that register at y = 214 um, 65 um north of its pin and beside the north pair, and one BUFx5 drives the wire with 275 ps slew at the register.

Pairs east of the centre
------------------------

The east columns had no overflow, so the fourth floorplan moved both pairs 6.48 um east, which widened the west column to 28.5 um and narrowed the east one to 15.5 um. The placer filled the wider column with ``packet_template`` and ``u_config.assembly_words``, and the overflow grew, while the timing after the repair nearly met:

.. code-block:: text

   M3              695554        459476           66.06%             0 /  4 / 5434
   M5              599774        347604           57.96%             0 /  3 / 4294
   M6              460584        282044           61.24%             5 /  0 / 4539
   Total          2731688       1528228           55.94%            18 /  7 / 15752
   [INFO GRT-9011] Tightest area (26.2, 181.3) (28.5, 183.5) um: 142% of what detailed routing can fill; 21.1% of the die is above 100%.
   [INFO FLW-0009] Clock clk slack -6.935

.. image:: images/egress_area_pairs_east.png
   :width: 120

``make check-floorplan-esq_egress`` passes all 31 items on the fourth floorplan, with 63.4% of the 26,366 um2 core. It was taken through detailed routing to see what the remaining overflow costs. The router stopped after three rounds with 5,700 violations (shorts, end-of-line keep-outs and cut spacing, mostly on M5, M6 and M3), and every one but a handful lies between x = 0 and 40 um and y = 160 and 240 um, at the pins of the north-west memory:

.. code-block:: text

   [WARNING DRT-9910] 5700 violations are left after 3 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (11227 to 7032 in 16 passes).

The two west columns hold different logic. Below y = 72 um the column holds the template lengths (896 registers) and their entry selects, which have few wires, and above y = 160 um it holds ``window_low``, ``merge_data`` and 4,500 (third floorplan) to 5,200 (fourth) logic cells around them, the start of the window shifters and the heaviest wiring of the partition, beside a memory whose 523 pins face it.

Template column at the north edge
---------------------------------

The fifth floorplan keeps the outline and the south pair of the third and turns the north pair so that its memories face each other across a column of 30 um of their own, the west one (MY) at x = 18.06 um and the east one (R0) at the east edge. The north-west column is then 16 um wide and has no memory pins, and the column between the north memories takes the row multiplexer (all 590 cells that the two memories' read data reach), 144 of the ``packet_template`` registers, 231 of ``u_config.assembly_words`` and 380 of the output queue. In its first run the global route left 116 tracks over and met setup after its repair:

.. code-block:: text

   M3              696193        423975           60.90%             0 /  1 / 31
   M5              600097        302378           50.39%             0 /  1 / 13
   M6              460584        214537           46.58%             1 /  0 / 67
   Total          2734582       1316810           48.15%             3 /  2 / 116
   [INFO GRT-9011] Tightest area (12.5, 177.8) (14.8, 180.1) um: 112% of what detailed routing can fill; 8.7% of the die is above 100%.
   [INFO FLW-0009] Clock clk slack 23.864

.. image:: images/egress_area_template_column.png
   :width: 120

``make check-floorplan-esq_egress`` passes all 30 items on it, with 63.0% of the 26,366 um2 core. The item that the fourth floorplan had more is the channel of the north pair, which no longer exists.

The fifth floorplan was then taken through ``make route-esq_egress``, ``eco-esq_egress`` and ``final-esq_egress``. The detailed router reached no violation in its sixth round (10,664, 3,195, 1,350, 686, 326, then 0), the ECO ended with none either, and the final report gave +37.8 ps of setup and +10.6 ps of hold slack. ``signoff run signoff/esq_egress.toml --only slack,electrical`` on that layout passed slack (setup +32.9 ps at the slow corner, hold +10.5 ps at the fast one) and failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 469 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_in[515]
   PASS  slack        36 of 36 items passed, 470 s

The port's input buffer was there after placement and gone after routing, because the repairs after placement remove buffers (922 at the tree's repair, 182 at the global route's). The egress partition's placement hook (``flow/esq_egress/place.tcl``) now marks every buffer on a port net as not to be touched before the repairs start, 1,793 of them, and the whole flow was run again. Placement is as before (63.0%, +34.4 ps), the global route leaves 129 tracks over and +14.2 ps after its repair, the router again ends with no violation (11,209, 3,426, 1,445, 666, 344, then 0), and the ECO ends as follows:

.. code-block:: text

   eco: the route left 0 router violations
   eco: routed   slow   setup     17.7 ps  hold     15.0 ps
   eco: routed   fast   setup     90.1 ps  hold      7.2 ps
   eco: cells added 858, resized or moved 247, nets rerouted 2136
   eco: eco      slow   setup     17.7 ps  hold     25.6 ps
   eco: eco      fast   setup     90.1 ps  hold     10.4 ps
   eco: eco      0 slew and 0 capacitance misses

The final report gives +17.7 ps of setup and +10.4 ps of hold slack with no negative TNS, 10,882 um2 of standard cells and 6,224 um2 of macros in the 26,366 um2 core (64.9% routed, fill cells aside), and a die of 27,120 um2. The kept port buffers cost 20 ps of setup against the first run, since the repairs can no longer size them. ``make check-floorplan-esq_egress`` passes all 30 items with 63.0%, and ``make early-esq_egress`` passes lock, placement, exceptions, constrained and sdc.

``signoff run signoff/esq_egress.toml --only slack,electrical`` on this layout passes both:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 489 s
   PASS  slack        36 of 36 items passed, 491 s
   figures: period_ns=0.741 setup_slack_ns=0.015857 hold_slack_ns=0.010325

.. image:: images/egress_area_routed.png
   :width: 120

The picture is ``make picture-esq_egress`` of the committed layout, without its signal wires: the south pair back to back, the north pair facing its column, the stream and spine pins on the west edge and the two output bands on the east edge.

Figures
-------

.. list-table:: esq_egress, slow corner, hold at the fast corner
   :header-rows: 1

   * - Figure
     - Committed (86.4 um)
     - Committed at 67 um (egress-buses)
     - Stream in output order
     - Outline on the spine
     - Template pairs
     - Pairs east of the centre
     - Template column
   * - width x height (um)
     - 86.4 x 421.8
     - 66.96 x 421.8
     - 66.96 x 421.8
     - 95.04 x 286.3
     - 116.64 x 232.5
     - 116.64 x 232.5
     - 116.64 x 232.5
   * - die (um2)
     - 36,446
     - 28,245
     - 28,245
     - 27,207
     - 27,121
     - 27,121
     - 27,121
   * - placed utilization
     - 47.5%
     - 62.3%
     - 62.0%
     - 63.8%
     - 63.1%
     - 63.4%
     - 63.0%
   * - placed WNS (ps)
     - +23.5
     - +25.1
     - +14.0
     - +41.6
     - +39.5
     - +42.3
     - +34.4
   * - setup and hold after the tree (ps)
     -
     - +3.1, +7.6
     - -6.4, +6.2
     - +19.6, +6.7
     - +30.4, +6.0
     - +30.1, +7.1
     - +22.9, +6.8
   * - global route overflow (tracks)
     - 5,239
     - 126,538
     - 256,579
     - 46,687
     - 9,290
     - 15,752
     - 129
   * - M3 and M5 usage
     -
     - 87.4%, 76.3%
     - 104.1%, 93.3%
     - 79.9%, 73.4%
     - 63.7%, 55.8%
     - 66.1%, 58.0%
     - 60.9%, 50.3%
   * - die above 100%, tightest area
     - 19.2%, 113%
     - 44.3%, 151%
     - 57.2%, 162%
     - 45.6%, 149%
     - 14.2%, 143%
     - 21.1%, 142%
     - 8.9%, 112%
   * - setup slack after the global-route repair (ps)
     - +0.5
     - -28.5
     - -163.2
     - -106.3
     - -54.0
     - -6.9
     - +14.2
   * - router violations, routed setup and hold after the ECO (ps)
     - 0, +4.1, +2.0
     - not run
     - not run
     - not run
     - not run
     - 5,700, not timed
     - 0, +17.7, +10.4
   * - top die, aspect
     - 568.84 x 426.88, 1.33:1
     - 549.4 x 426.88, 1.29:1
     - 549.4 x 426.88, 1.29:1
     - 577.48 x 426.88, 1.35:1
     - 599.08 x 426.88, 1.40:1
     - 599.08 x 426.88, 1.40:1
     - 599.08 x 426.88, 1.40:1

The first two columns come from the egress-buses run, the 86.4 um one from its trial with the placement settings of 4c61fdb, and its routed figures from the buses run. The last column is the committed flow, with the port buffers kept.

The top
-------

The fifth floorplan meets the egress partition's own targets, but it is not taken into the design. Centred on the spine at (474.384, 97.152) um it would widen the top's die to 599.08 by 426.88 um, which is 1.40:1 against the requirements' rectangle of about 1.3:1, and 255,735 um2 against the top's goal of 235,000 um2, a miss of 20,735 um2 where the full-height strip misses by 7,826 um2 (242,826 um2 at 1.33:1). Holding 1.33:1 at that width would need a die 450.4 um high (269,847 um2), and 1.3:1 one 460.8 um high (276,074 um2). So the committed layout keeps the egress partition at 86.4 by 421.8 um, and its utilization (47.5%) and die area (36,446 um2 against 28,300) stay listed, as does the top's die area.

No floorplan of these runs at 95 um width or less, which would keep the top near 1.35:1, reached the utilization target and routed: the stacks overflowed (second floorplan, egress-buses run), and at that width the pairs would leave columns of 11 um beside them for a memory's 523 pins. What limits the partition is the encapsulation shifter, whose seven steps cross every cut of the strip with about 2,000 wires against about 2,360 vertical tracks. A datapath without that shift, for example with lanes that leave the encapsulation's room in the window so that the egress partition fills template bytes at fixed positions, could fit a narrower strip. That is a change of the lanes' and the egress partition's microarchitecture and was not attempted.

The fifth floorplan's files stand in the history of this record (commit ea51544 and its successors on the branch of these runs), not in the committed flow.

Wires across the goal's width
-----------------------------

The five floorplans left the placer to arrange the datapath. This count asks whether another arrangement of the committed RTL could fit the goal's strip of 66.96 by 421.824 um, with every byte of a beat in a column of its own across the width and every stage in a band of its own along the height. A shifter's moves then run across the strip on M2, M4 and M6, and every bus between stages crosses the horizontal cuts between its bands on M3 and M5. The template stacks, the stream's pins at the spine's height and the two output pin groups beside the stacks stay where ``flow/esq_egress/io.tcl`` and ``macros.tcl`` put them.

The capacity is the router's own, on the empty floorplan at the goal's size. The floorplan stage ran on a new synthesis of the committed RTL (56,418 cells) with a copy of ``flow/`` outside the repository in which only ``egress_width`` in ``geometry.tcl`` (66.96) and ``DIE_AREA`` and ``CORE_AREA`` (``0 0 66.96 421.824`` and ``1.08 1.08 65.88 420.66``) differ, so the memories, taps, pins and supply grid come from the committed scripts. The platform's layer adjustment of 25% on M2 to M6, which the floorplan stage sets, is kept in the database. The run was:

.. code-block:: text

   make THREADS=4 FLOW_DIR=build/goal esq_egress_CONFIG=$COPY/esq_egress/config.mk floorplan-esq_egress cut-capacity-esq_egress

with ``COPY`` the folder of the copy, and the committed strip's row comes from the same targets without the two variables. ``scripts/cut_capacity.tcl`` removes the signal nets and the unplaced cells, routes the empty die, and then routes a die cut down to a band of ten gcells (5.7 um) around each cut. It reports the tracks that cross the cut and the router's resources per gcell edge before and after the adjustment. The router prints its resources only for the whole die, and the gcell grid that it leaves in the database holds plain track counts (1,860 M3 tracks in every row, over the memories too), so neither gives a cut directly. In the bands the memories are replaced by their own obstructions. The die's totals are those of the egress-buses run (M3 738,682 and M5 628,257 after the adjustment), and a sweep of 74 such bands over the height gave the die's M5 total exactly.

.. code-block:: text

   layer M3 vertical, adjustment 0.25
   cut across-spine at 210.876 from 0.000 to 66.960 um: M3 tracks 1860 free 1726 adjusted 1284, M5 tracks 1395 free 1155 adjusted 849; adjusted total 2133
   cut across-stack at 25.000 from 0.000 to 66.960 um: M3 tracks 1860 free 874 adjusted 650, M5 tracks 1395 free 1155 adjusted 849; adjusted total 1499
   cut along-between at 33.480 from 97.680 to 324.144 um: M2 tracks 5871 free 5039 adjusted 3581, M4 tracks 4718 free 4352 adjusted 3160, M6 tracks 3539 free 3260 adjusted 2196; adjusted total 8937

.. list-table:: router capacity across cuts of the empty floorplan, per layer as tracks, tracks free of the memories and straps, and tracks after the adjustment
   :header-rows: 1

   * - Cut
     - M2
     - M3
     - M4
     - M5
     - M6
     - Total after the adjustment
   * - 66.96 um strip, across between the stacks (y = 210.9 um)
     -
     - 1,860, 1,726, 1,284
     -
     - 1,395, 1,155, 849
     -
     - 2,133
   * - 66.96 um strip, across beside a stack (y = 25 um)
     -
     - 1,860, 874, 650
     -
     - 1,395, 1,155, 849
     -
     - 1,499
   * - 66.96 um strip, along the middle between the stacks (x = 33.48 um, y = 97.7 to 324.1 um)
     - 5,871, 5,039, 3,581
     -
     - 4,718, 4,352, 3,160
     -
     - 3,539, 3,260, 2,196
     - 5,356 on M4 and M6, 8,937 with M2
   * - 66.96 um strip, along the middle over the height
     - 10,935, 5,786, 4,125
     -
     - 8,788, 4,953, 3,608
     -
     - 6,591, 6,075, 4,095
     - 7,703 on M4 and M6
   * - committed 86.4 um strip, across between the stacks
     -
     - 2,400, 2,220, 1,651
     -
     - 1,800, 1,480, 1,085
     -
     - 2,736

The router counts the tracks of the whole die, 1,860 M3 and 1,395 M5 across it. The M5 straps take 240 M5 tracks, and their via stacks down to the rails take 134 M3 tracks. The adjustment is applied to each gcell and rounded down, so a gcell keeps 12 of its 16 M3 tracks, 9 of its 12 M5 tracks and 6 of its 9 M6 tracks, and fewer where a strap passes. The memories block M1 to M4, so beside a stack only the 30 um west of it carry M3, while M5 and M6 pass over it. The middle of the strip lies over the memories (x = 31.63 to 64.88 um), which is why M2 and M4 along the whole height add little to the cut between the stacks.

Wires are counted from the RTL's bus widths. Bytes that are constant or that no output reaches are left out, as synthesis leaves them out, which gives the shifter levels below. ``u_ip_extract`` and ``u_tcp_extract`` shift by 128 first, so each of them reads all 192 bytes of the window.

.. list-table:: bytes of each shifter level in the committed RTL
   :header-rows: 1

   * - Shifter
     - Input bytes
     - Bytes of the levels in order
   * - ``u_window.u_encap_shift``
     - 192
     - 192 in each of the 7
   * - ``u_window.u_ip_extract``
     - 192
     - 147, 83, 51, 35, 27, 23, 21, 20
   * - ``u_window.u_tcp_extract``
     - 192
     - 141, 77, 45, 29, 21, 17, 15, 14
   * - ``u_reset.u_place``
     - 40, of which 25 are not constant
     - 37, 41, 45, 53, 69, 101, 165, 192

A horizontal cut is crossed once by every net that has bands on both sides of it, whatever the columns of its bits. The bands are the stream register, ``window_low``, every shifter level, the packet registers, the beat, fill and final stages, the encapsulation fields, the reset builder's header stages, the queue entries, the output register, the descriptor and the configuration words of each template half. Each shift control counts 12 copies a level. Some cuts are crossed in every order of the bands:

- The far half of the template row (256 bits) crosses every cut on its way to the beat stage.
- The output pin group beside the north stack (``out_data[767:384]``, ``out_valid``, ``out_sop``, 386 bits) or the one beside the south stack (445 bits) crosses every cut between the two groups.
- The window (1,536 bits) feeds three first levels. Both of its halves cross every cut between the first and the last of ``window_low`` and these levels, and one of the two middle ones is a first level whose result leaves beside it, so one cut carries the window and at least 1,128 more bits. Where the IP and TCP levels share bands instead, their first results (1,176 and 1,128 bits) leave the shared band together.
- The final stage joins the filled beat (833 bits) and the placed reset beat (768 bits) and writes the queue (830 bits), so one of its sides carries two of them, at least 1,598 bits.

The best order was found by a search over every order of the bands that keeps the stacks at the ends and the pin groups in the floorplan's order, a depth-first search over the sets of bands below a cut, which agreed with a search of all orders on small cases. It ignores the bands' heights. The model that gave the lowest result has the stream register at its pins, the IP and TCP levels in shared bands, the queue entries with the output register in one band and, in the committed RTL, the placement shifter's last level with its beat select in another. With every unit in a band of its own the best order leaves 3,271 wires on a cut. The recast has every window shifter and the placement shifter work on one beat a cycle, as a rotator of 96 bytes with a register for the previous beat's result and a select per byte, and keeps the queue and the pins. The mid-width cut is counted with the beats' bytes in order across the 96 columns and the pins and template faces where the committed scripts put them. The count scripts stay outside the repository.

.. list-table:: wires across the cuts with bytes across the width, against 2,133 tracks across the strip and 5,356 M4 and M6 tracks along its middle
   :header-rows: 1

   * - Cut
     - Wires
     - Share
   * - every cut, far template half
     - 256
     - 12%
   * - every cut between the output pin groups, one group
     - 386 more
     - 18% more
   * - beside the window stage, every level in a band of its own
     - at least 2,920 (1,536 + 1,128 + 256)
     - 137%
   * - beside the window stage, IP and TCP levels in shared bands
     - at least 2,560 (1,176 + 1,128 + 256)
     - 120%
   * - inside the encapsulation shifter, between the pin groups
     - at least 2,178 (1,536 + 256 + 386)
     - 102%
   * - between queue entries, between the pin groups
     - at least 2,302 (830 written + 830 read + 256 + 386)
     - 108%
   * - inside the 192-byte level of ``u_place``, between the pin groups
     - at least 2,178 (1,536 + 256 + 386)
     - 102%
   * - below it, after the 165-byte level
     - at least 1,962 (1,320 + 256 + 386)
     - 92%
   * - worst cut of the best order
     - 3,079
     - 144%
   * - recast, beside the final stage
     - at least 1,854 (768 + 830 + 256), 2,240 between the pin groups
     - 87%, 105%
   * - recast, worst cut of the best order
     - 2,315
     - 109%
   * - recast, along the middle between the stacks
     - 5,089
     - 95% (57% with M2)
   * - committed RTL, along the middle between the stacks, beats folded onto the 96 columns
     - 6,657
     - 124%

The worst cut of the best order is the one after the shared first IP and TCP band. It carries their results (1,176 and 1,128 bits), the far template half, the last extract levels on their way to the reset builder (288), the shift copies of the later levels and the configuration words. In the recast it lies beside the final stage, with the filled beat, the queue's write data, the template half and the extracted headers on their way to the reset builder (272). The recast's 5,089 wires along the middle are its rotators (1,520 encapsulation, 792 IP, 720 TCP and 976 placement), the stream's east half from the west pins and the output's west half to the east pins (384 each), ``out_desc`` (61), the template bytes 48 to 63 from the memories' west faces (128) and the encapsulation fields east of the middle (124). So in byte columns neither the committed RTL nor the recast fits the goal's strip, before any control, clock or scan net is counted. The committed RTL's floor of 2,560 wires holds for every order, while the recast's miss rests on the search. The committed RTL in byte columns would not fit the committed strip of 86.4 um either (2,736 tracks).

.. list-table:: figures of the earlier count, checked
   :header-rows: 1

   * - Figure
     - Count here
     - Result
   * - about 1,800 M3 and 1,350 M5 tracks across the strip
     - 1,860 and 1,395
     - corrected by 60 and 45, since the router counts the die's 66.96 um and not the core's 64.8 um
   * - less about 240 under the M5 straps
     - 240 M5 tracks, and 134 M3 tracks under their via stacks
     - held for M5, and the M3 tracks were missing
   * - about 2,180 at a 25% adjustment in the full-width band
     - 2,133 (1,284 M3 and 849 M5)
     - corrected by 47 (2%), because the router rounds each gcell down and M3 loses the via stacks
   * - about 1,450 beside the template stacks
     - 1,499 (650 M3 and 849 M5)
     - held within 49 (3%)
   * - ``u_ip_extract`` and ``u_tcp_extract`` take the whole 192-byte window, so the window stage still sends 1,536 bits
     - 1,536
     - held
   * - the best order leaves one cut with about 2,370 wires
     - 3,079, and no order below 2,560
     - corrected by 709 (30%), because the TCP extract's first level (1,128) leaves beside the IP's, and the extract results on their way to the reset builder and the configuration words cross the same cut
   * - the output queue and the 192-byte ``u_place`` level each add a cut over capacity
     - 2,302 and 2,178
     - held, but only with the output pin group across them, and the placement shifter by 2%
   * - recast, worst horizontal cut about 1,860 wires (85%)
     - 2,315 (109%)
     - corrected by 455, since 1,860 is about the floor beside the final stage (1,854), which every order exceeds, the best one by the extracted headers (272) and the configuration words
   * - recast, mid-width vertical cut about 5,150 wires (87% of M4 and M6)
     - 5,089 (95%)
     - the wires held within 61, the share was corrected, because M4 and M6 offer 5,356 tracks between the stacks and not about 5,920, the router keeping 6 of every 9 M6 tracks and the straps taking 279

Gaps
----

The fifth floorplan is not in the committed flow. The top was not placed or routed on it, and the egress partition's views were not written, so the top's timing across the new pins, its supply grid over the partition and its IR drop are unchecked. Of the first four floorplans only the fourth was routed, and it was not timed after routing. The trial of the stream in output order covered the partition alone, and its figures for the top's channels are estimates. Of sign-off, only the early checks on the placed partition and the slack and electrical checks on the routed one were run, not a whole sign-off run, so DRC, LVS, IR drop, equivalence and gate-level simulation of the new layout are unchecked. No RTL was changed, so the testbench was not run again.

The count of wires across the goal's width rests on bus widths. No layout of byte columns was placed or routed, and it leaves out control, clock, scan, reset and advance nets, the wiring inside each band and the rows that each band needs. The cut along the strip's middle takes the crossing wires as spread over the 226 um between the stacks, while a rotator's crossings must stay near its band (the encapsulation rotator's 1,520 would take about 64 um of the strip at 23.6 M4 and M6 tracks per um). The router counts M2, most of which the cells' pins take once cells are placed. The capacities are those of the flow's router. OpenROAD's router, which read the same floorplan as DEF with the platform's adjustments, derates M3 to 728,688 and M5 to 585,345 over the die, 1% and 7% below it. The recast is a count of RTL that was not written.
