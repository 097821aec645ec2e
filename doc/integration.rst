Integration notes
=================

ESQ is handed to chip integration as one hard block, ``esq``, with the four lane partitions and the egress partition placed inside it. Four copies sit on the inspection ASIC, one for each 400GbE port. This manual lists what the chip must provide and what it receives. Figures that come from a layout name their run, most of them the release run of release 1.4 (commit df0276d).

Hand-off views
--------------

``make handoff`` builds the views of the top and of each partition into ``build/handoff/``, from the final layouts of the flow, and writes a manifest with the commit, whether the work tree was clean, and the size and sha256 of every file. Nothing that it builds is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top's GDS holds the partitions' GDS, merged by the flow
   * - LEF
     - pins and obstructions, written by the flow's abstract step
   * - Liberty
     - slow, typical and fast, each corner written in a session of its own from constraints without driving cells, with each clock's minimum period taken from the level's own least period over its register paths in that session (timing-views record); the top's views are written by the same step as the partitions'
   * - netlist
     - after scan stitching and the last ECO
   * - SPEF
     - one for each process corner of the platform's extraction rules, extracted from the final database in a session of its own; the ASAP7 rules hold one corner (``rc0``)
   * - SDC
     - ``func`` and ``shift``, written back from the final database with the port budgets resolved against the built clock tree, so that each file stands alone

Placement and orientation
-------------------------

The block is 568.84 by 426.88 um. Its views are drawn in R0, with the ingress on the west edge and the egress on the east edge, so the block is placed with its west edge towards the packet source and its east edge towards the traffic manager. Inside, lanes 0 and 1 form the north row in R0, lanes 2 and 3 the south row mirrored (MX), and the egress partition is full height along the east edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ingress (``in_*``), 643 pins
     - M4
   * - east
     - egress (``out_*``), 835 pins
     - M4, and one on M6
   * - south, at the mouth of the channel between lanes 2 and 3
     - APB, scan, clocks and resets, 110 pins
     - M5
   * - over the block
     - ``VDD`` and ``VSS``, 23 straps
     - M9

The position of every pin of the top and of each partition is in the pin-order tables that ``make pin-orders`` writes from the final DEF of each level, one CSV a level beside this manual. Every input is expected to be driven by a cell no stronger than ``BUFx4_ASAP7_75t_L``, and every output to see 10 fF.

Clocks
------

``clk`` runs at 1.35 GHz (741 ps) and ``apb_clk`` at 100 MHz, asynchronous to each other. In scan shift both run from the tester at 10 ns as one synchronous pair. The block's own tree reaches the lanes' clock pins 234 to 241 ps after ``clk`` at the slow corner and the egress partition's 282 ps after it, and their registers 485 to 499 ps after it, or 296 to 309 ps at the fast corner (Partition port budgets, release 1.4). The egress partition's clock pin takes a delay buffer only where that brings its registers nearer to the top's mean, and in release 1.4 it takes none. The chip's tree must deliver ``clk`` with the insertion delay of the block's Liberty view accounted for, since the port budgets below count from the mean arrival at the block's own registers.

Resets
------

Both resets are active low and asynchronous at the pins, and each is synchronized inside in its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length, with both clocks running
   * - ``rst_n``
     - the longer of 8 ``clk`` cycles and 4 ``apb_clk`` cycles
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles

The constraints bound each reset's wire from its pin to the first stage of its synchronizer by one period of its clock, counted from the clock's edge at the pin, and time no hold on it.

Scan
----

Eight chains run from ``scan_in[i]`` through the partitions in the order lanes 2, 0, 1 and 3, then the egress partition, and then through the top's own flops to ``scan_out[i]``. They shift at 10 ns with ``scan_en`` high, and the block meets hold between the two clocks in shift mode. The chains invert, because the ASAP7 scan flop has only an inverted output. The chip's test controller must hold ``scan_en`` low in functional mode.

The order makes each hop join neighbouring partitions: ``scan_in`` enters lane 2, whose scan pins are the nearest to the scan ports, the chain crosses the spine to lane 0, runs along it to lane 1, crosses back to lane 3 and goes on to the egress partition's west edge. Release 1.0 (commit 302e291) joined lanes 0 to 3 in turn.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``in_*`` inputs, ``out_ready``
     - 330 ps in, on ``clk``
     - 3 ns
   * - ``in_ready``, ``out_*`` outputs
     - 300 ps out, on ``clk``
     - 3 ns
   * - ``apb_*``
     - 4 ns in and out, on ``apb_clk``
     - 3 ns
   * - ``scan_in``
     - 185 ps in (not read)
     - 5 ns
   * - ``scan_out``, ``scan_en``
     - 370 ps for ``scan_en``; ``scan_out`` is not to be read and its setup is not timed
     - 5 ns for ``scan_out``, ``scan_en`` held at 1

Inside the block every partition port has a budget in its partition's constraints: the bus figures of the specification's Port budgets section, and generated lists of the bits that take figures of their own, derived from release 1.1's layouts. In shift mode every partition port has 7 ns outside. The top's flow closes to its share of each budget with budget views of the partitions, and ``make check-budgets`` times the routed top with them in both modes at both corners. The figures of every bit, the top's side and its margin are in Partition port budgets. Flat timing of the whole design is the final check across the levels.

Power
-----

The block takes ``VDD`` and ``VSS`` on M9 columns 22 um wide, 50 um apart for each net and 25 um between the nets, which lie under the bump columns. The partitions take them on M6 pins from the top's M7 straps, with a bundle of M7 straps on each partition's centre line (specification, section Power). The static IR drop limit of 2.5% per rail is shared as 1.5% at the top and 1.0% inside each partition, because the drops add. The top's budget assumes bumps on a 50 um pitch per rail over the block, which chip integration must confirm. The SRAMs are counted at 2.0 mW per ``fakeram_256x128`` and 1.2 mW per other macro.

.. list-table:: static IR drop, release-1.4 run
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Status
   * - lane partition
     - 1.0%
     - 0.92%
     - 0.84%
     - met
   * - egress partition
     - 1.0%
     - 0.27%
     - 0.42%
     - met
   * - top, with the partitions' power
     - 1.5%
     - 1.02%
     - 0.66%
     - met

Each level's figure comes from its own sign-off run, and the top's counts each partition's power from that partition's run. A rail's drops add across the levels, so the worst point of the block stays below the sum of the top's and a partition's figures.

Sign-off status
---------------

In release 1.4 the lane gives SIGNOFF PASS. The egress partition passes every check but its die-area goal. The top passes every check, its routing, DRC and LVS checks among them, but its die-area goal and its levels check, which reads the egress partition's OPEN (release-1.4 record). Flat timing of the whole design meets setup and hold in both modes at both corners, and the routed top meets every partition port's budget. The items listed open are these:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - egress partition utilization
     - 47.9% placed against 64%, since it is 86.4 um wide to route
   * - die area goals
     - egress partition 36,446 um2 against 28,300, top 242,826 um2 against 235,000
