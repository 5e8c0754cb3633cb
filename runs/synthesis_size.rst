First synthesis: size and the choice of P
=========================================

The full RTL was synthesized by ORFS (``make synth``, settings in
``flow/config.mk``: ``ABC_AREA = 1``, flat) once for each allowed value of
``CODEWORDS_PER_CYCLE``, with ``CODEWORDS_PER_CYCLE=P BUILD_DIR=build/size_pP``
on the command line. The count leaves out the buffers that ABC inserted
(``sg13g2_buf_*``), which the floorplan stage removes. The RTL at that point
was commit a58537e.

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - ABC buffers
     - Cells without buffers
     - Flip-flops
     - Area with macros (um2)
   * - 4
     - 95,920
     - 48,948
     - 46,972
     - 9,201
     - 1,836,235
   * - 5
     - 102,405
     - 52,504
     - 49,901
     - 9,321
     - 1,887,434
   * - 6
     - 107,755
     - 55,740
     - 52,015
     - 9,383
     - 1,957,593

P = 4 comes nearest the planned 32,000 cells, so the RTL's default is 4: a
symbol takes 64 core cycles and the sustained rate is 2.116 Msymbol/s.

The design is 47% above the planned size at every P. The flip-flop count is
the main cause: 9,201 against the plan's estimate of 6,000. The scorer holds
2,596 flip-flops (two 512-bit metric registers, a four-word output queue),
the accumulator 1,700 (40 metrics and a 32-entry completion queue), the four
lane buffers 2,404, and the merge about 500. The merge alone was 4,293 cells
against an estimate of 1,300 before it was reworked to 3,550. A yosys run
with the default ABC script (``abc -D 7000``) counted 35,553 cells at P = 6,
so the ORFS delay-oriented mapping adds about a third.

The locked ceiling of the limits (``cells = 64000``, of which synthesis may
hold 1.5 times) is not at risk. Reducing the count further would mean
smaller queues or a narrower staging path, which the plan fixes; this is
left open.

The ABC buffers in this table came from the wire-load model that the ORFS
area script applies. The flow now maps without it, and the synthesized
netlist at P = 4 holds 49,963 cells with 2,909 ABC buffers (see the record
on ABC buffers and the wire-load model).
