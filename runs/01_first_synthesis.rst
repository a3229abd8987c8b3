First synthesis and the number of candidates
============================================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and
SLVT cells, registers kept under their names and the clock gates kept. At the planned
8 candidates the netlist has 55,020 cells, 13,611 of them registers, and 11,642 um2 of
cell area before scan (the synthesis report ``units.txt``). The RTL was that of the work
tree at the time, committed unchanged as 993adb2 and 0518fc2.

.. list-table:: Cells per unit at 8 candidates
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
   * - ``zero_qp``
     - 12,448
     - 1,962
     - 67
   * - ``hist_lane`` x8
     - 9,993
     - 3,328
     - 80
   * - ``row_search``
     - 20,509
     - 5,195
     - 97
   * - ``mode_decision``
     - 3,741
     - 1,405
     - 72
   * - ``config``
     - 2,520
     - 286
     - 13
   * - ``row_store``
     - 2,100
     - 423
     - 25
   * - ``block_count``
     - 1,692
     - 439
     - 6
   * - ``coef_intake``
     - 1,299
     - 433
     - 9
   * - ``ahb_bridge``, resets, top
     - 718
     - 140
     - 8

The size hardly moves with the number of candidates, because the estimate unit takes one
candidate a cycle and only the window sums and the choice grow with it:

.. list-table:: Synthesized cells against ``NUM_CANDIDATES``
   :header-rows: 1

   * - candidates
     - cells
     - registers
     - area, um2
   * - 4
     - 53,659
     - 13,035
     - 11,398
   * - 6
     - 54,268
     - 13,332
     - 11,520
   * - 8
     - 55,020
     - 13,611
     - 11,642
   * - 10
     - 55,318
     - 13,909
     - 11,741
   * - 12
     - 55,477
     - 14,189
     - 11,825

No value comes near 52,000 placed cells: placement of the 8-candidate netlist holds
about 59,700 cells besides 4,370 tap cells, and 4 candidates would save only 1,400 cells
in exchange for a narrower search. The size is set by the 512 threshold comparators of
``zero_qp`` and the ten-stage estimate unit, which the function needs. We keep the
planned 8 candidates, with neither cut nor padding, and the outline follows from this
count.

The plan's 7,000 um2 of cells was low by a quarter, so the core is 182 x 129 um where
the plan had 161 x 115 um (see :doc:`02_first_placement`).
