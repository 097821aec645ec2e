Release 1.3
===========

Release 1.3 is the design of commit 3536a73. It differs from release 1.2 by three mends of the lane's RTL (the transport checksums end at the segment, the fields that the lane reads from the received window go through its length mask, and a straddling overwrite aligns its segment words from l4), by the testbench cases that find them, and by documents. The egress partition's and the top's RTL and every constraint are unchanged.

The release run took the commit from a clean clone, placed beside the locked limits as in CI's checkout, into an empty build folder, and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 21:23: both partitions through routing, their ECO, GDS and views side by side, then the top's flow beside the partitions' sign-off runs, then the top's sign-off run. That run was stopped (Verdicts), so the project's own scripts ran on a copy of the build folder (Project's scripts). The layouts of both partitions came out identical to those of a working build of the same commit (``6_final.v`` compared), so the flow repeats.

The mends
---------

Three faults of the lane were mended in one change of the RTL, laid out once. The interface manual's Checksums section and the TCP reset paragraph of Outputs state the rules as they now stand.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - an overwrite of Ethernet padding updated the TCP or UDP checksum, which no receiver then accepts
     - the checksum unit took every overwritten word at or after l4 into the transport checksum
     - the input unit keeps the IPv4 total length or IPv6 payload length of the received window, the window state carries the segment's end e (moved by inserts and deletes like a header offset, no bound at or past byte 128), and only words that start below e count, the second byte of an odd segment's last word as zero
   * - a set RST bit at or above a short packet's length withheld its reset and counted RESET_BAD
     - the flags byte, the IPv4 header length and the checksum fields were read from the unmasked beat
     - the field rotators take the beat as the window buffer keeps it, bytes at and above the length cleared
   * - an overwrite that started in front of l4 aligned its transport words from l3, wrong for an odd l4 - l3
     - one alignment served every word of the transport checksum
     - each word takes the l4 alignment when it lies in the segment and the l3 alignment when it is an address word

Three testbench cases cover them: ``sweep_segment_ends`` (single overwrites of 1 to 4 bytes from the byte before the transport header's end, on IPv4 and IPv6 TCP and UDP, with segment ends of both parities before padding) and ``straddle_alignments`` (l4 - l3 odd with no network header, an unknown one, IPv4 and IPv6) in the ``rewrite`` run, and ``sweep_short_resets`` (lengths l4 - 10 to l4 + 13 with l4 at 34, 54 and 90, the RST bit set and clear behind the end) in the ``copies`` run. The reference model follows the segment's end and builds a reset from the masked window, so short packets with a reset word, which it used to leave open, are now predicted. On the previous RTL (commit 13e66d3) the committed testbench fails both runs in the four-state simulator at seed 1::

   BENCH FAIL rewrite: 196 mismatches, first: packet seq 163: header byte 50 expected f1 seen 06
   BENCH FAIL copies: 2 mismatches, first: packet seq 414: error expected 0 seen 1

The first rewrite mismatch is the TCP checksum of a padded 60-byte frame. The copies run stops at its drain after a short packet of the existing sweep of l3 offsets, which the model now predicts. In scratch copies of the testbench each new case was also run alone on the previous RTL, and each failed (``straddle_alignments``: 32 mismatches, first at byte 67, the TCP checksum with l4 at 51; ``sweep_short_resets``: 28 mismatches, first ``error expected 0 seen 1`` on a 24-byte packet with l4 at 34). On the new RTL all 13 runs pass in the four-state simulator.

No earlier ECO script or metal-only patch belongs to the lane's layout, so nothing is kept outside the build for this change. The lane was laid out again in full.

Lane utilization
----------------

The first form of the mend read the length field through a rotator of its own and compared each field's position with the length. It added 1,382 cells and 155 um2 to the synthesized lane, and the lane placed at 65.3%, outside the floorplan target of 62% within 3 points. The input unit alone, synthesized by itself, showed where the area went, and the released form shares the l3 rotator, rotates the kept beat and keeps only whether the length's high byte is nonzero. A third form, which rotates the unmasked beat and masks the flags and length bytes after it, was placed in a scratch build and came out larger.

.. list-table::
   :header-rows: 1

   * - Lane RTL
     - Input unit alone (um2)
     - Synthesized lane (um2, cells)
     - Placed (floorplan check)
   * - release 1.2
     - 2,207.2
     - 8,295.6, 54,547
     - 64.7%
   * - first form of the mend
     - 2,319.2
     - 8,450.9, 55,929
     - 65.3%
   * - masks after the rotation
     - 2,265.4
     - 8,394.0
     - 65.21%
   * - released form
     - 2,241.3
     - 8,352.8, 54,860
     - 65.04%

The floorplan check prints 65.0% and fails the lane's utilization by 0.04 points. The lane's outline is held by its die-area goal (31,482.7 of 31,500 um2), so the core cannot grow, and the miss is listed in ``signoff/pending`` under the utilization target alone. Of the lane's placed growth over release 1.2 (0.34 points, about 104 um2), 57 um2 is synthesized logic and the rest came from the placement repairs, which size cells to keep 15 ps of setup in hand. The requirement's 62% was already missed at 64.7%, inside the check's tolerance.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop, VDD and VSS
     - Mutants, control draw
     - Lines, branches
   * - lane
     - release run: SIGNOFF FAIL, 24 checks pass, four end in a tool time-out; run again: SIGNOFF PASS, 28 checks
     - +4.2
     - +9.9
     - 0.90%, 0.95% (limit 1.0%)
     - 96.7%, 85%
     - 100%, 100%
   * - egress
     - SIGNOFF OPEN, 27 checks pass, die-area goal open
     - +12.6
     - +10.7
     - 0.27%, 0.42% (limit 1.0%)
     - 100%, 90%
     - 99.6%, 98.3%
   * - top
     - no verdict: the run was stopped with 24 checks passed and routing, DRC and LVS still running
     - +42.6
     - +8.4
     - 1.02%, 0.81% (limit 1.5%)
     - 100%, 85%
     - passed (figures not written)

The egress partition's report ends::

   SIGNOFF OPEN esq_egress (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off run was stopped at 01:19, 1 hour 55 minutes in, after its checks of the constraints, slack, electrical limits, power, IR drop, equivalence, RTL match, gate simulation, mutants and coverage had passed (24 checks), with its routing check and the DRC of 491 windows under way and LVS not started. It was stopped so that the lane's second run and a trial of CI could finish that night: with the top's run beside them, the machine's memory had run out twice, and each time the kernel ended a tool of a CI trial, which had been given the lowest priority. The top's slack and IR figures above are read from the reports that its slack and IR checks had written (the worst path of every group in ``timing/*/*/setup.rpt`` and ``hold.rpt``, and the extreme voltages in ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), since the stopped run left no ``report.json``. Its mutants check caught 30 of 30 over all modules and 17 of 20 in control logic, with the survivors 95, 101 and 107 of release 1.2. Its levels check, not reached, would have read the lane's failed report of the release run.

The lane's sign-off in the release run passed 24 checks, slack, DRC, LVS, IR drop, equivalence, mutants and coverage among them, and ended in an error on four::

   clocks       openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/esq_lane/timing/func/SS/audit.log
   SIGNOFF FAIL esq_lane (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four share one tool run, the audit of the functional constraints at the slow corner, which goes through every port. It had written 1,075 of the lane's 2,273 ports when the default hour ran out, while the egress partition's audit took 35 minutes. Release 1.2's lane passed the same checks. The lane's and the egress partition's configurations now lengthen their tools' time-outs (commit 8e2bdb9), and the lane's sign-off was run again, whole and with ``--record``, in a clean clone of that commit with the release run's build folder linked in and its reports written outside it (Lane sign-off again, below).

The flow's final reports gave +13.9 ps of setup and +10.0 ps of hold at the lane, +12.5 and +9.4 ps at the egress partition, and +11.7 and -0.8 ps at the top, whose flow times the partitions with their budget views. The top's -0.8 ps is the hold of ``out_desc[37]`` from the egress partition at the slow corner against that view. The ECO stage's own timing read +1.3 ps of worst hold at the slow corner, and the timed budget check, which keeps no margin, reads +2.1 ps on the same pin (Port budgets).

Port budgets
------------

``make check-budgets`` timed the routed top with budget views that keep no margin and passed:

.. list-table:: the top's worst partition pin, timed with budget views (ps)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +12.6 (``u_lane1/cfg_rdata[15]``)
     - +2.1 (``u_egress/out_desc[37]``)
     - +18.9 (``u_egress/out_data[482]``)
     - +6.0 (``u_egress/out_ready``)
   * - shift
     - +1,504.2 (``u_lane2/scan_in[0]``)
     - +2.1
     - +1,735.1 (``u_lane2/scan_in[4]``)
     - +6.0

The generated document Partition port budgets gives every bit's figures on these layouts. Counted from the clock pins' mean arrival, two groups read short there, the lane's ``cfg_rdata[15]`` and ``cfg_rdata[4]`` by 1.0 ps and five of the egress partition's ``out_desc`` bits by 3.3 ps, which the timed check does not count as misses (port-budgets record).

Project's scripts
-----------------

The scripts below ran on a copy of the release build folder in another clean clone (commit 8e2bdb9, whose differences from 3536a73 are the checks, records and sign-off configurations of that day), while the top's sign-off still ran. The tracked files of that clone were unchanged by all but ``make doc-tables``, whose tables are committed.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make checks`` (bank-access latency in both simulators, end-to-end latency, four-state reset, SLVT share)
     - pass: equal for all 16 pairs and at most 10 cycles on each plane, 35 cycles constant, no unknown control output after reset, SLVT 18.97%, 7.21% and 0%
   * - ``make scan-shift``
     - pass on every chain of every level (13,473, 14,337 and 75,874 scan flops)
   * - ``make flat-timing``
     - met: func +28.0 ps setup and +26.0 ps hold at the slow corner, +188.2 and +8.4 ps at the fast corner; shift +4,273.3 and +26.0 ps, +4,598.9 and +8.4 ps
   * - ``make check-budgets``, ``check-budgets-xfail``
     - pass (above), and the bad cases fail as they must
   * - ``make check-floorplan-LEVEL``
     - every item passes: lane 59 of 59, egress partition 30 of 30, top 41 of 41 with channels of 11.952 and 12.000 um
   * - ``make check-utilization-LEVEL``
     - lane 65.04% (fails, listed), egress partition 47.9% (fails, listed), top 70.5% (no target)
   * - ``make check-floorplan-bad``
     - fails on its three bad cases as it must, with channels of 14.832 and 15.600 um named
   * - ``make equivalence-LEVEL``
     - the final netlist of each level equals its RTL: lane 31 s, egress partition 28 s, top 15 s at 4 threads
   * - ``make handoff``, ``port-budgets``, ``pin-orders``, pictures
     - done; the tables and pictures are committed

The egress partition's floorplan items, each passed: placement of every instance, the orientation, place inside the core and fixed status of its four template memories, their halos, the keep-outs of its two channels between memories (2.0 um), the pin sides (978 pins west and 835 east, none elsewhere), the port list, routing layers M2 to M6, pin layers, supply wiring up to M6, 8 scan ports, 8 chains reaching ``scan_out``, 14,337 of 14,337 scan flops on a chain and chain lengths of 1,792 and 1,793.

Lane sign-off again
-------------------

The lane's sign-off was run again in a clean clone of commit 8e2bdb9 beside the locked limits, with the release run's build folder linked in as ``build`` and its reports written outside it: ``signoff run signoff/esq_lane.toml -j 4 --record --out DIR``. The commit differs from 3536a73 in checks, records and the sign-off configurations' time-outs, and in the synthesis script, which now also writes its inner stages (the netlist stays the same, and sign-off read the release run's). It ran from 23:27 to 02:02, beside the top's sign-off run for its first two hours, and ended::

   PASS  exceptions   3 of 3 items passed, 8395 s
   PASS  constrained  19 of 19 items passed, 8397 s
   PASS  clocks       10 of 10 items passed, 8397 s
   PASS  sdc          20 of 20 items passed, 8407 s
   SIGNOFF PASS esq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the release run's lane (setup +4.2 ps, hold +9.9 ps, 96.7% and 85% of mutants with survivors 31, 91, 96 and 102, 100% of lines and branches), and they are the lane's rows of ``runs/signoff.csv``. The audit that had stopped at the hour took about 2 hours 20 minutes here. The egress partition's rows are those of the release run, which equal release 1.2's, and the top's rows stay those of release 1.2, since the top's run was stopped. The lane's setup margin fell from +10.2 ps in release 1.2 to +4.2 ps. Its worst path is an input path against its port budget (``bc_in[452]`` to ``u_input.in_data[378]``), which the mends did not change. The cause of the 6 ps was not traced. In synthesis the worst path now runs from the beat register through the length mask and a field rotator, which the layout closed.

CI trial
--------

A clean clone of main at commit 71375d3, which differs from 3536a73 in checks, the sign-off configurations' time-outs, records, documents, generated tables and pictures, ran ``.ci/run`` with an empty HOME beside the locked limits and passed in 3,543 s: 29 checks passed, none failed, and the utilization targets of the lane and the egress partition failed as listed. It ran beside the lane's second sign-off run for its first 40 minutes, on 8 threads as CI does.

.. list-table::
   :header-rows: 1

   * - Group
     - Time (s)
   * - the three fast sign-off runs beside the partitions' placement
     - 1,355
   * - the partitions' early sign-off
     - 354
   * - the partitions' routing
     - 611
   * - the top's placement beside the partitions' equivalence checks and their bad cases
     - 137
   * - the top's routing
     - 467
   * - the top's equivalence check and its bad case
     - 49

Four earlier starts of the trial, three of them on 4 threads, were ended while the top's sign-off ran beside them, when the machine's memory ran short. Twice the kernel ended one of their tools first.

Open and unchecked
------------------

- The lane's utilization (65.04% against 62% within 3 points), the egress partition's (47.9% against 64%) and the die-area goals of the egress partition and the top stay open (``signoff/pending``).
- The lane's run with the release bars was not made for this release, since its second whole run ended at 02:02. Release 1.2's lane passed them.
- The bench's runs take longer than the sign-off command's 40 s aim (the bench check's notes give 109 to 148 s on the loaded machine of these runs, where the testbench notes give 54 to 61 s measured one run at a time). No run was shortened.
- The SRAM enable rule is checked by the wrappers' assertions in the bench and in CI's expected-failure case, and not in sign-off's mutants check.
- The flow's final report and the sign-off command read the egress partition's hold 1.3 ps apart (+9.4 and +10.7 ps), and release 1.2's flow report read +10.9 ps of setup where this one reads +12.5 ps for a partition whose sign-off figures are the same; neither was traced.
