Routed ECO
==========

The lane partition routed without a router violation and with +7.2 ps of setup slack, but its final report held it to -1.0 ps of hold at the fast corner, so ``make routed-esq_lane`` failed. The miss was a scan path from ``u_bank.u_context.outgoing[243]`` (QN) to ``u_bank.u_config.context_assembly[236]`` (SI), whose capture clock arrives 14.8 ps after its launch clock. Misses of this size are mended on the routed layout by a stage of its own, instead of a new run of the flow with other settings.

Stage
-----

The ECO stage (``make eco-LEVEL``, ``flow/common/eco.tcl``) runs at every level between the route and final stages. It reads the router's database with the slow and fast libraries, the routed SDC and parasitics extracted from the routed wires, read once for each corner. Its figures for the routed lane equalled the final report's (+7.2 ps setup, -1.0 ps hold).

Where either slack is negative, the stage removes the fillers, repairs hold (and setup, for a miss of at most ``ECO_SETUP_REACH``, 30 ps) with a margin of 2 ps, and puts a delay cell ahead of every endpoint that the hold repair leaves. Only new, resized and moved cells are legalized, with the others locked. Every net whose pins changed or whose cells moved loses its wires, and the incremental global route and the detailed router wire them again. Fillers and supply connections follow, and the result is timed again. Its database replaces ``5_route.odb``, so the final report, GDS, views and sign-off's ``6_final`` files come from it. A level with nothing to mend passes the router's database through byte for byte and says so in its log (``logs/.../5_4_eco.log``). A failed step fails the make target.

Result
------

From an empty flow folder at ``THREADS=4``, the lane took 205 s to the final stage, 16 s of it in the ECO. The stage's report (``reports/.../5_4_eco.rpt``) reads:

.. code-block:: text

   routed   slow   setup      7.2 ps  hold      6.0 ps
   routed   fast   setup     72.5 ps  hold     -1.0 ps
   cells added 559, resized or moved 4, nets rerouted 1123
   eco      slow   setup      7.2 ps  hold     19.4 ps
   eco      fast   setup     72.5 ps  hold      6.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - router violations
     - 0
     - 0
   * - final report setup, TNS
     - +7.2 ps, 0
     - +7.2 ps, 0
   * - final report hold
     - -1.0 ps
     - +6.9 ps
   * - ``make routed-esq_lane``
     - FAIL
     - PASS
   * - sign-off slack (``--only slack``)
     - not run
     - pass: setup +14.9 ps (func, SS), hold +6.6 ps (func, FF)
   * - cells
     - 71,498
     - 72,057

The repair added far more buffers than the one miss needs, because it also pads ends that meet hold narrowly. Its count at other margins is in ``tools/README.rst``. The margin stays at 2 ps, and the 0.2% of area that it cost routed clean in the router's first four passes.

The sign-off slack run passed every item, so the pending rows ``routed-esq_lane`` and ``esq_lane:slack`` are removed.

Egress partition
----------------

The egress partition was taken through the same stages from an empty flow folder (861 s). Its route left 126,460 router violations after nine rounds, and extraction refused the layout with 17,236 faults, so the ECO stage failed, as it must. The final report fails on the same extraction when it reads the router's database directly, so the egress partition had no final stage in this state before the ECO either. The ECO's log now gives the route's violation count ahead of the extraction.

Not checked
-----------

The retry after a pin without an access point (DRT-1231) did not occur on the lane. It was forced once in a scratch folder, by a router call that raised that error after routing. The stage took the wires off the two nets at the named SI pin, routed them again without a violation, and ended with the same figures. The setup repair has not run, because no level reached it: the lane met setup, and the egress partition did not get past extraction. The top was not run, since its global routing still overflows. Sign-off's slack check was run after the ECO only.

Agreement with sign-off
-----------------------

In the release run the top's final report gave +3.3 ps of setup, and sign-off read -6.2 ps on a path from ``scan_in[0]`` into lane 0 (14.5 ps apart in the closure run before it). The routed release top was timed again in sessions of its own at the slow corner in func, each changing one input, to find the cause.

.. list-table:: release top, worst setup in the core clock group and on the ``rst_n`` bound (ps)
   :header-rows: 1

   * - Parasitics, constraints
     - Worst (``u_lane0/scan_in``)
     - ``rst_n``
   * - router's extraction, the SDC that the flow wrote after the tree
     - +3.30
     - +22.85
   * - router's extraction, the SDC read again on the routed layout
     - -3.54
     - +16.02
   * - sign-off's extraction, the SDC read again
     - -6.88
     - +5.07
   * - sign-off's own run
     - -6.2
     - +5.8

Two causes account for the difference. First, the port delays count from the register of mean clock arrival (``at_mean_arrival``). The flow fixes that register when it reads the constraints after the tree, and writes it into every later SDC, while sign-off picks it again on the routed layout. The pick moved the worst path by 6.8 ps. Second, the router's own extraction differs from the one that sign-off runs in OpenROAD. On the same layout its SPEF gave 9% more capacitance (median over 57,162 nets) and 1.3% less resistance, and setting the cuts' resistance before it changed nothing. OpenROAD's extraction of the final DEF, with the platform's cut resistances, reproduced sign-off's SPEF on every net.

The ECO stage and the final stage now extract the layout with OpenROAD (``flow/common/extract.tcl``) and read the constraints again on the result, and the final stage writes that timing to ``reports/.../6_final_timing.rpt``, which ``make routed-LEVEL`` reads. Its SPEF replaces the router's as ``6_final.spef``, so the views and hand-off read it too. With both changes the release top read -6.88 ps against sign-off's -6.2 ps and +5.07 against +5.8 ps, about 0.7 ps apart, which was not traced further. The top's ECO therefore repairs setup up to 3 ps where it kept 15 ps. The partitions' ECO margins (2 ps for setup, 8 ps for hold) are unchanged.


Hold repair on ``out_ready``
----------------------------

Release 1.1's top routed with +25.7 ps of setup and +3.9 ps of hold at the fast corner, the hold on ``u_egress/out_ready``. Against the stage's hold margin of 8 ps the repair ran 40 rounds on that pin and placed 663 buffers and resized 302 cells across the top, since laypnr's hold repair also pads ends that meet the margin narrowly (tool notes). Afterwards hold was +9.3 ps and setup +2.9 ps, and sign-off read +2.3 ps of setup on the same pin, whose fast-corner buffer costs about three times its delay at the slow corner.

The pin's hold is tight because the top's ``out_ready`` may change at the top's mean clock (minimum input delay 0), reaches the egress partition through the top's port buffer (and, after the repair, one hold buffer), and the egress partition's registers take the clock later, behind the two delay buffers on its clock pin (``flow/esq/cts_post.tcl``). The egress partition's timing view then lumps its registers' hold into one arc. Flat timing of the release layouts (both netlists and every SPEF, fast corner) read the pin's worst hold path, into ``u_output.queue_used_copy[13]``, at +19.6 ps after the repair, where the view-based top read +9.3 ps, so the view reads about 10 ps less than flat timing on that pin and the repair was not needed.

The top's stage therefore repairs hold up to 3 ps (``flow/esq/config.mk``), which covers the 0.5 ps between the stage and sign-off. The partitions keep 8 ps, since flat timing reads hold inside a partition up to 6 ps worse than the partition alone (tool notes). Release 1.2 shows the result.
