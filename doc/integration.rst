Integration notes
=================

ESQ is handed to chip integration as one hard block, ``esq``, with the four lane partitions and the egress partition already placed inside it. Four copies sit on the inspection ASIC, one per 400GbE port. This note lists what the chip must provide and what it receives. The design is not signed off yet, so every figure below that comes from a layout is provisional and names its run.

Hand-off views
--------------

``make views`` writes the hand-off views of every level into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``esq``, ``esq_lane``, ``esq_egress``
     - the top's GDS holds the partitions' GDS
   * - LEF
     - every level
     - pins and obstructions, power pins on M9 at the top and M6 in the partitions
   * - Liberty
     - every level, slow, typical and fast
     - each corner written in a session of its own, from constraints without driving cells
   * - netlist
     - every level
     - after scan stitching and the last ECO
   * - SPEF
     - every level
     - from the final layout
   * - SDC
     - every level, ``func`` and ``shift``
     - the files in ``constraints/``

Clocks and resets
-----------------

``clk`` runs at 1.35 GHz (741 ps) and ``apb_clk`` at 100 MHz, asynchronous to each other. Both resets are asynchronous at the pins and are synchronized inside. The chip must hold ``rst_n`` low for at least the longer of 8 ``clk`` cycles and 4 ``apb_clk`` cycles, and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles, with both clocks running.

The port budgets of the requirements count from the mean arrival of ``clk`` at the block's port registers. The chip's clock tree must deliver ``clk`` to the block's clock pin so that the block's insertion delay is accounted for. The block's own insertion delay is reported with its Liberty view.

Ports and pin sides
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (func)
   * - ingress (``in_*``)
     - west
     - inputs 330 ps, ``in_ready`` 300 ps, on ``clk``
   * - egress (``out_*``)
     - east
     - outputs 300 ps, ``out_ready`` 330 ps, on ``clk``
   * - APB (``apb_*``)
     - south
     - 4 ns in and out on ``apb_clk``
   * - scan, clocks and resets
     - south, at the mouth of the channel between the south lanes
     - scan 5 ns in and out of the 10 ns shift clock; in functional mode, where ``scan_in`` is not read and ``scan_out`` is not to be read, 185 ps in on ``scan_in`` and 370 ps out on ``scan_out``

The pin order of each edge is written by the floorplan scripts (``flow/esq/``) and can be read from the LEF. Every input is expected to be driven by a cell no stronger than ``BUFx4_ASAP7_75t_L``, and every output to see 10 fF.

Power
-----

The block takes VDD and VSS on M9 straps. The static IR drop limit of 2.5% per rail is shared as 1.5% for the top level and 1.0% inside each partition. The top's budget assumes bumps on a 50 um pitch per rail over the block, which chip integration must confirm. The SRAMs are counted at 2.0 mW per ``fakeram_256x128`` and 1.2 mW per other macro.

Test
----

Eight scan chains run from ``scan_in[i]`` through each partition in turn (lanes 0 to 3, then the egress partition) and then through the top's own flops to ``scan_out[i]``, shifting at 10 ns with ``scan_en`` high. Both clocks shift together from the tester, and the block meets hold between them in shift mode. The chains invert, because the ASAP7 scan flop has only an inverted output. The chip's test controller must hold ``scan_en`` low in functional mode.
