Egress setup timing
===================

The egress partition was taken from the netlist of commit 354e0d8, in which synthesis no longer uses FAx1, through placement and the clock tree with its repair, on the 72.1 by 394.9 um floorplan of the ci-placement run. Each change was judged on a placement at the slow corner (``make place-esq_egress THREADS=4``, read with the flow's SDC), and the main steps were also taken through ``make cts-esq_egress THREADS=4``. The flow gives the same result for the same netlist and settings, and each row below is one run.

Cause
-----

Most of the miss was wire. The partition is a strip, and its registers spread over 300 um of its height. The configuration read gathers the 16 assembly words from both template stacks, the template length table lands beside one stack, and output register flops were found 300 um from their pins. At placement only the design-rule repair runs, and a long net keeps whatever buffer the placer's own repair left on it.

The rest was serial logic that synthesis had built slowly because its wire estimate found it in time. The reset builder's TCP sum and the template's IPv4 sum each added nine words in one stage, and every checksum then folded its carries in two more adds. The encapsulation limit clamped the length, subtracted twice and compared after the template length lookup, and the output lengths added the template length over 16 bits. The configuration hit and word decode sat in front of the read multiplexer, and out_ready reached the 830 output register bits through 13 shared enables.

Fix
---

The RTL changes keep every offset of the specification:

- The reset builder and the encapsulation keep their ones' complement sums as two words in carry-save form, with the carry of bit 15 going round to bit 0. The reset builder resolves them with one end-around-carry add in the next stage. The encapsulation adds the two words in nibbles, with and without a carry in, and picks each nibble in the next stage once the carries are known. Its template word from the north memories joins the sum last.
- The descriptor turns the encapsulation limit into a limit on the template length alone, worked out for both sides of the 128-byte clamp beside the lookup, so that a single compare follows the lookup. The reset copy's lengths and the three output totals are prepared in the merge stage, with the high bytes ready with and without the carry.
- The configuration decodes the hit into the request register and holds the word address once for each end of the partition.
- The output register loads in 26 shares of 32 bits, each with its own head, queue and read-pointer state, and out_ready enters each share at its last gates. The queue is read once per entry. Read once per bit, it had the Yosys run of the mutants check's equivalence step killed, and that step finishes again.

Two flow settings go with them in ``flow/esq_egress/config.mk``. Repair may use SLVT cells, with LVT still first so that flops and clock buffers stay LVT. Global placement weights late nets more (``-timing_driven_net_weight_max 10 -timing_driven_nets_percentage 30``). On the same netlist the weights took placed TNS from -39.5 ns to -29.2 ns with LVT and RVT cells, and from -9.7 ns to -7.3 ns with SLVT.

Results
-------

.. list-table:: esq_egress, slow corner, hold from the flow's report at the fast corner
   :header-rows: 1

   * - Figure
     - Before (354e0d8)
     - RTL changes
     - and placement weights
     - and SLVT (committed)
   * - placed WNS (ps)
     - -224.0
     - -117.7
     - -105.5
     - -67.7
   * - placed TNS (ns)
     - -31.14
     - -23.15
     - -19.41
     - -3.20
   * - placed hold (ps)
     - -6.6
     - -10.3
     - -10.2
     - -10.4
   * - placed utilization
     - 62.0%
     - 62.4%
     - 62.4%
     - 62.4%
   * - placed cells, with taps
     - 70,384
     - 71,388
     - 71,428
     - 72,519
   * - SLVT share, placed and after the tree
     - 0%
     - 0%
     - 0%
     - 6.4%, 11.3%
   * - WNS after the tree and repair (ps)
     - -41.0
     - -53.8
     - -35.0
     - +0.8
   * - TNS after the tree and repair (ns)
     - -3.24
     - -21.94
     - -6.89
     - 0
   * - hold after the tree and repair (ps)
     - +6.5
     - +3.1
     - +7.7
     - +6.3

Before the changes, the worst path after the tree is scan_en into the clock gates, with the worst functional path at -29.5 ps on the lane inputs. The RTL changes alone left the IPv4 template sum at -53.8 ps after the tree. With the placement weights the worst functional path was out_ready at -30.7 ps, and with SLVT every path met. The SLVT share is counted by ``scripts/slvt_share.py`` on DEFs written from ``3_place.odb`` and ``4_cts.odb``. Utilization after the repair is 64.3%. The testbench passes all ten runs in Verilator and in the four-state simulator, and ``make latency-report`` gives 35 cycles at 675 Mpps. The new assertion that each share's copies follow the head and queue state failed in the four-state simulator on a copy of the RTL with one copy's update broken.

The committed placement still misses the -37 ps target on the egress's own paths:

.. list-table:: placed misses of the committed netlist, by start and end
   :header-rows: 1

   * - Path
     - WNS (ps)
     - TNS (ns)
     - Endpoints
   * - out_ready into the output register
     - -67.7
     - -1.44
     - 25
   * - output register to the out_data pins
     - -66.4
     - -0.28
     - 13
   * - template words into the IPv4 sum nibbles
     - -61.1
     - -0.25
     - 12
   * - lane input ports into the merge register
     - -27.8
     - -0.52
     - 57
   * - scan_en into scan enables
     - -23.3
     - -0.39
     - 32
   * - all others
     - -28.7
     - -0.32
     - 30

The lane input ports take 57 of the 169 failing endpoints and 16% of the placed TNS, with their worst path inside the target. After the tree no lane input path fails, and out_ready, including its path into ``adv_req``, meets with the budget of 350 ps.

The clock tree and repair of the committed netlist report::

  [INFO CTS-0901]  Latency 233.1 - 246.8 ps, skew 13.7 ps, largest slew at a register 45.7 ps, wire 16387 um
  [INFO RSZ-0094] Found 888 endpoints with setup violations.
  [INFO RSZ-0051] Resized 61768 instances: 11213 up, 0 up match, 8617 down, 41938 VT
  [INFO RSZ-0032] Inserted 1618 hold buffers.
  worst slack max 0.77
  worst slack min 6.29

Gaps
----

The placed target is not met. The three worst groups are placement effects on the output register and the nibble adds, which the repair after the tree closes. Between neighbouring runs of this series the out_ready paths moved between -33 ps and -196 ps with the placement alone.

The setup slack after the tree is only +0.8 ps, on scan_en into the two clock gates, and the next path (a lane input) has +2.7 ps. Its input delay of half the period counts from the registers' mean clock arrival, while the gates sit at the root of the tree about 230 ps earlier. In this series it moved between -41 ps and +2 ps from run to run. Sign-off's functional mode holds scan_en at 0.

The placer's estimate of routing demand moved from 1,394,358 um of wire with its top 5% of vertical bins at 4.64 times their capacity to 1,347,339 um at 4.91 times. Global routing was not run, and the effect of the changes on the overflow is not known.

The mutants check (``--only lock,design,bench,mutants``) caught 27 of 30 over all modules and 17 of 20 in control logic. Its survivors are the reset overlay of bytes 56 to 63, one bit of the reset header placement, bit 0 of the kept length, one share's waiting flag stuck at 1 (it only changes out_data while out_valid is low, which no test checks), the clear of the template lengths on reset and the freeze look-ahead. The check passes both bars and now fails only because ``signoff/pending`` still lists it.

The rewritten sums and the length limit were compared with their former forms by scripts outside the repository, the limit over all inputs and the sums on random words, and by the ten testbench runs. No formal equivalence check of the RTL changes was run. Routing, sign-off timing and eqcheck were not run.
