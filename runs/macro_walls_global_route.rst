Macro walls and global routing
==============================

These runs took the placed design with 17 stitched scan chains through the
clock tree to global routing. Each ran from the synthesized netlist of the
same RTL (before the register-port fix of the last run), six to eight
threads. Timing is at the slow corner with 5% derates.

Corner east of the log table
----------------------------

The first placement with the corner east of the log table and north of
codebook0 kept free used a hard placement blockage there. Global placement
then held both fenced monitor stages at an overflow of 1.35 from the first
iteration and diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The floorplan now cuts the rows back in that corner instead, and global
placement converged in 130 s.

The LLR buffer as a wall
------------------------

With the LLR buffer west of the codebooks (its place in the first plan),
global routing left 27 edges over by one track after 50 extra iterations,
all at the corners of the LLR buffer and of codebook1::

    Metal2          219982        132677           60.31%             0 /  1 / 10
    Metal3          408779        267054           65.33%             1 /  0 /  4
    Total          1843982        737118           39.97%             2 /  2 / 27

With 0.55 of Metal2 and 0.4 of Metal3 held back (0.65 and 0.5 before), the
same placement routed without overflow, but the routed wires read -4.981 ns
(TNS -255 ns) against -0.028 ns after the tree. The worst path starts at
``u_slot_accumulate.head_slot_q[2]`` and has a ``sg13g2_nor2_1`` driving
0.282 pF with a 3.6 ns slew. Its loads sit at y = 332 um and y = 491 to
563 um, below and above the LLR buffer (y = 351 to 470 um): global
placement had split the accumulator across the macro, and each such net
went round one of its ends. Repair on the routed wires then stopped in
incremental routing (``GRT-0232 Routing congestion too high``).

The LLR buffer was moved under codebook1, pins south, so that the two
macros form one obstacle at the east end and the accumulator has the
centre to itself. With a 30 um channel at the east edge, global routing
needed 16 extra iterations, the routed wires read -3.791 ns (TNS -599 ns),
and repair brought setup to -0.010 ns and hold to +0.085 ns. The worst path
before repair ran from ``u_control_regs.llr_shift[0]`` to the scorer's
output stage through a ``sg13g2_buf_1`` driving 0.355 pF. Its net reaches
from y = 578 um, above codebook1, to y = 302 um, under the LLR buffer, with a
half-perimeter of 331 um; the 30 um channel had no room for it, so it went
round the west end of the stack. With an 80 um channel without rows, the
same netlist routed after 6 extra iterations at -1.882 ns (TNS -66 ns)
before repair. The flow keeps that floorplan.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Core insertion, skew after the tree (ns)
     - Setup after the tree (ns)
     - Extra routing iterations
     - Overflow
     - Setup on routed wires, before repair (ns)
     - After repair (ns)
   * - LLR buffer west, 0.65 / 0.5 on Metal2 / Metal3
     - 2.603, 0.426
     - -0.028
     - 50
     - 27
     - not timed
     - not run
   * - LLR buffer west, 0.55 / 0.4
     - 2.603, 0.426
     - -0.028
     - 1
     - 0
     - -4.981
     - stopped (GRT-0232)
   * - stacked, 30 um channel
     - 2.524, 0.445
     - 0.074
     - 16
     - 0
     - -3.791
     - -0.010 setup, 0.085 hold
   * - stacked, 80 um channel
     - 2.676, 0.544
     - -0.018
     - 6
     - 0
     - -1.882
     - not run (stopped for the RTL fix)

After repair on the routed wires of the 30 um run, ``core_clk`` arrived at
its flops between 2.121 and 2.888 ns (skew 0.767 ns), against 2.079 to
2.524 ns with placement parasitics, so the tree itself also loses on the
routed wires.

The congestion map of the first run (``runs/images/congestion_llr_west.png``, written by
``scripts/congestion_map.tcl`` and ``scripts/layout_picture.py`` from its database,
usage over capacity of Metal2 to Metal5 in each gcell, red where a layer
overflows) shows the two hot spots at the LLR buffer's north-west corner and
between its north-east corner and codebook1.

.. image:: images/congestion_llr_west.png
