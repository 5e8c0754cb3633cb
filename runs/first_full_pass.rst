First full pass
===============

This run took the frozen RTL (commit d8b1a22) from synthesis to GDS with the
stacked floorplan of the macro-wall runs, and then through the whole
sign-off run in both modes at the slow, typical and fast corners. Stages ran
on 7 to 10 threads as make targets of one build folder, with other runs
beside them; the second ECO round ran on 4 threads in a copy of that folder
and its database was copied back. ``make signoff`` as one command from a
clean checkout has not been run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis (ORFS)
     - 64 s
     - 46,972 logic cells without ABC buffers
   * - Floorplan, scan replacement, grid
     - 24 s
     - core 2,169.12 x 1,447.74 um, 49.9% starting utilization
   * - Global placement with chain stitching
     - 221 s
     - 17 chains
   * - Detailed placement
     - 76 s
     -
   * - Clock trees and repair
     - 315 s
     - setup 0.049 ns slow, hold 0.068 ns fast; core insertion 2.637 ns,
       skew 0.536 ns (placement parasitics); 1,309 hold buffers
   * - Global routing and repair
     - 513 s
     - 7 extra iterations, no overflow; -0.955 ns on the routed wires
       before repair, -0.003 ns after
   * - Detailed routing and antenna repair
     - 2,069 s
     - 0 router violations, 0 antenna violations
   * - Timing ECO, first round
     - 1,139 s
     - reg_clk root split, 132 buffers, 54 resized cells, 42 hold buffers,
       454 nets routed again
   * - Timing ECO, second round
     - about 25 min (4 threads)
     - 4 buffers, 25 resized cells, 2 hold buffers, 60 nets routed again
   * - Final database, extraction, GDS
     - 123 s and about 1 min
     -
   * - Sign-off run
     - about 40 min on 8 to 10 jobs, 36 min of it DRC
     - ``SIGNOFF OPEN``: 27 checks passed, slack, clocks and electrical
       open

Timing through the flow
-----------------------

Setup at the slow corner and hold at the fast corner, 5% derates, with the
extracted parasitics scaled as sign-off scales them (capacitance times 1.12
and 0.88):

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - detailed routing
     - -1.031
     - -22.5
     - -0.023
   * - first ECO round
     - -1.574
     - -21.0
     - 0.048
   * - second ECO round (final database)
     - -0.214
     - -0.84
     - 0.050
   * - sign-off ``slack``
     - -0.214
     - -1.0 (20 endpoints)
     - at least 0

The first round made the worst path worse. Its new buffers were sized on
estimated wires, and after routing one of them drove the rest of a long
control net::

     6    0.283    1.784    1.286    8.551 ^ wire34862/X (sg13g2_buf_1)

The second round, on extracted wires and sizing only, took the path from
-1.574 to -0.214 ns. The flow's last slack equals sign-off's to the
picosecond, so the scaled copies of the extraction serve as the flow's
corners.

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
corners, parasitics, sdc, constrained, exceptions, drc (862 KLayout rules,
no marker; the command does not check density), lvs and goals. The SRAMs are
black boxes in DRC and LVS. Figures: 103.5 mW at the typical corner on the
workload run, static drop 0.069% (0.82 mV) at the 1,247 feed points,
1,277,080 um2 of cells, 4.79 m of signal wire, 95,985 cells in the
synthesized netlist. A first run wrote ``runs/signoff.csv`` (``--record``)
and failed on the three checks, since the pending list was not yet written;
the second run on the same layout ended ``SIGNOFF OPEN``, with ``record``
passing against that file.

Failed, each in ``signoff/pending``:

- timing: setup at the slow corner, -0.214 ns on 20 endpoints of the
  scorer's control (``a_valid_q`` to ``codebook_enable_q``), whose nets
  cross the scorer through chains of repeaters.
- electrical: slew at codebook0's ``A_DIN[1]`` and ``A_DIN[2]`` (1.02 ns
  against 0.595 ns at slow), capacitance at ring bank A's ``A_DOUT[15]``
  and codebook0's ``A_DOUT[42]`` (86.5 and 78.2 fF against 64 fF), and 248
  ports that reach logic without a buffer of their own.
- clocks: one clock pin at 171.6 ps at the typical corner against 150 ps.
- own checks: ``core_clk`` insertion 2.816 ns and skew 0.970 ns at slow,
  and 1.955 ns of skew on the held register address (1.321 ns on the write
  data) against 1.0 ns.

``rtl`` first failed on the earlier layout because Yosys merges equal
registers (copies in the scorer's compare tree and the accumulator, and the
top bit of each lane's binary and Gray pointers), so 96 RTL registers had no
partner. They are listed under ``[[retimed]]``. The register-port
capture of the held address and data is listed as scheme ``other``, since
the core samples it every cycle and uses it only after the synchronized
request; sign-off prints it as not verified.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - pass: 17 chains, 704 bits each, no mismatch, 54 s
   * - ``make gray-bus-report``
     - fail at slow: pointers at most 0.571 ns, skew at most 0.209 ns;
       ``core_addr`` 1.955 ns and ``core_wdata`` 1.321 ns of skew
   * - ``make clock-tree-report``
     - fail at slow: core 2.816 ns, skew 0.970 ns; fast 1.408 ns, 0.558 ns;
       lanes at most 1.352 ns with 0.143 ns of skew; reg_clk 0.512 ns, 0.014 ns
   * - ``make utilization-check``
     - pass: 49.9% starting, 53.5% after placement repair
   * - ``make no-topmetal2``
     - pass: no shape on layer 134
   * - ``make four-state``
     - pass

Third ECO round
---------------

A third round (``make eco3``) adds a buffer beside every signal port that
lacks a lone one. It was run once outside the signed-off build, on a copy of
the second round's database. It added 511 buffers at the die's edges, and
incremental global routing then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The new buffers sit in the pin-dense strips along the edges, where the
routing was already full. Port buffers belong ahead of placement, in the
floorplan stage, which needs a new build from the floorplan on; that has not
been run, and the 248 unbuffered ports stay open.

Unchecked
---------

- The detailed routing stage placed antenna diodes without taking those in
  a fence into its group; the ECO leaves diodes free so that legalizing
  moves them.
- The first ECO round ran with an earlier version of ``flow/eco.tcl`` that
  gave the two reg_clk split buffers the names of their nets, which the
  netlist readers of sign-off refused. The two instances were renamed in
  the database afterwards, which changes nothing else; the committed script
  names them apart. The second round ran before the port-buffer step was
  added, and that step runs only from the third round on.
