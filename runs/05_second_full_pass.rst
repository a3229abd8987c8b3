Second full pass: SIGNOFF PASS
==============================

The layout of the frozen RTL, with the scan-port and estimate fixes of
:doc:`04_scan_ports_and_estimate`, was built by ``make views`` from commit c6e8569 and
went through the whole sign-off command (``build/signoff/full6``, 36 minutes on 10 cores,
recorded in ``runs/signoff.csv``) and the project's own checks on the same build.

.. image:: img/clock_02.png
   :width: 400

The verdict line:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS rcmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (:doc:`03_first_full_pass`)
     - this pass
   * - setup slack, slow corner
     - +22.0 ps
     - +29.5 ps
   * - hold slack, fast corner
     - +10.4 ps
     - +9.0 ps
   * - clock latency, skew, port spread (sign-off)
     - 284, 19.7, 10.0 ps
     - 270, 22.9, 12.3 ps
   * - clock slew, typical corner
     - 32 ps
     - 26.5 ps
   * - placed cells (sign-off's count, without taps)
     -
     - 71,966
   * - utilization, final
     - 60.1%
     - 60.3%
   * - power on the workload
     - 63.4 mW
     - 63.4 mW (53.0 mW in the SRAMs)
   * - static IR drop
     - 1.91%
     - 1.78% (12.4 mV)
   * - router violations
     - 0
     - 0

Own checks on the same build, all passing:

.. code-block:: text

   insertion, late: 304.6 ps at u_row_search.u_sums.g_class[1].g_slot[1].slot_sum[18]/CLK (limit 350.0)
   skew among all sinks: 22.4 ps (limit 80.0)
   clk port registers at slow: 344, mean of all flops 269.4 ps, farthest +10.3 ps (limit 30.0)
   SLVT 5.4% of 71434 cells in 6_final.odb (limit 35.0%)
   Utilization 54.1% in 2_floorplan.odb (target 54.0% at the floorplan)
   Loops found: 8 of 8, worst slack 44.657836 ps
   SCAN PASS 16 chains, 13744 of 13744 flops, 4376 shifts
   XCHECK PASS: control outputs known for 400 cycles from reset

The 16 chains hold 859 flops each, with five lockup latches. Hold repair at the fast
corner added 8,781 buffers, most of them on scan shift paths between neighbouring flops;
a stitch order by clock arrival would save many of them and is left for later.

What this pass does not show: the DRC deck ran on 54 of the die's 266 windows, as the
command samples them, with 36,367 markers in 13 rules that stock blocks break too; the
SRAMs are black boxes in DRC and LVS, and their timing and power come from typical-only
views, so every figure on a path through them is an estimate. Glitch power is left out.
