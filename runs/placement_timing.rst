Placement: timing at the slow corner
====================================

The placement stages end with a timing report at slow_1p08V_125C with the
functional constraints: scan flip-flops in place, clock gates, 5% derates,
220 ps of setup uncertainty on ``core_clk``, ideal clocks and parasitics
estimated from placement. The target after placement is a WNS of -0.36 ns
or better.

First placement
---------------

The first placement of the full RTL (``CODEWORDS_PER_CYCLE`` = 6) used
routability-driven global placement and ``repair_design`` alone::

    WNS -6.581 ns, TNS -4975.766 ns

The worst path ran from ``u_slot_accumulate.read_pointer_q[0]`` to
``u_symbol_scorer.read1_bank_q`` in 13.27 ns, mostly through chains of
``sg13g2_buf_1`` that ``repair_design`` had put on high-fanout nets. The
register port broke its 5 ns crossing bound by 3.88 ns, from
``u_reg_port.core_addr[6]`` through the address decode of ``control_regs``
into ``cb_wdata`` and ``core_rdata``. The RTL now captures the held request
fields in core-side flip-flops before decoding them.

Adding ``repair_timing -setup`` gave WNS -2.533 ns. Its own last figure was
-0.671 ns, and the worst path after legalizing went through 45
``sg13g2_buf_1`` named ``rebuffer*``, all within 25 um of each other on one
net from ``u_event_merge.head0_valid_q[0]`` to ``u_event_merge.presenting[0]``.

Two trials from the same placement decided the flow. ``repair_timing`` with
``-skip_buffering`` (sizing, pin swaps and buffer removal only) gave WNS
-1.57 ns. Timing-driven global placement followed by the same repair gave
WNS -0.08 ns and TNS -0.20 ns, and ``repair_design`` inserted 2,182 buffers
instead of 8,530. Global placement is now timing-driven, and
``repair_timing`` runs without buffering.

Current placement
-----------------

With ``CODEWORDS_PER_CYCLE`` = 4, the run from synthesis through
``make ci-flow place`` gave::

    cells 64677 (scan flops 9199, clock gates 155), cell area 1077819 um2, macro area 581936 um2
    core 2155.68 x 1440.18 um, utilization 53.5%
    WNS -0.044 ns, TNS -0.096 ns

The three endpoints that miss:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Group
     - Slack (ns)
     - Cause
   * - ``llr_valid``
     - path delay
     - -0.044
     - ``core_rst_n`` gates ``llr_valid``; the pins are about 1,100 um apart
       and the bound is 5.0 ns less the 2.9 ns output delay
   * - ``u_llr_output.out_count_q[14]``
     - path delay
     - -0.016
     - ``core_rst_n`` reaches the output counter through ``llr_valid``
   * - ``u_lane_buffer0.head_word[3]``
     - ``core_clk``
     - -0.033
     - read pointer, 16-word read mux and head register

Note that the second row is a path from the unsynchronized reset pin into
``core_clk`` registers: ``u_llr_output`` uses the gated ``llr_valid`` in its
own next-state logic as well as at the port.

.. list-table::
   :header-rows: 1

   * - Run
     - P
     - Global placement
     - Repair
     - WNS (ns)
     - TNS (ns)
     - Cell area (um2)
   * - first
     - 6
     - routability
     - ``repair_design``
     - -6.581
     - -4975.8
     - 1,062,614
   * - second
     - 6
     - routability
     - and ``repair_timing``
     - -2.533
     - -77.7
     - 1,072,621
   * - trial
     - 6
     - routability
     - and ``repair_timing -skip_buffering``
     - -1.57
     - -247.0
     - not recorded
   * - trial
     - 6
     - timing-driven
     - and ``repair_timing -skip_buffering``
     - -0.08
     - -0.20
     - not recorded
   * - current
     - 4
     - timing-driven
     - and ``repair_timing -skip_buffering``
     - -0.044
     - -0.096
     - 1,077,819
   * - clean build
     - 4
     - timing-driven
     - and ``repair_timing -skip_buffering``
     - -0.062
     - -0.088
     - 1,075,217

A later run from a clean build directory, with ``u_llr_output`` no longer
using the raw reset in its next-state logic, gave::

    cells 64367 (scan flops 9199, clock gates 155), cell area 1075217 um2, macro area 581936 um2
    core 2155.68 x 1440.18 um, utilization 53.4%
    WNS -0.062 ns, TNS -0.088 ns

Its only misses are the head registers of the lane buffers
(``u_lane_buffer1.head_word[27]`` at -0.06 ns, ``u_lane_buffer3.head_word[6]``
at -0.02 ns), at the end of the read pointer and the 16-word read mux. The
reset paths to ``llr_valid`` and the output counter no longer miss.

Global placement reported a weighted routing congestion of 1.14 to 1.16 in every
timing-driven run and could not reach its routability target (GPL-0089).
Hold, the clock tree, detailed routing and DRC were not part of these runs.
One trial global route is recorded in the table of flow runs.
