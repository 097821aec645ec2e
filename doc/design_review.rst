Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. A second round of cases from reading the plan followed (S1 to S6), and the changes it brought were reviewed again in the same way (C1 to C15). A fourth round reviewed the change of the buses (P1 to P4) before it was built, and a fifth the fixes of S3 and S4 (F1 to F6) before their RTL was written. The last column names the testbench run (``+test=NAME``) or the run record that covers each finding.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Context reads and policer updates shared one request path and one response path. At full rate a later packet's inner context read and an earlier packet's policer update leave one lane in the same cycle, and a context row and a verdict return to one lane together, so one is lost.
     - serious
     - Two request planes and two response planes with their own registers and multiplexers, and the same register count on all 16 lane-to-bank paths of each plane.
     - ``workload`` (both handles in one bank with rate limits), ``policer``, the bank-latency report of the 16 pairs
   * - R2
     - A legal program with three rate-limit words has only two update offsets, so the third update is lost or collides with the next packet's.
     - serious
     - At most one rate-limit word per context takes effect, at its context's offset. Further ones are ignored and counted.
     - ``policer`` (extra rate-limit words, counter and bucket state read back)
   * - R3
     - A core reset while ``out_ready`` is low never reaches registers behind closed clock gates. After reset a stale second beat leaves with ``out_sop`` low, stale bucket writes follow, and at power-on the valid bits stay unknown.
     - serious
     - Clock gates are enabled during their partition's reset, SRAM enables are low during reset, and the minimum reset length covers synchronizer, tree and two cycles.
     - ``freeze`` (core reset during a freeze), four-state simulation after reset with ``out_ready`` low, the SRAM wrappers' assertion that every enable is low in reset, in every run of the testbench (``reset_core`` reads every bucket memory in the first cycle of a reset)
   * - R4
     - A reset withdraws an APB request while the core is busy. The next transfer takes the old acknowledge, so a write is lost and a read returns old data.
     - serious
     - The core acknowledges only if the synchronized request stayed high until the access finished, and the APB side raises a request only while the synchronized acknowledge is low.
     - ``resets`` (each reset alone in each cycle of the handshake, next transfer checked)
   * - R5
     - The traffic manager holds ``out_ready`` low at bring-up, the whole pipeline freezes, and the first SRAM write waits for ever.
     - serious
     - The pipeline freezes only when a valid beat is near the output, so an empty pipeline keeps moving and configuration slots are issued.
     - ``apb`` (contexts and templates loaded with ``out_ready`` low from reset)
   * - R6
     - A 4-byte insert pushes window bytes 124 to 127 out, and the traffic manager resumes the payload at byte 128, so four bytes are lost. A 64-byte template then needs 196 bytes of output.
     - serious
     - The rewrite register holds 192 bytes, ``out_desc`` carries the original bytes that the header replaces, and encapsulation plus net insertion are at most 64 bytes, with an error beyond.
     - ``rewrite`` (net insertion near and over the limit)
   * - R7
     - The single-port staging ring is written when a packet arrives and read for a copy just before output, so a packet ten slots after a copy writes in the cycle of the copy's read.
     - serious
     - The ring is written at the same offset from the slot at which copies read it, from an unchanged copy of the window carried beside the rewrite register.
     - ``copies`` (copies on every lane, back to back)
   * - R8
     - A gap between a window's two beats dispatches a slot with half a window, and the second beat lands in the next slot.
     - serious
     - The ingress station collects both beats before dispatch.
     - ``framing`` (gaps inside windows)
   * - R9
     - A 14 um ingress strip has too few vertical tracks for the ingress bus plus straps, and its rows are too short for taps.
     - serious
     - The strip is 28 um wide.
     - top placement and global route, congestion map in the run record
   * - R10
     - The planned widths add to 498 um on a 480 um die, which squeezes the egress partition to 86% utilization.
     - serious
     - The die is 503 by 400 um, derived again from the first synthesis (the spine grew in the third round). The partitions were grown later until they routed, to a die of 557.5 by 469.1 um (partition-routing run).
     - floorplan check on the placed design (utilization, channels), which now fails on utilization and is listed
   * - R11
     - M6 and M8 are both horizontal, so an M8 strap reaches a mirrored lane's M6 pin only by chance and a partition can be left unconnected.
     - serious
     - Vertical M7 straps over every partition, joined to its M6 pins, with M8 and M9 above.
     - grid check of the top, which passes (closure run); the top's IR run misses its 1.5% share with the partitions' power (pending)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A traffic manager may raise ``out_ready`` only after it sees ``out_valid``. With admission tied to ``out_ready`` no packet enters, so the port hangs.
     - serious
     - Admission does not depend on ``out_ready``. The freeze and the skid buffer give the backpressure, and a waiting beat always shows ``out_valid``.
     - ``freeze`` (traffic manager that waits for ``out_valid``)
   * - S2
     - An overwrite near the window's end followed by an insert pushes rewritten bytes out of a 128-byte register, so the packet leaves with the old field and the new checksum.
     - serious
     - The rewrite register holds 192 bytes and the output carries all rewritten bytes.
     - ``rewrite`` (overwrite at bytes 126 and 127, then an insert at byte 12)
   * - S3
     - With packets near the output and ``out_ready`` low for long, the pipeline freezes, and a configuration access waits for the traffic manager.
     - serious
     - Specified and built in the RTL with the fifth round's F1 to F3. A memory command in a frozen pipeline is made directly at the memory while the configuration controller holds the advance tree, the frozen read in the memory's output is replayed, and a caught slot access is cancelled. The interface manual gives the bound and which jobs see the new content.
     - ``freeze_config`` (commands in a long freeze, at every caught offset, short freezes and resumes during a command), Murphi models with direct accesses
   * - S4
     - Outer Ethernet, IPv6, UDP and VXLAN need 70 bytes, more than the 64-byte encapsulation limit of the requirements.
     - serious
     - The header list is built and 64 bytes bound the template. The positions of the generated length and checksum fields carry the header's bytes from 64 on, so headers reach 72 bytes over IPv4 and 70 over IPv6. Window bytes beyond the two beats are taken from the original packet when unchanged, and a packet whose changed bytes do not fit is dropped and counted. Built.
     - ``encap`` (IPv6 VXLAN and GENEVE at 70 bytes, IPv4 for comparison, overwrite at the window's end before an insert, overflow), ``rewrite``
   * - S5
     - A mirror copy leaves several packets after its original, and without the packet's identity the traffic manager can attach the wrong payload.
     - serious
     - ``out_desc`` carries the ingress sequence number on every output, and copies leave within a stated time.
     - ``copies`` (seq checked on every output)
   * - S6
     - When the outer and the inner context both mirror, one session silently loses its copy.
     - serious
     - Each context's first mirror word gives a copy, so a packet has up to two mirror copies and one reset. Further mirror words are counted.
     - ``copies`` (outer and inner both mirroring)

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A traffic manager that takes a beat and then lowers ``out_ready`` because ``out_valid`` fell can make the freeze rule stop the pipeline with the skid buffer empty.
     - serious
     - Already handled: the pipeline resumes whenever the skid buffer is empty, so a waiting beat always reaches the output. Throughput with such a traffic manager falls while it holds ``out_ready`` low.
     - ``freeze`` (traffic manager that waits for ``out_valid``)
   * - C2
     - Copy tokens or a configuration slot taking the slot of a window already accepted, or a gap between beats, would make the latency vary.
     - serious
     - Already handled: a window in the ingress station goes before configuration and copies, and ``in_ready`` is refused only to a first beat. A gap that the sender leaves delays only that packet.
     - ``framing``, latency figures of ``workload``
   * - C3
     - The crossbar buses of two lanes cross a vertical cut of the 45 um spine on about 1,700 nets, more than its M4 and M6 tracks.
     - serious
     - The spine is 65 um high and the die 503 by 400 um.
     - top placement and global route, congestion map in the run record
   * - C4
     - A rate in whole bytes per cycle cannot police below 10.8 Gb/s, and the elapsed-time cap under-refills slow flows.
     - serious
     - Each profile has a time shift, so the rate is in bytes per 2^shift cycles.
     - ``policer``
   * - C5
     - The traffic manager cannot tell whether copies will follow a packet, so it cannot free the payload.
     - serious
     - ``out_desc`` gives the number of copies that follow a packet.
     - ``copies``
   * - C6
     - Checksums covered only the first 20 or 8 bytes of a header, so an overwrite of a TCP option, a VXLAN field or an IPv4 option left a wrong checksum.
     - serious
     - Coverage runs to the IPv4 header length and to the end of the transport segment that the network header's length gives, and inserts and deletes are allowed only in front of the network header.
     - ``rewrite``
   * - C7
     - The latency table added to 34 while the schedule gave 36.
     - minor
     - The table follows the built schedule (35).
     - latency figures of ``workload``
   * - C8
     - The copy-token bound counted eight packets where nine can be unreported.
     - minor
     - Nine packets, 27 tokens, against 32 entries.
     - ``copies``
   * - C9
     - The throughput figure counts copies as outputs, so it does not show the ingress rate.
     - minor
     - The workload states its copy share and prints the ingress rate beside the output rate.
     - ``workload``
   * - C10
     - Eight 4-byte inserts grow a window by 32 bytes at most, so a 192-byte register holds 32 bytes that are never used.
     - minor
     - The rewrite register holds 160 bytes.
     - ``rewrite``
   * - C11
     - A lane's east edge needs about 2,380 pins, and M4 and M6 tracks never share a height, so every output cannot sit level with its input.
     - minor
     - The pin plan puts each feedthrough on one layer and places the lane output on the other.
     - floorplan check on the placed lane
   * - C12
     - The floorplan widths did not add up to the die, and the egress partition had no margin at the die edge.
     - minor
     - Sizes derived again from the first synthesis, with 2.5 um margins.
     - floorplan check on the placed design
   * - C13
     - A delete inside the transport header moves the checksum field, and a later overwrite updates the wrong bytes.
     - minor
     - Inserts and deletes are allowed only in front of the network header, and the checksum fields' positions follow the window.
     - ``rewrite``
   * - C14
     - A reset can answer a RST, the TCP header may lie outside the window, and a reset's length change does not fit 8 bits.
     - minor
     - No reset answers a RST or a packet whose TCP header leaves the window. The length change saturates.
     - ``copies``
   * - C15
     - A memory command holds the bus until it finishes, so a busy bit can never read 1.
     - minor
     - STATUS bit 1 reads 0.
     - ``apb``

Fourth round
------------

The proposed change of the buses (specification, section Planned change of the buses) was reviewed by a reviewer who was given only the requirements and the specification. Its fixes are written into the proposal. None is built, so none is covered by a test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With one OR beside the egress partition, the outputs of lanes 0 and 2 run east as two 870-bit buses, so a cut beside the crossbar carries 4,080 nets against 3,645 M4 and M6 tracks in a 100 um spine (112%).
     - serious
     - Each facing pair of lanes is merged where its pins meet across the spine, and the two streams beside the egress partition. The spine is about 122 um, which holds the worst cut of 3,210 nets at 72% of its tracks.
     - top global and detailed routing in the buses run
   * - P2
     - The lane output keeps 520 ps of output delay and the egress input 460 ps, which leaves 261 ps for 350 um of spine and an OR4 that take about 265 ps derated.
     - minor
     - The lane output register sits at the spine-facing pins and leaves by 139 ps (580 ps), and the egress input gets 540 ps, so the top has about 400 ps.
     - early sign-off of every level and the placed top's stream paths in the buses run
   * - P3
     - The die width leaves the egress partition 71.5 um, which gives 61% against 64%, and the built 72 by 395 um already gives 61.6%, not 64%.
     - minor
     - The egress partition was planned 67 um wide. Its vertical layers overflowed there at global routing, so it is built 86.4 um wide, which misses the utilization target (listed).
     - egress placement and global routing at 67 um and routing at 86.4 um in the buses run
   * - P4
     - The proposal's die height of 415 um did not add up (2.4 + 150 + 100 + 150 + 2.6 = 405).
     - minor
     - The sums are given with the 122 um spine: 546 by 427 um.
     - the specification


Fifth round
-----------

The specified fixes of S3 (memory commands in a frozen pipeline) and S4 (tunnel headers beyond 64 bytes) were reviewed by a reviewer who was given only the requirements and the specification, before their RTL was written. Each fix below was written into the specification with the RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The staging ring shares the bank memories' clock gate, so the pulses of a direct access in a freeze clock it while a copy token waits at T23 with its next row at the pins. Beat 0 of the copy then takes row 1 and a TCP reset leaves with wrong headers under a valid checksum.
     - serious
     - The staging ring keeps the pipeline's clock gate and is never pulsed by a direct access.
     - ``freeze`` (memory commands during a freeze with copy tokens waiting)
   * - F2
     - A freeze that the traffic manager ends at once, or a request taken while a resume is already requested, leaves a command neither made directly nor cancelled, so it completes at T31, far beyond the 12-cycle acknowledge and the 8-cycle APB bound.
     - serious
     - A direct access starts whenever the partitions' advance is low, and the hold clears every stage of the advance tree, so that it only delays a resume.
     - ``freeze`` (commands at every offset of a short freeze)
   * - F3
     - The hold ends at D6, so the partitions can advance from D10, not D9, and with the spare register into the egress partition the resume delay is 8 cycles, not 7.
     - minor
     - The specification gives D10 and a resume delay of at most 8 cycles.
     - ``freeze`` (resume requested during a command)
   * - F4
     - A packet with a drop word whose encapsulation also overflows is counted in DROPPED by the register map and not counted by the encapsulation rules.
     - minor
     - DROPPED counts drop-word and policer drops whether or not the output overflowed, and ENCAP_OVERFLOW counts every overflow.
     - ``encap`` (drop word with an overflowing header)
   * - F5
     - A checksum field that ends beyond the window (IPv6 with extension headers, l4 = 120) raises the changed end beyond the window length, so the two overflow rules disagree and the 8-bit field can wrap.
     - minor
     - A checksum whose field ends beyond the window is neither updated nor raises the changed end, which never exceeds the window length.
     - ``encap`` (transport header near the window's end)
   * - F6
     - The zero UDP checksum over IPv6 is accepted only by a tunnel endpoint configured for it, which the documents did not say.
     - minor
     - The interface manual states the requirement on the decapsulating endpoint.
     - the interface manual
