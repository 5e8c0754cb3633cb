Synthesis: ABC buffers and the wire-load model
==============================================

The synthesized netlist at P = 4 held 95,993 cells against the ``size``
bar of 96,000 (1.5 times the locked 64,000). Half of them were buffers that
ABC inserted and that the floorplan stage removes again
(``REMOVE_ABC_BUFFERS``), so any RTL change could have failed ``size``.
Both runs below synthesize the RTL of commit 76ee875 with ``make synth``
on 4 threads, and the floorplan is the flow's own ``flow/floorplan.tcl``.

Cause
-----

ORFS maps with its area script (``ABC_AREA = 1``), whose last steps are
``buffer -c``, ``upsize -c`` and ``dnsize -c``. The ``-c`` option makes ABC
load every net with the Liberty's wire-load model. The typical Liberty
selects the model by area, and the mapped logic (320,707 um2) picks
``100k``, which gives a net of fanout 1 about 44 fF and a net of fanout 5
about 267 fF, against about 7 fF of pin load per net. ABC's own timing of
the mapped network, the same netlist with and without the model::

    WireLoad = "none"  Gates =  37674  Cap =  6.8 ff  Area =   320707.28  Delay =  11189.80 ps
    WireLoad = "100k"  Gates =  37674  Cap =100.8 ff  Area =   320707.28  Delay = 589827.81 ps
    WireLoads = 1  Degree = 10  Target slew = 174 ps   Gain2 =  300  Buf =  48922  Delay =  10448 ps

ABC answered the phantom load by splitting nets into trees of buffers: of
the 48,933 buffers in the netlist, 21,013 drive three pins, 9,578 two and
18,259 one, and 17,583 of their loads are other buffers. A net of fanout
3 under ``100k`` costs less than one of fanout 10, so the trees are narrow
and deep. The Liberty's ``max_fanout`` (8) and ``max_capacitance`` (0.3 pF)
are not the cause, because ABC's ``buffer`` reads neither: it splits a net
by its own fanout limit (10) and gain (300%). The driver
and load in ``abc.constr`` (``sg13g2_buf_4``, 6 fF) set only the ports of
the mapped logic, which are the flip-flops and macros.

Fix
---

The flow now maps with ``flow/abc_area.script``, which is the ORFS area
script without ``-c``: ABC buffers and sizes against pin loads, and still
splits any net of more than 10 loads (``buffer``'s default). ORFS takes
its ABC script from its own folder, so ``flow/synth.tcl`` (``SYNTH_SCRIPT``)
runs the stock synthesis and replaces the script's path in ``abc_args``
when the preamble sets it. The synthesis log shows
``abc -script /work/main/flow/abc_area.script``. Wire load is left to the
placement stages, which repair with estimated parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock area script
     - Without wire loads
   * - Cells in the synthesized netlist (with 8 macros)
     - 95,993
     - 49,963
   * - ABC buffers (``sg13g2_buf_*``)
     - 48,933
     - 2,909
   * - Cells without ABC buffers
     - 47,060
     - 47,054
   * - Flip-flops
     - 9,215
     - 9,215
   * - Area with macros, synthesis (um2)
     - 1,818,287
     - 1,379,779
   * - Cells after the floorplan's buffer removal and tie split
     - 56,607
     - 56,607
   * - Standard-cell area after buffer removal (um2)
     - 852,211
     - 845,895
   * - Core from the floorplan script (um)
     - 2,169.12 x 1,447.74
     - 2,164.80 x 1,443.96
   * - Synthesis time
     - 59 s
     - 44 s

The margin to the ``size`` bar grows from 7 to 46,037 cells.

Timing of the floorplan database was read in one OpenROAD session with the
slow and fast Liberty as two corners and the functional SDC. The cells are
not placed yet, so there is no wire, and the buffers are gone, so the
unbuffered reset net (1,154 loads, 5.4 pF) sets the worst path in both::

    corner check   WNS (ns)    TNS (ns)          WNS (ns)    TNS (ns)
                   stock                          without wire loads
    slow   setup    -24.057  -31637.560           -24.057  -33651.432
    slow   hold      -0.790    -291.663            -0.790    -291.909
    fast   setup     -6.869   -7956.852            -6.869   -8017.719
    fast   hold      -0.328    -126.996            -0.328    -127.098

The worst slacks are equal. The slow-corner TNS is 6% larger, because the
gates that ABC had upsized for the wire-load model are smaller now (the
standard-cell area is 0.7% less), and without buffers or wires these
figures are dominated by the high-fanout nets that placement buffers.

Both floorplans were then taken through the flow's scan, grid, global and
detailed placement stages with 2 threads each, and timed by
``flow/timing_report.tcl`` (slow corner, placement parasitics, 5%
derates). Here the repair has buffered the high-fanout nets:

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Stock area script
     - Without wire loads
   * - Setup WNS, slow (ns)
     - -0.067
     - -0.002
   * - Setup TNS, slow (ns)
     - -0.121
     - -0.002
   * - Buffers inserted by ``repair_design``
     - 3,851 in 1,481 nets
     - 3,819 in 1,494 nets
   * - Cells
     - 67,828
     - 67,747
   * - Cell area (um2)
     - 1,098,895
     - 1,092,868

The difference in slack is within what a changed placement gives, so the
fix is taken as no worse for timing, not as a gain.

Not checked
-----------

The RTL and constraints of this record were copies taken at commit
76ee875, because both changed in the working tree during the runs. The
netlist was not simulated and no equivalence check was run, although only
the ABC mapping step differs. Hold, clock tree and routing were not run.
Because the floorplan script sizes the core from the cell area, the derived
outline shrinks by 4.32 x 3.78 um with this netlist, and the placement runs
above compare two slightly different cores.
