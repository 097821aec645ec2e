Minimum period in the partitions' timing views
==============================================

The top's sign-off run of release 1.0 failed the minimum period at ``u_egress/clk`` by 3.7 ps at the slow corner. The egress partition's slow view gave its clock pin this entry, while the partition's own sign-off run met 741 ps with +20.9 ps of setup slack::

    timing() {
      related_pin : "clk";
      timing_type : minimum_period;
      rise_constraint(scalar) {
        values("744.66083");

Diagnosis
---------

The view generator was run again on the release database of the egress partition (``6_final.odb``, ``6_views.spef``, ``6_views.sdc``, slow libraries), in a session of its own as the views stage runs it, and wrote the same 744.66 ps. In that session the least period over the partition's register paths (``report_clock_min_period``, with the propagated tree, reconvergence pessimism, derates and the 22 ps setup uncertainty) is 709.94 ps. Its path runs from ``u_descriptor.window_l4_copies[12]`` to ``u_reset.packet_tcp_header[101]`` and meets 741 ps with +31.06 ps::

    227.12 ^ u_descriptor.window_l4_copies[12]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    857.70 ^ u_reset.packet_tcp_header[101]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -22.00  914.67   clock uncertainty
     11.39  926.06   clock reconvergence pessimism
    -37.29  888.76   library setup time
     31.06   slack (MET)

The generator's figure was then compared with the session's under changed settings. Neither the paths from the ports nor the gating check of the root clock gate (+128 ps) is the cause.

.. list-table:: minimum period of ``clk`` in the egress partition's slow view (ps)
   :header-rows: 1

   * - Session
     - Generator
     - Least period of the session
   * - release database as the views stage reads it
     - 744.66
     - 709.94
   * - setup uncertainty 0
     - 722.66
     - 687.94
   * - reconvergence pessimism off, or memory derates at 5%
     - 744.66
     - 709.94
   * - all derates 1.0
     - 715.87
     - 665.29
   * - ideal clocks
     - 692.98
     - 692.98
   * - parasitics extracted by OpenROAD in place of the router's
     - 733.64
     - 694.53

With ideal clocks the two agree, and with the tree propagated the generator's figure lies 35 to 51 ps above the session's. The lane's views show little of it (718.08 against 717.90 ps at the slow corner in the closure-1.1 run). The figure was not traced to one path. The generator has no setting that changes it.

Fix
---

The views stage (``flow/common/views.tcl``) writes each view in a session of its own corner, as before, and then replaces each clock's minimum period in the view with the least period that the same session reports for that clock, with the tree, its reconvergence pessimism, the derates and the setup uncertainty. The stage's log gives both figures, and it fails if a view has no minimum period or more than one for a clock. The top's hand-off views are written the same way.

.. list-table:: views of the partitions in the closure-1.1 run (commit 72d460b), generator and written figure (ps)
   :header-rows: 1

   * - View
     - Generator
     - Written
   * - lane, slow
     - 718.08
     - 717.90
   * - lane, typical
     - 536.58
     - 536.51
   * - lane, fast
     - 470.50
     - 470.50
   * - egress, slow
     - 719.86
     - 710.75
   * - egress, typical
     - 562.47
     - 556.49
   * - egress, fast
     - 510.66
     - 510.46

Not checked
-----------

The generator's arcs other than the minimum period were not compared with the partitions' own timing in this run.
