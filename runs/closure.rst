Closure of the first pass
=========================

The whole sign-off runs of the buses run left items open at every level: the top's scan chains fed lane 0 from the top's own flops where the RTL feeds it from ``scan_in`` (equiv, rtl), shift mode missed hold by 300 ps on the APB-to-core paths, the top's supply grid broke the V6 spacing rule, the egress partition missed hold on its stream input and had one stream input without a port buffer, and the lane had one hold buffer over the slew limit. The top's placed timing read -199 ps, since its placement timed the partitions' registers a whole insertion delay after its own. Every level was rebuilt from an empty build folder with the changes below: the partitions at commit 5b8bc00 (``THREADS=7``), whose layouts are unchanged since, and the top last at commit 23a6680 (``THREADS=8``). The RTL did not change.

Changes
-------

- Scan at the top: each chain now runs from ``scan_in`` straight into lane 0 and through the partitions as the RTL joins them, then through the top's own flops to ``scan_out``. Those flops still form a loop out from the ports and back, which the chain enters at the core-clock flop nearest to the egress partition's ``scan_out``, and each chain then ends on a core-clock flop beside the scan ports (123 to 135 um from them), moved there from its place in a chain by the top's own stitch step (``flow/esq/scan_stitch.tcl``), so that the long hop runs between two flops. In func, ``scan_in`` takes a quarter of the core period outside the block and ``scan_out`` half. A first try gave both no share, which sign-off's sdc check refuses (a port's maximum delay must be above 0).
- Shift mode runs both clocks from the tester at 10 ns as one pair, so the layout flow now times hold between ``clk`` and ``apb_clk`` once the tree is built, and the APB clock's tree is lengthened at its root by a chain of BUFx4 buffers until it reaches the top's registers within 15 ps of the core clock at the slow corner. A first try left the difference to hold repair: it padded the crossing paths until one of them, ``u_apb.request`` into the first stage of its synchronizer, took 751 ps against the crossing's 741 ps bound at the slow corner (-24.0 ps), and the ECO that mended it moved 4,000 cells and did not route clean within 25 minutes. Func keeps both directions free of hold checks, as the clocks are asynchronous there.
- ``rst_n`` and ``apb_rst_n`` have no hold check in shift mode either, and keep a bound on their wires as in func (sign-off's constrained check wants a bound on an asynchronous input whose hold is cut). The bound of ``apb_rst_n`` is now one APB period, since its synchronizer runs on ``apb_clk``. Its delay counts from the mean clock arrival at the APB registers, and with the APB tree lengthened, the core period that bounded it before was 57 ps short. Flat timing had read -6.8 ps in shift mode at the slow corner from ``rst_n`` into the first stage of its synchronizer.
- The top's grid connects M2 and the partitions' M6 pins to its M7 straps with a cut pitch of 0.078 um, which keeps V6 cuts 46 nm apart against the rule's 45 nm. A first try at 0.34 by 0.08 um cleared V6 too, and its whole run read a static drop of 9.27% (VDD) and 10.14% (VSS) against 1.5%. That was first taken for the sparser cuts, but the drop stayed at 8.81% and 9.77% with 0.078 um, and its cause is the partitions' power (sign-off, below).
- The ECO stage repairs hold up to 8 ps instead of only below 0, and runs ``repair_design`` where extraction shows a slew or capacitance miss.
- The egress partition's stream input takes at least 30 ps. With 0, its routed hold was -15.9 ps at the slow corner, and the ECO at 8 ps of margin left hold at +0.9 ps and setup at -0.2 ps, because the input register's clock skew left no delay that met both on every bit. A lane's view gives 161 ps or more from its clock pin to ``lo_out`` at the fast corner, of which its tree takes about 125 ps, and the top adds two OR gates.
- Before its tree, the top's flow gives ``clk`` an ideal latency of 225 ps, the partitions' insertion delay. The timing views' clock tree paths put the partitions' registers at that time too, so placement times the paths between the levels as the tree will balance them. The first attempt also set the latency of the partitions' clock pins to 0, which the views then took as their registers' time, and timed hold between the clocks before the tree, where the ideal latency is the slow corner's at both corners. Setup repair after placement then added 410 hold buffers on the APB-to-core paths and read -145 ps. Both were removed.

Layout
------

.. list-table:: flow reports at the slow corner (hold at the worse corner)
   :header-rows: 1

   * - Figure
     - Lane
     - Egress
     - Top
   * - placed setup slack, buses run
     - +11.3 ps
     - +52.0 ps
     - -199 ps (no repair)
   * - placed setup slack, this run
     - +11.3 ps
     - +52.0 ps
     - +37.6 ps
   * - routed setup and hold, before the ECO
     - +23.3 ps, +4.3 ps
     - +18.3 ps, +7.5 ps
     - +24.7 ps, +1.2 ps
   * - after the ECO
     - +23.2 ps, +9.0 ps
     - +18.3 ps, +10.7 ps
     - +24.7 ps, +10.4 ps
   * - cells the ECO added
     - 1,748
     - 709
     - 1,090
   * - router violations
     - 0
     - 0
     - 0

The ECO's report for the lane shows the slew miss that it mended::

   routed   slow   setup     23.3 ps  hold     10.9 ps
   routed   fast   setup     68.9 ps  hold      4.3 ps
   routed   1 slew and 0 capacitance misses
   cells added 1748, resized or moved 2, nets rerouted 3499
   eco      slow   setup     23.2 ps  hold     24.6 ps
   eco      fast   setup     69.0 ps  hold      9.0 ps
   eco      0 slew and 0 capacitance misses

The top's flow reports ``apb clock: 13 delay buffers at its root, 9.6 ps behind the core clock at the slow corner``. The floorplan check passes at the top and the lane and shows the new chains (``scan chains: 8 of 8 reach scan_out``, 948 to 956 of the top's own flops a chain). The egress partition's check still fails on its utilization (pending). The scan shift simulation of the routed netlists passes on all three levels, the top's chains being 9,403 to 9,411 stages long. ``make checks`` passes: bank-access latency, four-state reset, end-to-end latency and an SLVT share of 18.40% in the lane, 5.88% in the egress partition and 0% at the top.

Flat timing
-----------

``make flat-timing`` on the routed netlists and extracted parasitics of all three levels, with propagated clocks:

.. list-table:: worst slack (ps), no failing endpoint
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +18.3
     - +23.2
   * - func, fast
     - +158.9
     - +9.0
   * - shift, slow
     - +4,470.9
     - +23.2
   * - shift, fast
     - +4,684.5
     - +9.0

The worst func setup path runs inside the egress partition, from ``u_config.word_high[0]`` to ``u_config.cfg_rdata[4]``. Before the APB clock was lengthened, it was the APB-to-core crossing at +17.1 ps, with the hold buffers of the shift mode in it. Shift mode first failed by 2,959 ps on ``rst_n``, whose 3 ns input delay of that mode counted against a 741 ps bound, so the resets are bounded there by the shift period.

Sign-off
--------

The lane's first whole run passed every check but electrical, which failed only because its pending row named a slew miss that is gone. The row was removed and the run repeated on the same layout, which signs the lane off::

   PASS  slack        36 of 36 items passed
   PASS  electrical   14 of 14 items passed
   SIGNOFF PASS esq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its setup slack is +24.6 ps, hold +8.8 ps, IR drop 0.77% and 0.71%, clock latency 231 ps with 22 ps of skew, SLVT 18.4% of its cells.

The egress partition's whole run signs it off::

   PASS  slack        36 of 36 items passed
   PASS  electrical   14 of 14 items passed
   SIGNOFF PASS esq_egress: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its setup slack is +24.0 ps, hold +10.5 ps, IR drop 0.25% and 0.42%, clock latency 242 ps with 29 ps of skew. Mutants 100% (control 90%), coverage 99.6% of lines and 97.9% of branches.

On the top, ``--only structure,crossings,equiv,rtl,slack,electrical`` on its first layout passed every item (setup +25.7 ps, hold +9.4 ps) but for the pending rows of slack, equiv, rtl and crossings, which named misses that are gone and were removed. Its first whole run, on the layout with the 0.34 um cut pitch, failed on IR drop, on the scan ports' zero budgets (sdc) and on the resets' missing bound in shift mode (constrained), and was stopped for the fixes above. The whole run on the final layout (commit 23a6680, with the shift constraints of d747ac7, ``-j 8``) reads::

   PASS  slack        36 of 36 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.81 % (at most 1.5), 61.7 mV at u_lane0 (135.504, 348.18)
           fail drop/VSS: 9.7676 % (at most 1.5), 68.4 mV at u_lane3 (357.408, 78.18)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: 463308 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL esq (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +10.2 ps (func, slow, from ``scan_in[1]`` into lane 0), hold +9.8 ps (func and shift, fast). No V6 spacing marker is left. The check levels found the partitions' own runs on the GDS that the top merges. The run took 88 minutes, most of them in DRC.

The top's static drop is the one miss. With the partitions' own runs in place, the check counts each partition with its run's power (a lane 89.7 mW, the egress partition 55.1 mW), and the solver loads that current at the middle of each of the partition's M6 pins. The M7 straps of the top, 0.544 um wide and fed by M8 straps every 25 um, carry it there: the largest currents in the report run on those straps and on the M8 straps beside the M9 sources. The earlier top runs read 0.79% and 0.85% without the partitions' power. The grid over the partitions needs wider or denser M7 and M8 straps, which this run did not try. The miss is listed in ``signoff/pending``.

Not checked
-----------

- The testbench's runs took 38.5 s in the top's whole run, under the 40 s aim, but 43 to 61 s in other runs on this machine while layout jobs ran beside them.
- The top's ideal latency before its tree (225 ps) is set by hand from the partitions' views and not derived by the flow.
- No own check holds the top to the 30 ps minimum that the egress partition's ``lane_in`` assumes. Flat timing met hold at the fast corner with +9.0 ps.
