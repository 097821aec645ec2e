RTL changes of S3 and S4
========================

Review cases S3 and S4 called for the only RTL changes after the first freeze at commit 6fa56fa. Both fixes were written into the specification and reviewed before their RTL (fifth round of the review table), and the token-bucket models took the direct accesses of S3 first. The RTL is frozen again at commit 1a48bdd.

S3, memory commands in a frozen pipeline
----------------------------------------

A memory command used to wait for a configuration slot, and the slot, the dispatcher's decision and the memories' clocks all stop while the traffic manager holds the pipeline frozen. Now the configuration controller holds the advance tree, makes the access directly at the memory over the configuration bus (partition offset 0x080), replays the read that the frozen pipeline holds in the memory's output, and cancels a slot access that the freeze caught. The staging ring keeps the pipeline's clock (F1). A direct access starts whenever the partitions' advance is low, and the hold clears every stage of the tree (F2).

The bench's new run ``freeze_config`` first failed in two ways. A template command whose slot access was already done went through the whole direct sequence and, in an advancing pipeline, completed only at T31. The controller now completes a command as soon as its slot access is done (contexts T6 and T7, buckets T19, templates T27 and T28), which also ends every command in an advancing pipeline up to 25 cycles sooner. A command whose slot the freeze catches at T25 or T26 has spent up to 26 advancing cycles of its slot before the freeze, and its transfer takes 9 APB cycles, so the interface manual now bounds such a command by the 12-cycle acknowledge from the first frozen cycle and the fifth APB edge after it, and counts the freeze bounds from the MEM_COMMAND transfer alone. The run's checks were changed to those bounds and pass.

The pipeline model found a fault in the specified bucket rules: with the superseded flags checked when a token bypass into B3 is used, an update superseded by a second direct write, two advancing cycles after the first, took the tokens of one superseded by the first. The bank now takes its token matches as a request enters B2, with that cycle's flags, as the model's rule ``MATCH_AT_B2_ENTRY`` does (``model/README.rst`` lists every model run and variant).

S4, tunnel headers beyond 64 bytes
----------------------------------

A template still holds 64 bytes. The builder generates the outer lengths, the IPv4 header checksum and a zero UDP checksum at fixed positions, and the template bytes at those positions carry the header's bytes from 64 on, so headers reach 72 bytes over IPv4 UDP and 70 over IPv6 UDP. Each lane keeps the changed end of its rewrites and sends it with the window (the lane stream grows from 854 to 862 bits). A packet whose changed bytes do not fit the two output beats is dropped and counted, and the traffic manager takes the unchanged bytes beyond the output from the original packet. The bench's runs ``rewrite`` and ``reset_core`` had cases that overflowed under the old 64-byte rule and fit under the new one, and the new run ``encap`` covers the new kinds and limits.

Results
-------

Every bench run passes in both simulators on the frozen RTL: ``workload``, ``reset_core``, ``reset_apb``, ``reset_both``, ``freeze``, ``apb``, ``framing``, ``rewrite``, ``policer``, ``copies``, ``checksum_overlap``, ``encap`` and ``freeze_config``. The bench takes about 2% more simulated cycles than before, because the APB master now starts each transfer without an idle cycle and the ``apb`` run reads fewer template lengths twice.

.. list-table:: synthesis at the slow corner, before (6fa56fa) and after (1a48bdd)
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack before buffering (ps)
   * - lane
     - 53,385 to 54,450
     - 13,347 to 13,419
     - 8,092.5 to 8,289.7
     - -163.6 to -103.2
   * - egress
     - 54,552 to 54,792
     - 14,228 to 14,337
     - 8,718.0 to 8,767.2
     - -125.1 to -76.2
   * - top
     - 23,593 to 23,700
     - 7,636 to 7,645
     - 3,649.9 to 3,658.2
     - -33.6 to -27.8

The layouts and sign-off on the new RTL are in the release record.
