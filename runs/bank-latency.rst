Bank-access latency
===================

``make bank-latency`` and ``make bank-latency-poppy`` run a bench that writes contexts and buckets over APB and then drives packets whose handles and rate-limit words name every bank, so that every lane issues context reads and policer updates to every bank. Each figure counts the rising edges of ``clk`` from the edge that loads the lane's request register to the edge that loads its response register, with the pipeline advancing. The run is part of the release run (commit 302e291), in both simulators, and both gave the same table.

.. list-table:: cycles from request register to response register, every lane and bank
   :header-rows: 1

   * - Plane
     - Request register
     - Response register
     - Cycles, all 16 pairs
     - Samples per pair
   * - context
     - ``esq_lane_input.request_valid`` (``cxq_out``)
     - ``esq_lane_sequencer.response_valid`` (``cxr_in``)
     - 8
     - 4
   * - policer
     - ``esq_lane_sequencer.request`` (``pq_out``)
     - ``esq_lane_output.verdict_valid`` (``pv_in``)
     - 10
     - 2

The report ends::

   The context plane measured 8 cycles over its 16 pairs.
   The policer plane measured 10 cycles over its 16 pairs.
   The latency is equal for all 16 pairs on each plane and at most 10 cycles.
   Verdict: PASS

``make bank-latency-xfail`` runs the same bench on a copy of the RTL with one more register on one path, and fails there as it must. The lane's own bank is reached through the crossbar like the others, so it takes the same count.
