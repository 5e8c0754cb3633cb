Global placement: monitor fences and macro halos
=================================================

The floorplan check found cells inside the 10 um macro halos after global
placement (18 to 224 a macro), because global placement does not follow the
rows that ``cut_rows`` removes there. A placement blockage over each macro
and its halo was added to the floorplan. Global placement then failed::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

and, once the west edge of the first macros had been moved clear of the
monitor slice, failed again with ``GPL-0307``. In both runs the overflow of
both monitor fences stayed at 1.02 from the start while the rest of the core
converged. Run from the same grid database without the blockages, placement
converged in 452 iterations. A halo set on each macro instance instead
(``dbBox`` on the instance) did not keep cells out either.

The blockages were removed. The halo stays a keep-out of rows, and the
floorplan check judges it in two parts: no row may enter a halo, and no cell
once the placement is legal. On the global placement it prints the number of
cells in each halo without judging it.

The same check showed the stage 1 fence at 60.1% and stage 2 at 60.5%
against the 60% limit. The extra cells were the 123 and 116 ``sg13g2_tiehi``
cells that hold the reset pins of the monitor registers, which have no reset
in the RTL. They were outside the fences' groups. The floorplan now takes
every tie cell that drives a fenced register into the register's fence, and
counts its area in the fence's density (56.6% for both fences). On a global
placement the check holds a fence to its own group's area, since cells of
timing repair (126 ``sg13g2_buf_2`` in stage 1 in one run) still overlap it
until they are legalized.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Stage 1 fence
     - Stage 2 fence
   * - no blockages, ties outside the fences
     - converged
     - 60.1% of all cells
     - 60.5% of all cells
   * - blockages over the halos
     - GPL-0305, then GPL-0307
     - overflow 1.02
     - overflow 1.02
   * - no blockages, ties in the fences, timing-driven
     - converged
     - group 56.6%, all cells 63.0%
     - group 56.6%, all cells 56.8%
   * - the same after detailed placement
     - legal
     - 56.6%
     - 56.6%
