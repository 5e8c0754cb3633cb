Release 1.3
===========

Release 1.3 takes the lane-crossing change (run record "Lane-buffer margin"),
the single-flop ``reg_ack`` and ``llr_valid``, the hand-off models without
the input driving cell and the spare cells to a signed-off layout. The
outline, constraints and limits are those of release 1.2.

Development runs
----------------

Each development run took a fresh clone of the commit in the table, with
``build/`` under /var/cache and 8 threads, through ``make gds``. Five were
stopped before the GDS, each at the stage that decided the next change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Finding
     - Change that followed
   * - 508545d
     - clock tree
     - none; the RTL changed for the timing models
     - ``reg_ack`` and ``llr_valid`` from flip-flops of their own
   * - daddc24
     - detailed placement
     - sign-off's crossings check on the placed database: the raw core
       reset reached ``llr_valid``'s flip-flop without a synchronizer chain
     - a reset synchronizer with asynchronous assertion clears it
   * - 60a7078
     - detailed placement
     - -0.124 ns on ``u_event_merge.limit_q`` (26 endpoints), the limit
       subtracted after the pick of the newest time stamp
     - the subtraction moved beside the compares
   * - 1df644b
     - global route
     - -0.499 ns on ``u_lane_buffer0.head_word`` from lane 3's flush through
       the new expiry check, the marker wait and the read multiplexer;
       -0.28 ns on ``limit_q``
     - the marker wait takes the expiry before the check; one limit
       register per lane, no pick
   * - 723cce7
     - clock tree
     - -0.819 ns on the merge's order bits from ``u_lane_buffer1.head_word``
       through a weak gate on a long net, with the head register fed by two
       multiplexers
     - one multiplexer again (ca37908)

The run of ca37908 met setup after the clock tree (0.159 ns) and at global
route (-0.029 ns on one endpoint), but the first ECO round read -0.682 ns
on the extracted wires, on the scorer's ``d_metric`` registers::

    1    0.080    1.221    1.047    5.219 ^ _48821_/Y (sg13g2_o21ai_1)
                                    -0.682   slack (VIOLATED)

An ``sg13g2_o21ai_1``, which has no larger size, drove 80 fF of routed
wire. Setup repair then stopped with ``RSZ-0074`` (``found route to 1 pins,
expected 6``) on a net of a placement buffer and six loads, when it tried
to buffer. Five ECO variants were tried on that run's routed database, and the last is the flow's:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - close and reopen the incremental route between slew and setup repair
     - ``RSZ-0074`` on the same net
   * - repairs on placement parasitics alone
     - ran, but saw -0.24 ns where the extraction had -0.68 ns; -0.617 ns
       after the round
   * - placement estimates for changed nets, a fresh global route of every
       net
     - ``RSZ-0074`` on the same net
   * - repairs outside the incremental mode
     - signal 11 in the router's dirty-net callback, from a pin swap
   * - transitions above 0.75 ns repaired in the ECO session, setup repair
       retried without buffering if it stops with an error (commit ed81cfc)
     - 858 slew misses, 715 buffers in 506 nets; setup +0.057 ns and hold
       +0.044 / +0.035 ns on the extraction after the first round
