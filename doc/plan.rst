ESQ enforcement sequencer
=========================

The enforcement sequencer (ESQ) serves one 400GbE port of an IPS line card. For every packet it takes a 128-byte header window and a descriptor from the classifier, reads the packet's outer and inner enforcement contexts from banked context memory, runs the merged action program on the window, updates the token buckets that the program names, and hands the rewritten header with an action descriptor to the traffic manager. Mirror copies and TCP resets leave as outputs of their own. The ports and registers are specified in the interface manual (ESQ interface). This manual fixes the structure, the cycle schedule, the floorplan, the clocks and the budgets.

The block is built in ASAP7 for 1.35 GHz (741 ps) at the slow corner (SS, 0.63 V, 100 C). It takes one packet every two cycles, 675 Mpps, which is 400GbE at minimum packet size with margin for copies.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros in each instance
   * - top
     - ``esq``
     - 1
     - 34,000 of its own
     - none
   * - lane partition
     - ``esq_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 55,000
     - 4 ``fakeram_256x128`` (contexts), 4 ``fakeregfile_128x64`` (token buckets), 2 ``fakeram7_64x256`` (header staging)
   * - egress partition
     - ``esq_egress``
     - 1 (``u_egress``)
     - 60,000
     - 4 ``fakeram7_64x256`` (templates)

Lane 0 is north-west, lane 1 north-east, lane 2 south-west and lane 3 south-east. Bank *k* is the context and token-bucket memory inside lane *k*. There are 44 macros. Every macro, clock gate and synchronizer is instantiated through a wrapper module (``esq_mem_context``, ``esq_mem_bucket``, ``esq_mem_stage``, ``esq_clock_gate``, ``esq_sync``).

The top holds the ingress station, the dispatcher with the copy-token queue, the crossbar, the configuration controller with the APB crossing, the advance tree, the reset tree and the pipeline stations. A lane holds the microsequencer, the rewrite datapath, one bank and the header staging ring. The top also merges the four lane outputs with OR gates in the spine. The egress partition holds the stream's input register, the tunnel encapsulation builder, the mirror-copy encapsulation, the TCP reset builder, the templates and the skid buffer.

Sizing parameter
----------------

``WINDOW_BYTES`` is the header window, 128 in this design, at the top of the accepted range of 64 to 128. A packet is ``WINDOW_BYTES / 64`` beats and takes one slot of that many cycles. A smaller window makes the slot one cycle, which changes the bank schedule and the microsequencer's issue rate, so only 128 is built. The rewrite register is ``WINDOW_BYTES + 32`` bytes, so that the eight 4-byte inserts that a program can hold never push rewritten bytes out of it. The output is two beats of 96 bytes (192 bytes), which hold a tunnel header of up to 72 bytes in front of at least 120 bytes of the rewritten window (see Tunnel encapsulation).

Slot schedule
-------------

The dispatcher gives every cycle pair to one job: a packet, a copy token, a configuration access, or nothing. Every output leaves in the slot of its packet or copy token, whatever its header. A window already collected in the ingress station goes first, then a configuration access, then copy tokens, then the next window. Slots never overlap. Every step of a job happens at a fixed offset from its slot, so the latency of a packet is fixed, two requests never meet at a bank or at a lane's response multiplexer, and every policer update reaches its bank in the arrival order of the packets.

The offsets below count from T0, the cycle in which the dispatch register shows the first beat of a job. Cycle A is the cycle in which the packet's first beat is accepted at the ingress, and T0 = A + 3.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - A + 1
     - ingress port registers hold beat 0
   * - A + 2
     - beat register holds beat 0, port registers beat 1
   * - T0, T0 + 1
     - dispatch register broadcasts beat 0 and beat 1 to the four lanes
   * - T1, T2
     - lane input registers hold beat 0 and beat 1
   * - T2, T3
     - context request register, outer then inner
   * - T10, T11
     - context response register, outer then inner (8 registers on the context plane)
   * - T12, T13
     - merge and sort of the action words, policer request register (outer at T12, inner at T13)
   * - T13
     - window loaded into the rewrite register
   * - T14
     - copy report to the dispatcher
   * - T14 to T21
     - issue of the rewrite words in merged order, one per cycle, the window changing one cycle later
   * - T16 to T24
     - checksum updates, two stages behind the window
   * - T22, T23
     - verdicts arrive (10 registers on the policer plane), staging ring row 0 and row 1 written for a packet or read for a copy
   * - T25, T26
     - lane output register, beat 0 and beat 1, for packets and copies alike
   * - T26 to T31
     - egress input register, template read, encapsulation and checksums
   * - T32
     - egress output register (head of the skid buffer) shows beat 0, which is A + 35

.. list-table:: latency budget
   :header-rows: 1

   * - Step
     - Cycles
   * - ingress registers, beat collection and dispatch (A to T0)
     - 3
   * - lane input register and context request registers (T0 to T2)
     - 2
   * - crossbar, request register to response register (T2 to T10)
     - 8
   * - second context, merge and sort (T10 to T13)
     - 3
   * - rewrite, checksums, verdicts and staging ring (T13 to T24)
     - 11
   * - lane output (T24 to T25)
     - 1
   * - egress input register, template read, encapsulation and checksums (T25 to T31)
     - 6
   * - egress output register (T31 to T32)
     - 1
   * - first beat in to first beat out
     - 35 (limit 40)

The latency is the same for every packet while the egress is ready, counted from the cycle in which the first beat is accepted. Slots start on alternate cycles, and a first beat is accepted only in the first cycle of a slot, so a window offered in the other cycle waits one cycle before it is accepted. A gap between a window's two beats delays only that packet's dispatch, because the ingress station collects both beats first. A window that starts where a second beat was expected (a framing error) can take one cycle more.

Crossbar
--------

The crossbar is a 4x4 switch of two request planes and two response planes at the centre of the spine. The context plane carries a lane's context reads to the bank that its handle names and returns 256-bit rows. The policer plane carries bucket updates (index, profile, length, time) and returns one-bit verdicts with a drop flag. Each bank's request multiplexer has a fifth input for the configuration controller.

Every path from a lane's request register to its response register passes the same registers, whatever the bank, the lane's own bank included. The context plane has 8: the lane's request register feeds a spine station, the bank multiplexer register, the bank's input register, the SRAM's output, the bank's output register, a spine station and the lane's response multiplexer register before the response register. The policer plane has 10, because the bank's read-modify-write takes five registers (B0 to B4). No arbiter is needed. A packet issues its two context reads in consecutive cycles of its own slot, and its two policer updates at the two fixed offsets after them, so at most one request per plane is issued in any cycle.

Token-bucket update
-------------------

A bank updates a bucket in a pipeline of five stages. B0 is the input register, which addresses the SRAM. B1 sees the SRAM data, takes the newest state of the bucket, computes the elapsed time and looks up the profile. B2 forms the product of rate and elapsed time as two 16 x 8 partial products, because a whole 16 x 16 multiply does not fit one cycle at the slow corner. B3 computes the refill, the verdict and the new tokens. B4 writes the new state and sends the verdict.

.. list-table:: bypasses (k: how many cycles the earlier update is ahead; the nearest one wins)
   :header-rows: 1

   * - k
     - last time
     - tokens
   * - 1
     - at B1, from B2
     - into B3, from the B3 result
   * - 2
     - at B1, from B3
     - into B3, from B4
   * - 3
     - at B1, from B4
     - at B1, from B4
   * - 4
     - B4 captured at B0, used in B1
     - same
   * - 5 or more
     - SRAM
     - SRAM

Updates to one bucket may arrive in every cycle. The SRAM read of an update cannot see the writes of the up to four updates ahead of it, and a read of the address that is written in the same cycle returns the old value. Each update therefore takes the newest state of its bucket from the updates still in flight. A configuration write of a bucket passes the same pipeline and is forwarded in the same way, and a configuration read returns the forwarded state.

The ordering of updates is model-checked (see Verification). The models settled these rules, which the bank follows:

- While the pipeline advances, a configuration write or read of a bucket enters B0 through the fifth input of the policer multiplexer, at the outer policer offset of its configuration slot, and is never written into the memory directly.
- When several older requests match, the nearest one wins.
- A configuration write is forwarded like an update. A configuration read is never a source.
- A configuration read returns the state after every request that reached B0 before it, and none after it.
- The time bypasses carry the older update's request time, because the new last time is the update's own time whatever its verdict.
- The bucket memory stops on a freeze in the same cycle as B0 to B4, for reads and writes alike, and the bank's registers take the advance in the same cycle as the plane registers around them. Only the direct accesses of a frozen pipeline (below) clock it during a freeze.
- A lane matches a verdict to its request by arrival cycle alone, which holds because every policer path has the same register count.
- The configuration controller keeps at most one bucket access in flight, and the assembly register holds the write data until the write has passed B1.

 Because every packet's updates are issued at fixed offsets of its slot and the slots follow arrival order, two updates to one bucket reach B0 in arrival order, and the forwarding makes each one see the result of the one before. This is the block's per-flow ordering limit: one update per bucket per cycle.

A frozen pipeline gives no configuration slots, so a bucket access is then made directly at the bank's memories (see Configuration and APB crossing). In a frozen pipeline B4 writes nothing, because its write waits for the edge that resumes the pipeline, and no request moves, so a direct write cannot meet a pipeline write in one cycle. A direct write is placed in the bucket's order between the requests that have passed B1 and those that have not, because B1 is where a request takes its state. A direct read returns the state after every request that has reached B4. The bank follows these rules during a freeze:

- A direct write goes into the memory through the write port, with the read port idle, so the row held for B1 is kept.
- Each of B2, B3 and B4 gets a superseded flag, set by a direct write when the stage holds a request that changes the written bucket. A superseded request keeps its verdict, but its state is not written at B4 and is no bypass source for a request that is not superseded. The flags shift with the stages and are cleared by reset.
- A request takes its token bypasses into B3 as it enters B2, with the superseded flags of that cycle, and keeps them while it waits in B2. Flags that a later direct write sets on the sources are not read again, because that write supersedes the waiting request as well. Reading them where the bypass is used fails when two direct writes of one bucket come two advancing cycles apart, since a request superseded by the second write would then take the tokens of one superseded by the first.
- A request of the written bucket in B1 is rebased, so it takes its state from the memory whatever its bypass flags say, and the carried token bypasses into B3 are cleared with it. Requests that reach B0 later start from the written state through the normal bypasses.
- A direct read takes the memory row, or the state in B4 when B4 holds a request that writes the bucket and is not superseded.
- Every direct access of a bank ends with a replay of B1's read (address ``b1_index``), so that B1 finds its row, or the row that a direct write has just put in its place, when the pipeline resumes.
- A configuration request whose slot is caught by a freeze before it reaches B4 is cancelled in every stage (no state change, no bypass, no write, no read data) and the access is made directly. One that has reached B4 stays, writes at B4 on the resume, and a direct read sees it through the B4 rule.

These rules change the bank's order in a frozen pipeline. While the pipeline advances the order is unchanged.

Microsequencer and rewrite
--------------------------

Each lane takes every fourth packet, so it has eight cycles per packet. The microsequencer merges the eight action words of the outer and inner contexts into one list in class order (drop, reset, rate limit, rewrite, mirror) and issues it one word per cycle for eight cycles. The rate-limit word of each context goes to the policer plane at its context's offset, whatever its place in the list.

The rewrite datapath holds a 160-byte window register. Each overwrite, insert or delete takes one cycle. The network and transport header offsets, the transport segment's end and the checksum fields' positions are kept beside the register and follow inserts and deletes. The segment's end and the fields that the lane reads before the rewrite (the IPv4 header length, the network header's length field, the TCP flags and the checksums) come from the received window through its length mask. The IPv4, TCP and UDP checksums are updated incrementally two stages behind the window. The checksums are held beside the register, and the lane output writes them into their fields. When an overwrite has lengthened the IPv4 header over a transport checksum field, a later overwrite of that field updates the IPv4 checksum from the transport checksum as the words before it left it. That value is known only in the update stage, so the update stage adds it as a separate term. Only rewrite words change the window. The other classes act through the drop flag, the copy report and the policer requests, at fixed offsets.

Copies and the staging ring
---------------------------

A lane reports the copies of a packet, up to two mirror copies and one TCP reset, when its merged list is known (T14). Each lane gets a packet at most once every four slots, which the round robin ensures. The dispatcher queues one copy token for each, gives the next free slots to the tokens ahead of new packets, and holds ``in_ready`` low meanwhile. At most nine packets can be between dispatch and report, which ask for at most 27 tokens, so the queue of 32 never fills.

Header staging is a ring of the last 32 packets of the lane in 2 x ``fakeram7_64x256`` (64 rows of 512 bits, one row per beat). An unchanged copy of the received window travels beside the rewrite register and is written into the ring at T22 and T23 of the packet's slot. A copy token reads the ring at T22 and T23 of its own slot, so writes and reads never meet at the single port. A ring entry lives until 32 more packets have reached its lane, at least 128 slots, which is far longer than any copy waits. Copy tokens for one lane may take consecutive slots, because a copy uses only the ring and the lane output, each for the two cycles of its own slot. Each lane drives zeros on its output outside its own beats, and the lanes' beats never overlap, so the top merges the four streams with plain OR gates.

Tunnel encapsulation
--------------------

The egress partition builds tunnel headers of outer Ethernet, IPv4 or IPv6, UDP, and VXLAN or GENEVE. A template holds 64 bytes, one 512-bit row of the template memories (128 templates in 4 x ``fakeram7_64x256``, two macros per row and bit 6 of the index choosing the pair). The builder generates the outer length fields, the IPv4 header checksum and the UDP checksum, which is 0 over IPv6 as well as IPv4, since RFC 6935 allows a zero checksum for tunnels where the decapsulating endpoint is configured to accept it (RFC 6936, and ESQ interface, section Encapsulation). The template bytes at those positions are free, so they carry the header's bytes from 64 on. The header limit of a kind is 64 plus its generated bytes.

.. list-table:: header limits
   :header-rows: 1

   * - Kind
     - Generated bytes
     - Header limit
     - Largest tunnel header
   * - IPv4 UDP
     - 8 (total length, header checksum, UDP length, UDP checksum)
     - 72
     - VXLAN 50, GENEVE 70 with 20 bytes of options
   * - IPv6 UDP
     - 6 (payload length, UDP length, UDP checksum)
     - 70
     - VXLAN 70, GENEVE 70 without options
   * - IPv4 or IPv6 without UDP
     - 4 or 2
     - 68 or 66
     -
   * - other
     - 0
     - 64
     -

The generated fields stay at their fixed positions in the header and the carried bytes go to output bytes 64 to 71, so the builder needs wires and a selection by kind, and no template byte moves. A template without the generated fields would be shorter by the same bytes but would need the builder to shift the bytes between the fields by up to eight positions, a multiplexer on every header byte. The kind is taken from the template's EtherType, IP version and protocol (ESQ interface, section Encapsulation), which also keeps a VLAN tag whose priority field reads as an IP version from being taken for an IP header. An outer VLAN tag is not built. It would move every generated field and the 20 bytes of the IPv4 header sum by four bytes, a second layout, and IPv6 with a tag needs 74 bytes, four more than the generated fields free. The requirements' header list does not name a tag.

The output stays two beats. A header of H bytes leaves 192 - H window bytes, at least 120, and the traffic manager takes the window bytes beyond them from the original packet, from the ``replaced`` count in ``out_desc`` on. This holds because inserts and deletes stay in front of the network header, so that every byte beyond the last changed one is a received byte moved by the net change. The lane keeps the changed end beside the length and the offsets and sends it with the window. A packet whose changed bytes do not fit the output is dropped and counted as an encapsulation overflow, in ENCAP_OVERFLOW, and DROPPED still counts it when a drop word or the policer also drops it. A checksum whose field ends beyond the window is not updated, so it never raises the changed end above the window length. A packet whose changed end is at most 120 fits under every header, and so does every packet of up to 88 bytes, minimum-size packets included, since its window grows to at most 120 bytes.

A further egress slot for a third beat was not chosen, for these reasons:

- The need is known when the rewrite ends (T21) and the template length is looked up (T26), long after the slot was given at T0 and after the copy report at T14, the last point at which the dispatcher takes slots. Every encapsulated packet with a rewrite would have to reserve the slot, or each lane would need a copy of the template length table.
- A reserved slot takes two cycles for at most 40 bytes (72 + 160 - 192), out of the margin of 675 Mpps over the 595 Mpps of 400GbE at minimum size that copies already use.
- The window shift would grow from 192 to 232 output bytes and a 40-byte register would hold the third beat, about 3,000 cells in the partition whose width is set by the vertical routing over that shift (86.4 um, placed at 47.5%).
- The traffic manager and ``out_desc`` would handle outputs of two and of three beats, and the skid buffer and the freeze delay would be sized again.

Dropping keeps the slot schedule, the copy-token bound (27 tokens in a queue of 32), the latency of 35 cycles, the skid buffer of six beats and the output format. The window shift keeps its 192 bytes and 7 control bits, since H is below 128. The egress partition's units keep their cycles.

.. list-table:: egress partition units
   :header-rows: 1

   * - Register
     - Cycle
     - Units in front of it
   * - input register
     - T26
     - top's OR rows of the lane streams
   * - window
     - T27
     - template length lookup, template read, early overflow (the fit check of H against 72 and 192 - x), output lengths before the header is added
   * - packet
     - T28
     - beat 0 held for beat 1, window shifted behind the header, IP and TCP headers extracted for the reset builder, template row, window cut at 192 bytes, kept window bytes, replaced count, header added to the output lengths
   * - beat
     - T29
     - kind decode, carried bytes picked by kind, IPv4 header sum, first beat from template and window, MAC swap of a reset
   * - fill
     - T30
     - generated fields and carried bytes laid into the first beat, late overflow into the descriptor
   * - final
     - T31
     - reset headers laid over the copied bytes
   * - output register
     - T32
     - skid buffer

The change adds the changed end, two flags and their update beside the rewrite state to each lane, and 8 bits to the lane stream, which becomes 862 bits. In the egress partition the fit check takes the place of the growth limit beside the length lookup, and the kind decode, a 64-bit register for the carried bytes and generated fields over 72 bytes instead of 64 are added. The window shift and the output beats keep their width, so the vertical wiring that sets the partition's width does not grow. The estimates were about 200 cells in each lane and 500 in the egress partition. Synthesis of the built RTL gives the figures below, without layout.

.. list-table:: synthesis before and after the change
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Registers added
     - Estimated slack before and after (ps)
   * - lane
     - 53,385
     - 53,857
     - 44
     - +2, +2
   * - egress partition
     - 54,552
     - 54,828
     - 89
     - +2, 0
   * - top
     - 23,593
     - 23,795
     - 0
     - 0, 0

The lane takes more than its estimate because the changed end is held with the window for the lane output, beside two registered checksum field ends.

Backpressure and freeze
-----------------------

The egress partition decides whether the pipeline advances. The advance signal reaches every pipeline clock gate, every SRAM clock gate and the ingress station through three registers, the last of them inside each partition beside its clock gates, so the whole pipeline stops and resumes in one cycle. The reset tree likewise ends with a register inside each partition. The policer time, the APB side, the configuration registers and the skid buffer keep running.

The context and bucket memories of a lane have a clock gate of their own beside the pipeline gate, as the egress partition's templates already have. Its enable is the partition's advance register, its reset, or the direct-access register of the bank, so that a configuration access can clock these memories while the pipeline registers stay stopped. The staging ring stays on the pipeline gate and is never clocked by a direct access, because a copy token that waits at T23 holds its second row at the ring's pins, and a pulse there would give beat 0 of the copy that row.

The configuration controller can also hold the advance tree. The hold clears every stage of the tree, the registers in the top and, through a gate at their outputs, the last register in each partition, so every partition stays frozen from the cycle after the hold rises until the tree has refilled after it falls. It is raised only while the partitions' advance is low and a memory command is being made. A resume that is already on its way through the tree is then cleared and comes again after the hold, so the hold only delays a resume. Fewer advancing cycles never overfill the skid buffer, so the freeze decision is unchanged.

The egress drops the advance signal only when ``out_ready`` is low and the skid buffer holds a beat or a valid beat is within the freeze delay of the output. Beats that leave the pipeline before the freeze takes effect go into the skid buffer of six beats. The pipeline resumes only when the skid buffer is empty again, so a packet that enters while the buffer is empty leaves exactly the fixed latency later. An empty pipeline keeps moving, and packets are admitted whatever ``out_ready`` is, so a traffic manager that waits for ``out_valid`` cannot hang the port. A frozen pipeline gives no slots, so memory commands are then made directly at the memories, and configuration never waits for the traffic manager.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - core
     - ``clk``
     - 741 ps
     - 10 ns
   * - APB
     - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1, both clocks at 10 ns). Uncertainty is 22 ps for setup and 8 ps for hold in every mode. OCV derates are 5% early and late on cells and nets, and 10% on the SRAMs, whose Liberty is typical only. Every figure that rests on the SRAM models is an estimate.

Each partition's clock tree is built to one insertion-delay target at the slow corner, from its clock pin to its registers: 210 ps in a lane and 245 ps in the egress partition. The tree builder is not steered to these figures. They are what it reaches with BUFx12, BUFx8 and BUFx4 buffers and wires estimated on M5, as the partitions' timing views give them, and a partition whose views differ from them by more than about 20 ps changes the top's balance. Sign-off, which also counts the clock port's driving cell, reads 267 ps and 239 ps (release run). The top's tree is balanced to the partitions' clock pins from their timing views. Each view's minimum period at the clock pin is the partition's own least period over its register paths, reported in the session that writes the view, because the view generator's figure came out up to 39 ps above it with the tree propagated (timing-views record). Until that tree is built, the layout flow gives the core clock an ideal latency equal to the mean of the lane's and the egress partition's insertion delays, each read from the partition's slow timing view midway between its shortest and longest clock tree path at zero input slew. The release run's views give 208.9 ps for the lane and 208.7 ps for the egress partition, so the latency is 208.8 ps, and a partition rebuilt with another insertion delay moves it. SRAM clock pins hang on the register tree, not on a separate macro tree.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain, both active low and asynchronous at the pins. Each passes a two-stage synchronizer in its own domain. The core reset then passes a registered tree of three stages into every partition, where it resets registers synchronously, because no ASAP7 scan flop has an asynchronous reset. Valid bits, counters, pointers and state machines are reset. Datapath registers are not. Every clock gate is enabled while its partition's reset is asserted, so that a reset reaches registers that a freeze has stopped, and SRAM chip and write enables are held low during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - the longer of 8 ``clk`` cycles and 4 ``apb_clk`` cycles
     - every packet in flight is lost, counters, profiles and template lengths are cleared, SRAM contents are kept, ``in_ready`` is low, an APB transfer is held with ``apb_pready`` low and a transfer that the reset cut ends with ``apb_pslverr``
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - the APB side returns to idle, the core finishes an access that it has taken but acknowledges nothing, and packet traffic is not affected

The core's minimum covers its synchronizer (2 cycles), the tree (3) and two cycles of reset in the partitions, and the time that the APB side needs to see a withdrawn request through its own synchronizer.

Configuration and APB crossing
------------------------------

APB transfers cross into the core by a four-phase handshake. The APB side captures address, direction and write data, and raises its request only while its synchronized acknowledge is low. The core synchronizes the request, latches the held address and data when it takes the request, performs the access, and raises its acknowledge only if the synchronized request stayed high until the access finished. The APB side completes the transfer on the synchronized acknowledge and drops its request, and the core drops its acknowledge when it sees the request low. A request withdrawn by either reset therefore never completes a later transfer.

The core side performs register accesses on a 32-bit configuration bus to the partitions, which answer reads two cycles later. Memory writes are assembled in a register beside each memory and written in a configuration slot of their own. Memory reads load the same register, which is then read over the bus. Every register, profile, template length and assembly word is clocked by ``clk``, so these accesses never wait for the pipeline.

In the RTL of the frozen commit a memory command waits in a frozen pipeline for two reasons. ``esq_config`` raises ``config_request`` and completes the command only at ``slot_done``, when ``slot_stage`` on its gated clock reaches T31, and ``esq_dispatch`` starts a slot only on its own gated clock. The memories are clocked only by the pipeline's gated clocks (``clk_pipe`` in a lane, ``memory_clk`` in the egress partition), so even a request at their pins cannot be performed. While the pipeline advances, a command is still made in its slot. It now completes as soon as its slot access is done (offsets in the interface manual, section Configuration during a freeze), not at T31, so that a command whose slot a freeze catches after its access does not wait for the rest of the slot. The controller then releases the slot, which masks its requests until it has passed T31. While it is frozen, the command is made directly at the memory instead, under the hold of the advance tree.

The controller starts a direct access in the cycle after it finds a memory command waiting (new, waiting for its slot, or in a slot) while its own advance is low. That register is the last of the tree in the top and equals the partitions' advance, so the access starts whatever ``adv_req`` does, also in a freeze of one cycle and when a resume is already on its way. The command is decoded two cycles after the core takes it from the APB side, so a command taken in a frozen cycle is made directly even when the pipeline has resumed by then, and the hold stops the pipeline again. It sends the access over the configuration bus as a write to offset 0x080 of the partition, an offset that no APB address reaches. The data word holds the memory in bits [1:0] (as in MEM_SELECT), the write in bit 4, the cancel in bit 5 and the index in bits [16:8]. The partition's bank or template block then drives its memories' pins from a direct-access register and pulses their clock gate once for the access and once for a replay of the read that the frozen pipeline holds in the memory's output. The replay restores that row, or gives the row that a direct write has put in its place, which is what the visibility rules of the interface manual take. A replay costs one cycle of the access and no register beside the memories' 256-bit and 512-bit outputs.

.. list-table:: direct access (D0 is the first cycle with the hold high)
   :header-rows: 1

   * - Cycle
     - Step
   * - D-1
     - a memory command waits and the controller's advance is low, or the command is new and was taken in a frozen cycle
   * - D0
     - hold high, every stage of the tree takes 0 at the end of the cycle, and the partitions advance once more at that edge when a resume had reached their advance register
   * - D1
     - every partition frozen and the controller's slot state final, so the controller cancels a caught slot access that is not done and loads the bus register
   * - D2
     - direct access on the configuration bus
   * - D3
     - partition's request register, the direct-access register is loaded at the end of the cycle
   * - D4
     - memory pins driven by the direct-access register, memory clock gate enabled, access at the end of the cycle
   * - D5
     - replay of the frozen read at the end of the cycle, and a read's row loaded into the assembly register at the same edge
   * - D6
     - ``access_done``, the acknowledge rises at the end of the cycle
   * - D7
     - hold low, the tree takes ``adv_req`` again at the end of the cycle
   * - D9
     - the partitions' advance can be high, so their registers take their next state at the end of the cycle and show it from D10

The controller sees the command in D-1 one cycle after it takes it from the APB side (``access_go``), or in the first frozen cycle when the freeze comes later. The acknowledge therefore rises 10 cycles after the core takes the request, and the interface manual states 12 to leave room for one more register on the bus into the egress partition. The hold ends with D6, so the pipeline cannot advance in D1 to D8, where without the command it could have advanced from D1. A direct access therefore delays a resume by at most 8 cycles. Packets keep their fixed latency and the throughput is unchanged, because nothing is added to a packet's path and slots are given as before.

.. list-table:: frozen read kept in each memory's output
   :header-rows: 1

   * - Memory
     - Row held during a freeze
     - Replayed address
     - Row for a direct read
   * - context pair
     - row for the job at T6 (outer) or T7 (inner)
     - ``t6_index``, a new 8-bit register beside ``t6_pair``
     - pair output, loaded into the assembly register one cycle after the access, like the bank output register
   * - bucket memory
     - row for the request in B1
     - ``b1_index``
     - memory output selected by the accessed index, or the state in B4 (see Token-bucket update)
   * - template pair
     - row for the job at T27
     - the last pipeline read, ``row_pair`` and a new 6-bit register beside it for the row
     - the template row, taken as for a slot read

A slot whose access is not done in D1 is cancelled and its access is made directly. The controller masks its own requests for the rest of the slot, and the cancel bit makes the bank and the egress partition mask every configuration request in their stages for the next 7 advancing cycles. A request already in the crossbar or in the template register enters the partition's first stage at the first of them, and the last stage that a caught request can reach (B4) is left at the sixth, so the mask covers it and no other configuration request can arrive in that time. The slot then passes through as an empty one, and the controller asks for no new slot until it has passed T31. A command whose slot access is done has already completed before the freeze. Only one whose slot reaches that offset at the D0 edge completes at D6 without a direct access.

The change is estimated at about 3,600 cells: about 830 in each lane (the direct-access register and sequencing in ``esq_bank_config``, a third source of 256 bits for the context assembly register and a selected bucket row for the bucket one, address and enable multiplexers at the memories, ``t6_index``, the superseded and rebase flags with their index comparators, and the memory clock gate), about 100 in the egress partition and about 170 in the top. Synthesis of the built RTL, against the same synthesis of the RTL before it, gives 1,481 more cells in each lane (54,866) and 94 more in the egress partition (54,646), about 6,000 in all. The top has 9 more registers but 31 fewer cells (23,562), because its synthesis varies by more than the change. Every level still meets its clock by the synthesis estimate (lane +9 ps, egress 0 ps, top +1 ps, from +2, +2 and 0 ps). The lane's figure is not broken down by unit.

Floorplan
---------

The die is 568.8 by 426.9 um (1.33:1). The lanes sit in two rows of two, the north row in R0 and the south row mirrored (MX), so that the south edge of every lane in its own frame faces the spine. Every lane port is on that edge. A horizontal spine 122 um high runs between the rows from a west ingress strip to the egress partition. It holds the crossbar at its centre with the configuration controller, the copy-token queue and the advance tree, and it carries the ingress broadcast and the merged lane stream. The ingress strip is 28 um wide and holds the ingress pins and station. The egress partition is full height along the east edge, 86.4 um wide, with 8 um outside it for the output pins and their port buffers. APB, scan, clocks and resets enter at the mouth of the channel between lanes 2 and 3 and rise to the spine. No bus crosses a lane or runs along a channel.

.. list-table:: widths, west to east and south to north
   :header-rows: 1

   * - Direction
     - Terms
     - Sum
   * - west to east
     - 2.5 margin + 28 strip + 210 lane + 12 channel + 210 lane + 12 channel + 86.4 egress + 8 pins
     - 568.8 um
   * - south to north
     - 2.4 + 150 lane + 122 spine + 150 lane + 2.6
     - 426.9 um

The spine's height is set by its wiring. A vertical cut through the spine beside lanes 0 and 2 crosses their crossbar, configuration and copy ports (about 1,700 nets), the 646-bit broadcast on its way to lanes 1 and 3, and the 854-bit stream of lanes 0 and 2 on its way to the egress partition, about 3,200 nets in all. A 122 um spine has 2,541 M4 and 1,906 M6 tracks, so these nets take about 72% of them before M2 is counted.

The first synthesis (runs table) gave 52,311 cells and 7,851 um2 of standard cells for a lane, and 59,808 cells and 8,894 um2 for the egress partition. Scan flops, clock tree, hold buffers and timing repair add about 22% to the area of the lane and 27% to the egress partition (partition-placement run), so the final standard-cell areas are about 9,580 um2 and 11,300 um2. A lane's macros take 9,854 um2 (4 x 16.72 x 84, 4 x 8.36 x 33.6 and 2 x 33.25 x 46.8), so at 210 by 150 um (31,485 um2) it is at about 62%. Its core keeps two rows (0.54 um) to the die's edges, since the grid has no ring, and is 31,074 um2. The egress partition's four template memories take 6,224 um2, so at 67 by 422 um (28,257 um2) it would be at about 62%. At that width about 2,900 nets cross the middle of its strip, against the router's 2,133 vertical tracks there (Egress partition at its area target, section Wires across the goal's width), and its global routing overflowed by 126,538 tracks (egress-buses run). It is 86.4 um wide, where it routes, and places at 47.5%, which misses the utilization target. The placed figures are in the runs table.

The egress partition keeps this full-height strip. Five outlines were judged at global routing (egress-area run). The only one that places at 63.0% and routes clean is 116.64 by 232.5 um, and beside the lanes it widens the die to 599.1 by 426.9 um (1.40:1, 255,735 um2), against 568.8 by 426.9 um (1.33:1, 242,826 um2) with the strip. The die is held near 1.3:1 instead, so the egress partition's utilization (47.5% placed) and the die-area goals of the egress partition (36,446 um2 against 28,300) and of the top (242,826 um2 against 235,000) are missed after these attempts. The cause is the window's shifters. The encapsulation shifter's seven steps cross every horizontal cut of a 67 um strip with about 2,000 wires against 2,133 vertical tracks. With every byte in a column of its own across the width instead, the best order of the stages still leaves 3,079 wires on one cut, and 2,315 with per-beat rotators in place of the shifters (Egress partition at its area target, section Wires across the goal's width).

Along a lane's spine-facing edge lie, from west to east, the broadcast on M3, the crossbar, configuration, advance, reset, clock and scan ports on M5, and the lane output on M3, each on every other track. The lane's output register sits beside its pins. Lanes 0 and 2 face each other across the spine at the same x, as do lanes 1 and 3, so the top merges each facing pair with a row of OR gates in the spine between their pins, and the two pair streams with a second row beside the egress partition, which takes the merged stream on its west edge at the height of the spine. This holds because every lane drives zeros outside its own beats, from reset on, and the beats of different lanes never overlap. The broadcast runs along the spine from the dispatch register in the strip to all four lanes.

The memories hang from a lane's north edge, away from the pins, with their pins towards the logic. The bank sits over the west half of the station band, the token buckets west of the contexts, and the staging ring stands at the east end above the lane output, which it is written from and read into.

Partitions route on M1 to M6 and take power on M6 pins. The top routes signals on M1 to M7 and carries power on M8 and M9. M6 and M8 are both horizontal and the south row is mirrored, so the top crosses every partition with vertical M7 straps joined to the partition's M6 pins, and M8 and M9 feed those straps.

Port budgets
------------

Partition port delays count from the mean clock arrival at the partition's registers. A bus between a partition and the top is registered on both sides. The broadcast is registered in the strip and in each lane. The lane output is registered in the lane beside its pins and in the egress partition, and the top's two rows of OR gates lie between.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Budget (func)
   * - lane
     - inputs from top stations (``cxb_in``, ``cxr_in``, ``pqb_in``, ``pv_in``, ``cfg_in``, ``advance``, ``rst``)
     - input delay 400 ps
   * - lane
     - outputs to top stations (``cxq_out``, ``cxb_out``, ``pq_out``, ``pvb_out``, ``cfg_rdata``, ``cp_out``, ``ev_out``)
     - output delay 400 ps
   * - lane
     - ``bc_in[591:586]`` (valid, kind, lane, beat)
     - input delay 400 ps
   * - lane
     - ``bc_in[73:0]`` (descriptor)
     - input delay 440 ps
   * - lane
     - ``bc_in[585:74]`` (header beat)
     - input delay 480 ps
   * - lane
     - ``lo_out``
     - output delay 580 ps
   * - egress
     - ``lane_in``
     - input delay 540 ps, at least 30 ps
   * - egress
     - ``out_valid``, ``out_sop``, ``out_data``, ``out_desc``
     - output delay 320 ps
   * - egress
     - ``out_ready``
     - input delay 400 ps
   * - egress
     - ``adv_req``, ``cfg_rdata``, ``ev_out``
     - output delay 400 ps
   * - top
     - ``in_*``, ``out_*``
     - inputs 330 ps, outputs 300 ps
   * - top
     - ``apb_*``
     - 4 ns in and out on ``apb_clk``
   * - every level
     - ``scan_in``, ``scan_out``
     - on the 10 ns shift clock 5 ns in and out at the top, and 7 ns outside at the partitions for every port, so that a path from one partition through the top into another leaves the top 4 ns; half the core period in func, but a quarter for the top's ``scan_in``, which runs with no register of the top straight into lane 2, from the mouth of the channel between lanes 2 and 3 up to the lane's pins on the spine

The table gives each bus's figure. A bit whose path in the routed top needs more of the cycle takes a figure of its own, listed at the end of the partition's constraints for each mode, and those lists are generated from a routed build (``make budget-derive``). The figures in the constraints are the contract between the levels. A partition that meets its constraints, which its sign-off run shows, leaves the top a share that the top must keep, and ``make check-budgets`` compares the routed top's arrivals and required times at every partition pin with that share (generated document Partition port budgets).

A bit's figure is derived from two measurements on the routed layouts, each counted from the partition's mean register clock. The top's figure is its latest arrival at the pin over all instances at the slow corner (for an output, the output delay at which the partition's check asks what the top's path asks), and its earliest at the fast corner. The partition's reach is the largest input or output delay that its own routed paths from or to the pin still meet, that is the delay in its constraints plus the port's worst slack, and for the minimum the delay less the hold slack. The bus figure stands where it leaves the top at least 20 ps. Otherwise the maximum is raised to the top's figure plus 20 ps, but no nearer than 10 ps to the partition's reach and never to less than 5 ps above the top's figure, and then rounded up to 5 ps. In shift mode, whose 10 ns period leaves the partitions thousands of picoseconds, the top keeps 1,000 ps and the step is 100 ps. The minimum is lowered in the same way and rounded down. The figure thus moves only in the direction that makes the partition's own check stricter, and the table's figures of the sign-off configuration still hold.

The top's flow closes to its share of every budget. It times each routed partition with a budget view, the partition's own timing view in which every port's setup, hold and clock-to-output arcs are moved by that port's slack in the partition's routed database (``scripts/budget_views.py``), so that each port asks for exactly its budget. A clock-to-output arc takes no credit for a load below the 10 fF of the partitions' constraints, and setup arcs keep 5 ps inside the budget, because the budget check counts from the midpoint of a clock pin's early and late arrival while the top's timing credits the clock path that launch and capture share. Sign-off, flat timing and the hand-off read the real views. The top's arrivals then follow the budgets and not the partitions' present slack. Without budget views, two routed tops built around different partition layouts moved single bits' figures by up to 170 ps and whole buses' by up to 58 ps (port-budgets record).

.. list-table:: worked example, func mode, release 1.1 layouts (ps)
   :header-rows: 1

   * - Bit
     - Kind
     - Top's figure
     - Partition's reach
     - Bus figure
     - Budget
     - Top's margin
     - Partition's margin
   * - ``lane_in[96]`` (egress input)
     - maximum
     - 536.4 (``u_egress``)
     - 611.2 (540 + 71.2)
     - 540
     - 560
     - 23.6
     - 51.2
   * - ``lane_in[96]``
     - minimum
     - 74.7
     - -3.5 (30 - 33.5)
     - 30
     - 30
     - 44.7
     - 33.5
   * - ``lo_out[96]`` (lane output)
     - maximum
     - 498.2 (``u_lane0``)
     - 594.5 (580 + 14.5)
     - 580
     - 580
     - 81.8
     - 14.5
   * - ``lo_out[96]``
     - minimum
     - 77.8 (``u_lane3``)
     - -17.5 (0 - 17.5)
     - 0
     - 0
     - 77.8
     - 17.5

On the release 1.1 layouts the rule moved 3,543 bit figures of the two modes (log of ``make budget-derive``). Two bits had no room on both sides: the lane's ``cp_out[82]`` (top 476.3 ps, reach 472.8 ps) and the egress partition's ``out_ready`` (top 432.8 ps, reach 432.6 ps). Both take the top's figure plus 5 ps (485 and 440 ps), so the partitions must close those paths 12.2 and 7.4 ps tighter than they were.

The lane output leaves its lane by 139 ps after the clock and must reach the egress partition's pins by 540 ps, which leaves the top about 400 ps for up to 300 um of spine and two OR gates.

The broadcast's fields take different shares, derived from the release layouts. Timed with 400 ps outside, the lane's own paths from ``bc_in`` keep 26.7 ps on the control bits, 46.2 ps on the descriptor and 90.9 ps on the header beat. The dispatch registers that launch the broadcast stand beside the ingress at the west end of the spine, and the routed top reached the pins of lanes 1 and 3 up to 516 ps after the lanes' mean register clock, 431 ps on a control bit and 470 ps on a descriptor bit. The fields therefore take 400, 440 and 480 ps as bus figures. The launching registers sit behind the dispatch clock gate, and the tree reaches them 11 to 32 ps after the lanes' registers, so 109 of the 592 bits take higher figures of their own (up to 515 ps).

``out_ready`` takes 330 ps outside the block, counted from the mean clock of the top's registers. The top adds its port buffer and wire (31 ps) and the lead of the egress partition's registers' mean clock over its own (33 ps in the release layout), so the routed top reached the egress partition's pin 395 ps after that partition's mean. The egress partition's bus figure is therefore 400 ps, and release 1.1's top reached 432.8 ps, so the pin takes 440 ps of its own. The tree builder hangs the egress partition's clock pin on the lanes' macro tree, so its registers, whose insertion delay is shorter, can take the clock well before the top's mean. After the tree the top's flow delays the pin by whole buffers, each kept only if it brings the registers nearer to that mean, since the egress partition's outputs lose what its inputs gain. In release 1.2 the pin takes none, and its registers take the clock 5.3 ps before the top's mean at the slow corner.

Scan
----

Every level has eight scan chains, stitched by location after global placement. At the top, chain *i* runs from ``scan_in[i]`` through the matching chains of ``u_lane2``, ``u_lane0``, ``u_lane1``, ``u_lane3`` and ``u_egress`` in that order, joined as the RTL joins them, and then through the top's own flops of its slice to ``scan_out[i]``. Those flops form a loop out from the scan ports and back, which the chain enters at the core-clock flop nearest to the egress partition's ``scan_out[i]``, and the chain ends on a core-clock flop beside the scan ports. The APB-clock flops of a chain sit between two core-clock flops, and a lockup latch sits wherever a chain changes clock. Scan shifts at 10 ns in both clock domains. ASAP7's scan flop has only an inverted output, so chains invert, and the shift simulation allows for it. No chain ends on a synchronizer's first stage.

The order of the partitions makes each hop join neighbours. A lane's scan pins lie in the station band of its spine-facing edge, east of the band's centre, and the scan ports sit on the south edge at the mouth of the channel between lanes 2 and 3, so ``scan_in`` reaches lane 2 in about 225 um (lane 3 in about 300 um, lane 0 in about 345 um; pin to pin along the axes, from the pin-order tables). Lane 2 to lane 0 and lane 1 to lane 3 cross the spine at the same x (122 um), lane 0 to lane 1 runs along the spine's north side (about 220 um), and lane 3 reaches the egress partition's control band, on its west edge at the spine's centre, in about 140 um. Lanes 0 to 3 in turn, the order of the release run, took ``scan_in`` across the die to lane 0 and lane 1 to lane 2 diagonally across the spine (about 345 um), and flat timing's worst func paths were those into lane 0 (flat-timing record).

Power
-----

The static IR limit of 2.5% per rail is shared as 1.0% inside each partition and 1.5% at the top, because the drops add. The top is fed at the chip's bump positions on a 50 um pitch per rail, an assumption that chip integration must confirm. The SRAMs are taken at 2.0 mW per ``fakeram_256x128`` and 1.2 mW per other macro.

The top's grid is sized for the partitions' current. At the drop analysis' typical supply of 0.7 V a lane draws 128 mA per rail (89.7 mW), the egress partition 79 mA (55.1 mW) and the top's own cells about 30 mA (closure run). The top's 1.5% is 9.45 mV at the slow corner's 0.63 V, which is the budget used here. Sign-off loads a partition's current at the middle of each of its M6 pins. A lane has 14 pairs of pins 10.8 um apart, so each pin takes 9.2 mA, and the egress partition's 39 pairs take 2.0 mA each. The grid therefore feeds the middle of every pin, and a lane pin may see about 1 ohm to the bumps.

.. list-table:: top grid
   :header-rows: 1

   * - Layer
     - Straps
     - Reason
   * - M9
     - columns 22 um wide at the bump pitch of 50 um for each net, 25 um between the nets, as bundles of 0.48 um straps 0.56 um apart
     - M8 and M9 take at most 2 um a strap, and below 0.5 um their spacing stays 0.04 um. The columns' offset puts the lanes' centre lines 3.0 and 3.1 um from a VDD column and inside a VSS column.
   * - M8
     - 0.48 um straps over the whole die, the nets alternating 0.52 um apart
     - Each net has 46% of the layer, 0.08 ohm per um across a 10.8 um row of pins, and a strap of each net lies within 0.5 um of every pin.
   * - M7
     - over each partition a bundle of four 0.544 um straps on its centre line (ground, power, ground, power, 0.072 um apart), and pairs every 10.8 um 1 um clear of it; pairs every 10.8 um outside the partitions
     - 0.544 um is the widest M7 strap of the kit. Each net has a strap 0.036 um from the pins' middle on one side and 0.652 um on the other.

From the middle of a lane pin, the V6 cuts (four in a column of the 0.288 um pin, 0.078 um apart) and the pin's own M6 take about 0.4 ohm, which is 3.7 mV. M7 and V7 to the nearest M8 strap add about 0.1 ohm, and M8 to the VDD column about 0.2 ohm, so VDD drops about 7 mV and VSS, whose column covers the centre line, about 5 mV. The grid on the top's floorplan with the partitions' power read 7.6 mV (VDD) and 4.4 mV (VSS), against 61.5 and 68.3 mV with the earlier grid of 2 um M8 straps every 25 um. The pins are close enough. At twice their pitch each would take 18.4 mA, and the V6 term alone would be 7.4 mV.

Cell counts
-----------

The first synthesis counts cells at ``WINDOW_BYTES`` = 128 against about 310,000 in all (four lanes, the egress partition and the top). The counts and the resulting choice of ``WINDOW_BYTES`` are recorded in the runs table.

Verification
------------

The reference model in the testbench implements the interface manual. The self-checking top-level testbench is written from this specification and the interface manual by an engineer who does not write the RTL. Its ``workload`` run keeps ``in_valid`` and ``out_ready`` high with a realistic share of mirror, reset and rate-limit actions and prints ``FIGURE egress_mpps`` (1350 x (P - 1) over the cycles from the first to the last of P outputs, copies included, where the last is the last packet output, so that the copies of the last packets, which follow once the source has stopped, are not counted), ``FIGURE latency_min_cycles`` and ``FIGURE latency_max_cycles``. The other runs cover resets alone and together in mid-traffic and during a freeze, freezes at every point of a packet and a copy, a traffic manager that waits for ``out_valid``, APB traffic during packets and while ``out_ready`` is low, gaps inside windows, tunnel headers of every kind at and beyond their limits, changed bytes at and beyond the output's end, more than one rate-limit word in a context, and one flow's policer updated back to back from two lanes.

Sign-off's bench check takes at most 12 runs, so the shortest, ``checksum_overlap``, runs only in the project's own bench (``make bench``, both simulators), which holds all 13.

The token-bucket ordering is model-checked in Murphi (``make model``, outside CI, about 30 minutes for the six runs of the two models and the 30 variants that each switch one rule off). The models were written beside the bank's RTL rather than before it, and they confirm its bypasses. The message model has 2 lanes and 2 banks with one bucket each, the slot schedule, a plane station, the bank multiplexer with its configuration input and the verdict return, and freezes in any cycle. It checks that at most one request is on the plane and at each multiplexer, that each bank applies updates in issue order, that every verdict and configuration read equals a sequential reference, and that nothing deadlocks. The pipeline model has one bank with 2 buckets, B0 to B4, the memory with old-value reads, every bypass, configuration accesses and freezes, and checks every verdict, state and read against the reference. They leave out the other two lanes and banks, profile writes while updates are in flight, the full width of time (one bit stands for it, so the saturation, the shift and the split multiply are reduced), resets, APB and scan. Each variant with a rule switched off fails with a counterexample, listed in ``model/README.rst``. The testbench's ``policer`` run updates one bucket back to back from both contexts of a packet and from packets on successive lanes, and replays the counterexamples as directed cases: bucket writes and reads among back-to-back packets at each distance that the ports allow, and the ``freeze`` run sweeps a one-cycle freeze over the offsets of the freeze traces. ``model/README.rst`` names the run that replays each.

Direct accesses in a frozen pipeline change the bank's order, so both models must take them before the RTL change is signed off. The pipeline model needs a direct write and a direct read in any frozen cycle, the superseded flags, the rebase of B1, the replay and the cancel of a caught configuration request, with a reference that places a direct write between B1 and B2 and a direct read after B4. The message model needs direct accesses that bypass the plane and cancelled slots. Each new rule needs a variant that fails without it. The testbench's ``freeze`` and ``apb`` runs need directed cases that hold ``out_ready`` low with a beat at the output, write and read back a context, a bucket and a template within the bound, and check the packets after the freeze against the visibility rules of the interface manual.

RTL freeze
----------

The RTL is frozen at commit 1a48bdd, the last commit that changes ``rtl/``. The RTL was first frozen at commit 6fa56fa, and the layout and sign-off runs that followed it (closure run) called for constraint and layout changes only. Review cases S3 and S4 then called for RTL changes. S3 makes memory commands in a frozen pipeline directly at the memories (sections Configuration and APB crossing and Token-bucket update). S4 builds tunnel headers beyond 64 bytes and leaves window bytes to the traffic manager (section Tunnel encapsulation), which changes the lanes, the lane stream and the egress partition. Both were reviewed before their RTL was written (fifth round of the review table), and the token-bucket models were extended for S3 first. Every level is synthesized, laid out and signed off again on the new RTL in the release run. A later RTL change needs a reason from a sign-off report, a review finding or a failing test, and its commit names that reason. The SRAM wrappers have since taken an assertion of the reset rule of section Resets, for lane mutant 30 and top mutant 95 of release 1.1 (mutant-survivors record), with a reset input that only the assertion reads. Synthesis leaves the assertion out, so the lane and the egress partition synthesize to netlists byte for byte equal to those of the release-1.1 RTL (commit dd771ec).
