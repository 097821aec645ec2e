End-to-end latency
==================

``make latency-report`` runs the testbench's ``workload`` run, in which ``in_valid`` and ``out_ready`` stay high with a realistic share of mirror, reset and rate-limit actions, and reads its figures. Latency counts the cycles from the acceptance of a packet's first beat to its first output beat. The run is part of the release run (commit 302e291).

.. list-table:: workload run, seed 1
   :header-rows: 1

   * - Figure
     - Value
     - Requirement
   * - packets
     - 520 (579 outputs, 59 of them copies: 29 mirror copies and 30 TCP resets)
     -
   * - minimum latency
     - 35 cycles
     - equal to the maximum
   * - maximum latency
     - 35 cycles
     - at most 40
   * - egress rate
     - 675.0 Mpps
     - at least 675

The bench's own line::

   outputs 579 (packets 520, copies 59), windows 520, latency 35..35 over 520 packets

Every packet left exactly 35 cycles after its first beat was accepted, which is the fixed latency of the specification's slot schedule. Copies take their own slots and do not change the packets' latency. ``make latency-report-xfail`` fails on a log whose latency varies, as it must.
