ESQ interface
=============

This manual gives what is seen at the ports and registers of the enforcement sequencer, fully enough to write a testbench and a reference model from. Cycle figures count rising edges of ``clk``. A beat transfers on a rising edge at which both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 741 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - ingress beat accepted
   * - ``in_sop``
     - in
     - 1
     - clk
     - first beat of a header window
   * - ``in_data``
     - in
     - 512
     - clk
     - header bytes, byte *i* of the beat in bits [8i+7:8i]
   * - ``in_desc``
     - in
     - 128
     - clk
     - packet descriptor, sampled with the first beat
   * - ``out_valid``
     - out
     - 1
     - clk
     - egress beat valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - traffic manager takes the beat
   * - ``out_sop``
     - out
     - 1
     - clk
     - first beat of an output
   * - ``out_data``
     - out
     - 768
     - clk
     - output header bytes, byte *i* of the beat in bits [8i+7:8i]
   * - ``out_desc``
     - out
     - 64
     - clk
     - action descriptor, valid with the first beat, zero on the second
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB control
   * - ``apb_paddr``
     - in
     - 20
     - apb_clk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - transfer error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk
     - scan chains, used in shift mode only: in functional mode no register takes ``scan_in``, and ``scan_out`` follows the last flop of its chain and is not to be read

Ingress
-------

A header window is 128 bytes (``WINDOW_BYTES``) and arrives as two beats. The first beat has ``in_sop`` high and carries ``in_desc``. The second has ``in_sop`` low. Beats of a window may be separated by idle cycles. The window is dispatched once both beats are in. A first beat where a second is expected starts a new window and the pending first beat is discarded. A second beat with no first beat pending is dropped. Both events increment the framing error counter. A window that starts where a second beat was expected can take one cycle more than the fixed latency, because its first beat may arrive in the second cycle of a slot.

Slots are two cycles long and start on alternate cycles, so a first beat is accepted only in the first cycle of a slot: ``in_ready`` is low for a first beat in the other cycle, and a window whose first beat arrives then waits one cycle. A second beat is accepted in any cycle. A beat that has not transferred may be withdrawn or replaced. ``in_ready`` is also low while the core is in reset and while the pipeline is frozen. A first beat is also refused while a configuration access, copy tokens or a copy report are waiting, because those take the next slots. ``in_ready`` does not depend on ``out_ready`` directly, because a traffic manager may wait for ``out_valid`` before it raises ``out_ready``.

.. list-table:: ``in_desc``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - seq
     - ingress sequence number, returned in ``out_desc`` of every output that the packet causes
   * - [26:16]
     - outer
     - outer enforcement handle: bank [26:25], context index [24:16]
   * - [37:27]
     - inner
     - inner enforcement handle: bank [37:36], context index [35:27]
   * - [53:38]
     - length
     - packet length in bytes, without the FCS
   * - [61:54]
     - l3_offset
     - first byte of the network header in the window, below 128
   * - [69:62]
     - l4_offset
     - first byte of the transport header in the window, below 128
   * - [71:70]
     - l3_type
     - 1 IPv4, 2 IPv6, otherwise none
   * - [73:72]
     - l4_type
     - 1 TCP, 2 UDP, otherwise none
   * - [127:74]
     -
     - ignored

A packet shorter than 128 bytes still sends two beats. Window bytes at and above ``length`` are ignored.

A core reset reaches the ports through the reset synchronizer and the reset tree, so ``in_ready`` falls up to seven cycles after ``rst_n`` falls, and beats accepted in those cycles are lost with the rest of the pipeline. After ``rst_n`` rises, ``in_ready`` rises within twelve cycles. An output whose first beat has left when the reset arrives loses its second beat, and the traffic manager must discard it.

Contexts
--------

Each bank holds 512 contexts of 256 bits. Bank *k* is inside lane *k*. A context holds its fields and four action words.

.. list-table:: context
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - an invalid context gives no action words and no fields
   * - [8:1]
     - queue
     - egress queue
   * - [9]
     - queue_set
     - this context sets the queue
   * - [10]
     - encap_enable
     - this context asks for tunnel encapsulation
   * - [17:11]
     - template
     - encapsulation template, 0 to 127
   * - [63:18]
     -
     - reserved, ignored
   * - [111:64], [159:112], [207:160], [255:208]
     - word 0 to 3
     - action words

The queue is the inner context's if it is valid with ``queue_set``, else the outer context's if that holds, else 0. The encapsulation is the outer context's if it is valid with ``encap_enable``, else the inner context's, else none.

Action words
------------

.. list-table::
   :header-rows: 1

   * - Opcode [3:0]
     - Action
     - Fields
   * - 0
     - none
     -
   * - 1
     - drop
     -
   * - 2
     - TCP reset to the sender
     -
   * - 3
     - rate limit
     - bucket index [12:4], bucket bank [14:13], profile [18:15]
   * - 4
     - overwrite
     - offset [11:4], size minus one [13:12], data [47:16]
   * - 5
     - insert
     - offset [11:4], size minus one [13:12], data [47:16]
   * - 6
     - delete
     - offset [11:4], count [17:12] (0 means 64), bit 18 ignored
   * - 7
     - mirror
     - session [9:4]
   * - 8 to 15
     - none
     - counted as bad opcodes

Byte *k* of an overwrite or insert is ``data[8k+23:8k+16]``. Offsets count bytes of the window as it stands when the word takes effect.

The outer and inner contexts' words are merged into one list in the class order drop, reset, rate limit, rewrite (overwrite, insert and delete together), mirror. Within a class the outer context's words come first, each context in word order. Words of opcode 0 and bad opcodes are left out. The list is issued one word per cycle over eight cycles.

Each context contributes at most one rate-limit word and at most one mirror word: the first of each in its word order. A further one is ignored and increments its counter. Reset words ask for one reset copy however many there are.

Rewrite
-------

The window register holds 160 bytes, the 128-byte window and the 32 bytes that eight 4-byte inserts can add. It starts with the ``n = min(length, 128)`` window bytes and zeros above. Each rewrite word takes effect in the order of the merged list.

.. list-table::
   :header-rows: 1

   * - Word
     - Applies when
     - Effect
   * - overwrite (o, s, d)
     - o + s <= n
     - bytes o to o+s-1 take d
   * - insert (o, s, d)
     - o <= n and n + s <= 160
     - bytes o to n-1 move up by s, bytes o to o+s-1 take d, n grows by s
   * - delete (o, c)
     - o < n
     - c' = min(c, n - o) bytes at o are removed, later bytes move down, n shrinks by c'

An insert or delete at an offset above l3 is not allowed when the packet has a network header (l3_type 1 or 2), because it would leave length fields and checksums wrong. Such a word is ignored like any word that does not apply. Inserts and deletes are meant for tags and headers in front of the network header.

A word that does not apply is ignored and increments the rewrite error counter, and the output carries the error flag.

The network and transport header offsets follow the window. An insert at o moves an offset at or above o up by s. A delete moves an offset above the removed bytes down by c'. A header whose first byte is removed is no longer updated. After a delete that removes the network header's first byte, the output of a later insert or delete is not specified, and neither is the transport checksum after a later overwrite in front of l4.

The rewrite also keeps the changed end x. Every window byte at a position p at or above x is byte p - g of the received packet, where g = n - min(length, 128) is the net change. This holds because inserts and deletes stay in front of the network header. The output uses x to leave unchanged bytes to the traffic manager (see Outputs). x starts at 0 and moves with each word that applies.

.. list-table:: changed end
   :header-rows: 1

   * - Word
     - x after the word
   * - overwrite (o, s, d)
     - max(x, o + s)
   * - insert (o, s, d)
     - max(x, o) + s
   * - delete (o, c)
     - max(o, x - c')

After the last word, x is raised to the end of each checksum field whose checksum an overwrite updated, at the field's final position (l3 + 12 for IPv4, l4 + 18 for TCP, l4 + 8 for UDP). An overwrite counts even when its data equals the old bytes, and a UDP checksum counts as updated even when it stays zero. A checksum whose field ends beyond n is neither updated nor raises x (see Checksums). When a later delete removes a byte of an updated checksum field, x is not specified. A window that no word changed has x = 0, and x never exceeds n.

Checksums
---------

Each overwrite updates the checksums that cover the bytes it changes, incrementally as in RFC 1624, over the 16-bit words that the overwrite touches. Word alignment counts from the first byte of the header that holds the word, l3 for the IPv4 header and the addresses and l4 for the segment.

.. list-table::
   :header-rows: 1

   * - Checksum
     - Location
     - Covers
   * - IPv4 header
     - l3 + 10
     - bytes l3 to l3 + 4 x IHL - 1 (IPv4 only, IHL from byte l3)
   * - TCP
     - l4 + 16
     - the segment, bytes l4 to e - 1, and the IPv4 addresses (l3+12 to l3+19) or IPv6 addresses (l3+8 to l3+39), and no addresses when l3_type is neither
   * - UDP
     - l4 + 6
     - the segment, bytes l4 to e - 1, and the addresses as for TCP

The segment ends at e = l3 + total length for IPv4 and e = l3 + 40 + payload length for IPv6, with the length field taken from the received window. An overwrite of the length field does not move e. Bytes from e on, such as Ethernet padding, are covered by no checksum. A segment of odd length ends in a word whose second byte counts as zero (RFC 1071), whatever that byte holds. When e is 128 or more, or l3_type is neither IPv4 nor IPv6, the segment runs to the end of the window. Inserts and deletes move e as they move a header offset.

An overwrite that straddles the edge of a covered range updates the checksum for the 16-bit words inside the range only, and at the segment's end for the bytes inside the segment only. An overwrite of byte l3 changes the IPv4 header length that later words use, and the word itself is covered by the header length in force before it. An overwrite that covers any byte of a checksum field does not update that checksum. A checksum whose field ends beyond the window length n (l3 + 12, l4 + 18 or l4 + 8 above n) is never updated. Such a packet counts in no error counter and its output carries no error flag, but its checksum no longer covers the changed bytes, so a program should not change bytes that such a checksum covers. Inserts and deletes in front of the network header move the field and n together, so the test gives the same answer for every word. A UDP checksum of zero stays zero, and an updated UDP checksum that comes out as zero is written as 0xFFFF. Inserts and deletes change no checksum and no length field. The IPv4 checksum's update is not specified for an IHL below 5, and the transport checksum's update when l4 lies inside the addresses (below l3 + 20 for IPv4, l3 + 40 for IPv6).

Token buckets
-------------

Each bank holds 512 token buckets of 64 bits (tokens [31:0], last time [63:32]) and 16 policer profiles (rate, shift, burst, drop on exceed). A rate-limit word sends an update to the bucket it names, in any bank, with the packet's length and time. Every valid rate-limit word updates its bucket, whether the packet is dropped or not.

The policer time is a 32-bit count of ``clk`` cycles. It keeps counting while the pipeline is frozen and restarts from zero after a core reset. A packet is stamped with it in the cycle in which its first beat is accepted.

An update computes, with e = min((time - last modulo 2^32) >> shift, 65535):

- refill = min(burst, tokens + rate x e),
- conform when refill >= length,
- tokens become refill - length when conforming, else refill,
- last becomes time.

The rate is in bytes per 2^shift cycles, so that shift 0 polices from 10.8 Gb/s up and shift 15 from about 330 kb/s up. A packet that exceeds a profile with drop on exceed set is dropped (``out_desc`` drop). Every update to one bucket is applied in the arrival order of the packets, whichever lanes carry them and whichever of a packet's contexts asks for it. The outer context's update comes before the inner's.

Bank access
-----------

Every context read and bucket update goes through the crossbar, to the lane's own bank too. From the lane's request register to its response register a context read takes 8 cycles and a bucket update 10, the same for all 16 pairs of lane and bank (bank-latency run). The figures hold while the pipeline advances, and a freeze adds its frozen cycles to both.

Outputs
-------

Every packet gives exactly one output of kind packet, dropped or not, in arrival order. Copies are extra outputs that take slots of their own.

.. list-table:: ``out_desc``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - kind
     - 0 packet, 1 mirror copy, 2 TCP reset
   * - [2]
     - drop
     - the traffic manager discards this output
   * - [3]
     - error
     - a program error was counted for this output
   * - [11:4]
     - queue
     - egress queue
   * - [17:12]
     - session
     - mirror session (mirror copies)
   * - [25:18]
     - header_length
     - valid header bytes in the two beats, 0 to 192
   * - [33:26]
     - replaced
     - original packet bytes that the output stands for, from byte 0
   * - [34]
     - payload
     - 1: the traffic manager appends the original packet from byte ``replaced`` on
   * - [50:35]
     - seq
     - ``seq`` of the packet that caused the output
   * - [58:51]
     - length_change
     - output length minus original length, two's complement, saturated
   * - [60:59]
     - copies
     - on a packet output, the number of copies that will follow it (0 to 3); zero on copies
   * - [63:61]
     -
     - zero

An output is two beats of 96 bytes. Bytes at and above ``header_length`` are zero.

The error flag is set on an output whose packet counted a rate-limit or mirror word beyond the first, a rewrite word that did not apply, a bad opcode or a reset word that gave no copy, and on an output whose encapsulation overflowed. A policer exceed and a framing error do not set it. On copies, ``queue`` is zero, because the traffic manager steers a mirror copy by its session and a reset by its kind, ``drop`` and ``error`` are set only by the copy's own encapsulation overflow, and ``session`` is the mirror session (zero on a TCP reset). ``session`` is zero on packet outputs.

A packet output is the header (H bytes, 0 when the packet is not encapsulated, see Encapsulation) followed by the first K of the n rewritten window bytes, with K = min(n, 192 - H). The window bytes from K on are left to the traffic manager, which takes them from the original packet from byte ``replaced`` on. These bytes are unchanged whenever the changed end x (see Rewrite) is at most K, and a packet whose changed bytes do not fit overflows. A mirror copy is built in the same way from the template of its session (template 64 + session) and the original window, so for it n is min(length, 128), x and g are 0, and its fields are filled with the original length.

.. list-table:: ``out_desc`` of packet outputs and mirror copies
   :header-rows: 1

   * - Field
     - Value
   * - ``header_length``
     - H + K
   * - ``replaced``
     - K - g
   * - ``payload``
     - 1
   * - ``length_change``
     - H + g, which equals ``header_length`` minus ``replaced``

Without encapsulation K is n, so ``replaced`` is min(length, 128). With a header, a window of more than 192 - H bytes is cut at K, and ``replaced`` is less than min(length, 128) by the bytes that the traffic manager supplies.

A TCP reset is built from the original window of an IPv4 TCP packet. The bytes before l3 are copied with the two MAC addresses (bytes 0 to 5 and 6 to 11) swapped. The IPv4 header becomes 20 bytes with the TOS copied, the addresses swapped, total length 40, identification 0, DF set, TTL 64, protocol 6 and a fresh checksum. The TCP header becomes 20 bytes with the ports swapped, sequence number equal to the original acknowledgement number, acknowledgement number equal to the original sequence number plus its payload length (IPv4 total length less 4 x IHL and 4 x data offset, modulo 2^32) plus SYN and FIN, data offset 5, flags RST and ACK, window 0, urgent pointer 0 and a fresh checksum over the pseudo header. ``header_length`` is l3 + 40, ``payload`` is 0, ``replaced`` is min(length, 128) and ``length_change`` is ``header_length`` minus length, saturated at -128 and 127. Window bytes at and above length read as zero in the reset, as they do for the RST flag. A reset is not sent in reply to a packet with RST set, nor when the TCP header does not lie wholly in the window (l4 + 20 > 128). A reset word on any packet that is not such an IPv4 TCP packet gives no copy and increments the reset counter. For an IPv4 TCP packet with l3 below 12 or l4 below l3 + 20, the reset's header bytes are not specified.

Encapsulation
-------------

The egress partition builds the tunnel header of a packet from the template that its contexts name, and the header of a mirror copy from the template of its session. A template is a row of 64 bytes, and TEMPLATE_LENGTH gives the length H of the header that it builds, which can exceed 64. The builder generates the outer length fields, the IPv4 header checksum and the UDP checksum at fixed positions. The template bytes at those positions are not needed for the fields, so they carry the header's bytes from 64 on, in the order of the positions. Template bytes are T[0] to T[63], and output bytes count from 0.

The builder takes the kind of a template from its bytes.

.. list-table:: template kinds
   :header-rows: 1

   * - Kind
     - Template bytes
     - Generated fields (output bytes)
     - Positions that carry bytes 64 on
     - Header limit
   * - IPv4 UDP
     - T[12], T[13] 0x08, 0x00, T[14] 0x45, T[23] 17
     - total length (16, 17), header checksum (24, 25), UDP length (38, 39), UDP checksum (40, 41)
     - 16, 17, 24, 25, 38, 39, 40, 41
     - 72
   * - IPv4
     - as IPv4 UDP, with T[23] not 17
     - total length, header checksum
     - 16, 17, 24, 25
     - 68
   * - IPv6 UDP
     - T[12], T[13] 0x86, 0xDD, T[14] bits [7:4] 6, T[20] 17
     - payload length (18, 19), UDP length (58, 59), UDP checksum (60, 61)
     - 18, 19, 58, 59, 60, 61
     - 70
   * - IPv6
     - as IPv6 UDP, with T[20] not 17
     - payload length
     - 18, 19
     - 66
   * - other
     - any other template, an outer VLAN tag included
     - none
     - none
     - 64

Header byte k, for k below 64, is the generated field where the kind has one and T[k] elsewhere. Header byte k from 64 to H - 1 is the template byte at the carried position numbered k - 64 (counting from 0 in the order of the table), or 0 when the kind carries fewer. A template of an IP kind must reach past its last generated field (42 bytes for IPv4 UDP, 34 for IPv4, 62 for IPv6 UDP and 54 for IPv6), and the header bytes of a shorter one are not specified. The output of a template of an IP kind with a length of 0 is not specified.

.. list-table:: generated fields (L is the output packet length, length + g for a packet and length for a mirror copy)
   :header-rows: 1

   * - Field
     - Value
   * - IPv4 total length
     - H - 14 + L
   * - IPv4 header checksum
     - one's complement of the one's complement sum of output bytes 14 to 33, with the total length generated and the checksum field 0
   * - UDP length over IPv4
     - H - 34 + L
   * - IPv6 payload length
     - H - 54 + L
   * - UDP length over IPv6
     - H - 54 + L
   * - UDP checksum
     - 0

Length fields are taken modulo 2^16.

A zero UDP checksum over IPv6 is allowed for tunnels by RFC 6935 only where the decapsulating endpoint is configured to accept it, under the conditions of RFC 6936. Every endpoint that terminates IPv6 tunnels built from these templates must therefore be configured to accept UDP datagrams with a zero checksum, or it discards them.

The largest tunnel headers that are built follow from the limits.

.. list-table:: largest headers built (bytes)
   :header-rows: 1

   * - Outer headers
     - VXLAN
     - GENEVE
   * - Ethernet, IPv4, UDP
     - 50
     - 70, with up to 20 bytes of options
   * - Ethernet, IPv6, UDP
     - 70
     - 70, without options
   * - Ethernet with a VLAN tag, IPv4 or IPv6, UDP
     - not built (54 and 74)
     - not built

A header overflows when it does not fit its limits or leaves changed window bytes outside the output. An overflowed output is dropped, flagged and counted.

.. list-table:: encapsulation overflow (x is the changed end, see Rewrite)
   :header-rows: 1

   * - Condition
     - Output
     - Descriptor
   * - H > 72, or H + x > 192
     - unencapsulated, the n window bytes alone
     - ``drop`` and ``error`` set, ``header_length`` n, ``replaced`` min(length, 128), ``length_change`` g
   * - H at most 72 and above the limit of the template's kind
     - built as any other, with zeros for the bytes that the kind does not carry
     - ``drop`` and ``error`` set, the other fields as for a header that fits

Each overflowed output increments ENCAP_OVERFLOW, mirror copies included, whether or not a drop word or the policer also drops it. DROPPED counts a packet that a drop word or the policer drops whether or not its output overflowed, and never counts an overflow alone. A mirror copy overflows only by its template, because x is 0. A packet that is not encapsulated never overflows, because n is at most 160. Every packet whose changed end is at most 120 fits under any header within its limits, and so does every packet of up to 88 bytes, since n is then at most 120.

Copies
------

A packet asks for up to three copies: a mirror copy for the outer context's mirror word, one for the inner's, and one TCP reset. They leave in that order, after their packet, and are independent of drop and of the policer verdict. Later packets can leave between a packet and its copies. Copies of different packets leave in the order of their packets. The packet's output gives the number of copies that follow it, and each copy carries the packet's ``seq``, so the traffic manager can free a payload once its copies have left. Copies that are queued when a core reset starts are lost.

Register map
------------

APB addresses are byte addresses. Accesses are 32 bits wide. An unmapped address completes with ``apb_pslverr`` and read data 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x00000
     - ID
     - RO
     - 0x0E5A0001
   * - 0x00004
     - STATUS
     - RO
     - [0] core out of reset, [1] reads 0
   * - 0x00010
     - MEM_SELECT
     - RW
     - [1:0] memory (0 context, 1 bucket, 2 template), [3:2] bank, [16:8] index. Memory 3 selects nothing: a command on it completes with ``apb_pslverr`` and has no effect. For templates, the bank and index bits [16:15] are ignored.
   * - 0x00014
     - MEM_COMMAND
     - WO
     - 1 writes the assembly register into the selected row, 2 reads the row into it
   * - 0x00100 + 4k
     - MEM_DATA k
     - RW
     - word k of the assembly register of the memory and bank that MEM_SELECT names, one register for the templates (context 0 to 7, bucket 0 to 1, template 0 to 15). Words beyond them complete with ``apb_pslverr`` and read data 0.
   * - 0x00180
     - TEMPLATE_LENGTH
     - RW
     - [6:0] header length H in bytes, 0 to 72, of the template that MEM_SELECT names
   * - 0x01000 + 0x100 b + 8 p
     - PROFILE_RATE
     - RW
     - bank b, profile p: rate [15:0], drop on exceed [16], shift [20:17]
   * - 0x01004 + 0x100 b + 8 p
     - PROFILE_BURST
     - RW
     - bank b, profile p: burst
   * - 0x00400
     - PACKETS_IN
     - RO
     - windows accepted whole
   * - 0x00404
     - OUTPUTS
     - RO
     - outputs of every kind
   * - 0x00408
     - MIRROR_COPIES
     - RO
     - mirror copies
   * - 0x0040C
     - RESET_COPIES
     - RO
     - TCP resets
   * - 0x00410
     - DROPPED
     - RO
     - packets dropped by a drop word or by the policer, whether or not their encapsulation overflowed
   * - 0x00414
     - RATE_EXTRA
     - RO
     - ignored rate-limit words
   * - 0x00418
     - MIRROR_EXTRA
     - RO
     - ignored mirror words
   * - 0x0041C
     - REWRITE_ERRORS
     - RO
     - rewrite words that did not apply
   * - 0x00420
     - ENCAP_OVERFLOW
     - RO
     - packets and mirror copies whose encapsulation overflowed, dropped otherwise or not (Encapsulation)
   * - 0x00424
     - RESET_BAD
     - RO
     - reset words on packets that get no reset copy
   * - 0x00428
     - BAD_OPCODE
     - RO
     - action words with opcodes 8 to 15
   * - 0x0042C
     - FRAMING
     - RO
     - framing errors at the ingress
   * - 0x00430
     - EXCEED
     - RO
     - policer updates that exceeded

Counters are 32 bits, wrap, and clear on a core reset. Word k of a context holds context bits [32k+31:32k], of a bucket bits [32k+31:32k], and of a template bytes 4k to 4k+3 (byte 4k in bits [7:0]). Bits without a field read as 0 and are ignored when written.

A memory write is done in three steps: MEM_SELECT, the MEM_DATA words, then MEM_COMMAND 1. A read is MEM_SELECT, MEM_COMMAND 2, then the MEM_DATA words. The MEM_COMMAND transfer completes when the access has been made, in a configuration slot while the pipeline advances and directly at the memory while it is frozen (section Configuration during a freeze). A template's length is written separately in TEMPLATE_LENGTH. Bits [6:0] are stored as written, and a length above the limit of the template's kind makes every output that uses the template overflow. MEM_COMMAND values other than 1 and 2, writes to read-only registers and reads of MEM_COMMAND complete with ``apb_pslverr``. A core reset clears MEM_SELECT, the profiles and the template lengths. The assembly registers keep their contents, and a memory command that a core reset cuts may or may not have written its row.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two policer updates to one bucket, from any lanes, in any cycles
     - applied in the packets' arrival order, each seeing the result of the one before
   * - a configuration write of a context against a packet's read of it
     - the write takes a slot of its own: packets dispatched before that slot read the old context, later ones the new
   * - a configuration write of a bucket against packets' updates
     - as for contexts: updates of packets before the slot apply first and are overwritten, later updates start from the written state
   * - a configuration write of a template against a packet or copy that reads it
     - as for contexts, by slot order
   * - a configuration read of any memory in a slot
     - returns the state after every update of packets dispatched before its slot
   * - a profile write against a packet's update
     - order free: the update uses the old or the new profile
   * - a template length write against a packet
     - order free
   * - copy tokens against the staging ring
     - never meet: a packet's window is written into the ring, and a copy reads it, at the same offset from their own slots, and slots do not overlap
   * - a register access while the pipeline is frozen
     - performed at once
   * - a memory command while the pipeline is frozen
     - made at once without a slot, within the bound and with the visibility of section Configuration during a freeze
   * - an APB access during a core reset
     - held with ``apb_pready`` low until the core is out of reset, then performed. A transfer whose setup phase begins three ``clk`` cycles and one ``apb_clk`` cycle or more after ``rst_n`` falls is held. One that begins earlier may be cut.
   * - an APB access whose core side was cut by a core reset
     - completes with ``apb_pslverr``, with no effect or its full effect
   * - an APB access during an APB reset
     - abandoned; an access already taken by the core may or may not take effect, and never completes a later transfer

Configuration during a freeze
-----------------------------

A memory command that finds the pipeline frozen, or whose slot a freeze catches before its access is done, is made directly at the memory during the freeze. The rules below say when that happens and what the jobs in flight see. Every other access (registers, MEM_DATA words, TEMPLATE_LENGTH, profiles and counters) never depends on the pipeline.

A job is a packet or a copy, and each has a slot. T0 is the cycle in which its slot starts, which is A + 3 for a packet whose first beat is accepted in cycle A. In an advancing pipeline the job is at offset Tk in cycle T0 + k, and its beats reach the output register at T32 and T33. The pipeline advances in every cycle in which it is not frozen, and each frozen cycle delays the later offsets of every job in flight by one cycle.

A freeze is decided in an advancing cycle f in which ``out_ready`` is low and a beat is at the output (``out_valid`` high) or would reach the output register in one of the next three advancing cycles. The pipeline still advances in cycles f + 1 and f + 2 and is frozen from f + 3. Every job in flight then waits at one offset for the whole freeze, which is T(f + 3 - T0), or T(f - A) for a packet, when no freeze came between its T0 and f. The pipeline advances again from the third cycle after the first cycle after f in which ``out_valid`` is low. A memory command made during the freeze takes up to 8 advancing cycles from the pipeline, so it delays the resume by up to 8 cycles. A pipeline that resumes while the core takes the command can advance for up to four cycles before it stops for them, and ``in_ready`` is low while it is stopped.

.. list-table:: memory command during a freeze
   :header-rows: 1

   * - Quantity
     - Bound
   * - acknowledge in the core, counted from the later of the cycle in which the core takes the request from its synchronizer and the first frozen cycle
     - at most 12 ``clk`` cycles (8.9 ns)
   * - end of the APB transfer after the acknowledge
     - at the fifth rising edge of ``apb_clk`` at the latest
   * - APB transfer that starts in a frozen pipeline, setup phase included
     - at most 8 ``apb_clk`` cycles (80 ns)

The last figure allows three ``clk`` cycles for the request's synchronizer and one missed capture in each synchronizer. The bounds hold for a freeze of any length, one of a single cycle included, and for a request that the core takes while the pipeline is about to resume. They count from the MEM_COMMAND transfer itself, so the MEM_SELECT and MEM_DATA transfers before it are not included. A command that the core takes after the pipeline has resumed is made in its slot, and none of these bounds applies to it.

A command whose slot a freeze catches (see below) was taken in an advancing pipeline and has waited for its slot and for the offsets that the slot passed before the freeze. Its transfer is bounded by the first two rows alone, with the acknowledge counted from the first frozen cycle, and it can take more than 8 ``apb_clk`` cycles. For example, a template command caught at T25 is acknowledged about 40 ``clk`` cycles after the core takes it (about 7 until its slot starts, 25 in the slot and 8 from the first frozen cycle), against 10 for a command taken in a frozen pipeline, so its transfer takes 9 ``apb_clk`` cycles. A command whose slot access is done completes in its slot at the offset of the table below, so a freeze that catches the slot later does not delay it.

A direct access acts on the memory at once. The offset at which a job waits is the one it holds while the command is made, which is later than at the start of the freeze when the pipeline advances before the command stops it, as above. A job that waits at offset Tk sees it in every read and update that it makes after the freeze, and these are the uses whose offset is at least Tk in the table below. Jobs not yet dispatched, and every packet accepted later, see it in every use.

.. list-table:: uses that see a memory command made during a freeze
   :header-rows: 1

   * - Memory
     - Use by a job
     - Seen when the job waits at
   * - context
     - outer context
     - T6 or earlier
   * - context
     - inner context
     - T7 or earlier
   * - token bucket
     - update for the outer context's rate-limit word
     - T16 or earlier
   * - token bucket
     - update for the inner context's rate-limit word
     - T17 or earlier
   * - template
     - encapsulation of a packet or a mirror copy
     - T27 or earlier

For example, a packet accepted in cycle f - 5 waits at T5 and reads both contexts as written during the freeze, one accepted in f - 7 waits at T7 and reads its outer context as it was and its inner context as written, and one accepted in f - 8 reads both as they were.

An update of a bucket that is written during the freeze and whose job waits beyond the offsets above has taken the old state. The write decides what such an update then does.

.. list-table:: bucket write during a freeze, effect on each update of the same bucket
   :header-rows: 1

   * - Update, by where its job waits
     - Verdict
     - Bucket state
   * - outer update at T16 or earlier, inner at T17 or earlier, and every later update
     - computed from the written state and the updates of this row before it
     - written as usual
   * - outer update at T17 to T19, inner at T18 to T20
     - computed from the state before the write
     - discarded when the pipeline resumes, so the written state stays and no later update starts from it
   * - outer update at T20 or later, inner at T21 or later
     - applied before the freeze
     - overwritten by the write

A bucket read during a freeze returns the state written by the last bucket write of the same freeze, if there was one. Otherwise it returns the state after every update of the bucket whose job waits at T19 or later (outer) or T20 or later (inner), and after every earlier update. The updates that wait at earlier offsets are applied when the pipeline resumes, and a later read shows them.

A memory command whose slot started before the freeze is made as a direct access, and its slot does nothing, unless the slot's access is done when the freeze begins. A command that is done keeps the order of its slot.

.. list-table:: slot access done when the slot waits at
   :header-rows: 1

   * - Access
     - Offset of the slot
   * - context write
     - T6 or later
   * - context read
     - T7 or later
   * - bucket write or read
     - T19 or later
   * - template write
     - T27 or later
   * - template read
     - T28 or later

A bucket write whose slot waits at T19 or later is applied when the pipeline resumes, in its slot's order, and a bucket read during the freeze already returns its state.
