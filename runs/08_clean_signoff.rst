Clean-checkout sign-off: SIGNOFF PASS
=====================================

A fresh clone of commit da9ed6f, with an empty build folder, ran
``make signoff THREADS=6 SIGNOFF_ARGS=--record`` to the end with no step by hand: synthesis,
the layout to GDS, the views, the whole sign-off command, and the project's own checks.
It took 60 minutes (``real 59m50s``), and the sign-off command 51 of them. The layout is
the one of :doc:`07_scan_hold_repair`.

.. image:: img/final_08.png
   :width: 400

The sign-off command's verdict:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 363 s
   PASS  drc          3 of 3 items passed, 2701 s
   PASS  power        4 of 4 items passed, 2735 s
   PASS  gatesim      22 of 22 items passed, 2743 s
   PASS  ir           2 of 2 items passed, 2890 s
   PASS  mutants      2 of 2 items passed, 3058 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the last line of ``make signoff``, after the clock report, cell mix, loop report,
scan shift and four-state reset check:

.. code-block:: text

   6 passed, 0 failed

The goals include the die area of the frozen outline (25,209.7 um2 against at most
25,210). The record check is not applicable in a run that writes the record; the
figures went into ``runs/signoff.csv``.

Worst paths
-----------

Setup and hold in each mode at each corner, as the sign-off report gives them (start,
end, slack):

.. code-block:: text

   setup/func/SS   +17.8 ps  u_row_search.u_estimate.scaled_step[68]/QN to u_row_search.u_estimate.sum_product[134]/D
   setup/func/FF  +259.7 ps  la_valid to u_row_store.u_record_gate.u_cell/ENA
   setup/shift/SS +534.6 ps  u_ahb_bridge.reg_wdata[1]/QN to u_config.cfg_default_ratio[1]/D
   setup/shift/FF +784.9 ps  u_ahb_bridge.reg_addr[9]/QN to u_config.decode_protected/D
   hold/func/SS    +36.8 ps  u_row_search.u_estimate.raw[12]/QN to u_row_search.u_estimate.count_total_at_7[7]/SI
   hold/func/FF    +12.3 ps  u_row_store.g_valid[13].bits[11]/QN to u_row_store.g_valid[11].bits[2]/SI
   hold/shift/SS   +36.8 ps  u_row_search.u_estimate.raw[12]/QN to u_row_search.u_estimate.count_total_at_7[7]/SI
   hold/shift/FF   +12.3 ps  u_row_store.g_valid[13].bits[11]/QN to u_row_store.g_valid[11].bits[2]/SI

Both worst hold paths end on a scan input, since the functional constraints leave
``scan_en`` free at the layout and the sign-off times the scan input in both modes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`05_second_full_pass`
     - this run
   * - setup slack, slow corner
     - +29.5 ps
     - +17.8 ps
   * - hold slack, fast corner
     - +9.0 ps
     - +12.3 ps
   * - clock latency, skew, port spread (sign-off)
     - 270, 22.9, 12.3 ps
     - 269, 22.3, 11.6 ps
   * - clock slew, typical corner
     - 26.5 ps
     - 27.2 ps
   * - placed cells (sign-off's count, without taps)
     - 71,966
     - 65,846
   * - cell area, macros excluded
     - 11,291 um2
     - 10,702 um2
   * - utilization, final
     - 60.3%
     - 57.8%
   * - power on the workload
     - 63.4 mW
     - 63.1 mW (53.0 mW in the SRAMs)
   * - static IR drop
     - 1.78%
     - 1.77% (12.4 mV)
   * - wire length
     - 420,476 um
     - 418,878 um
   * - router violations
     - 0
     - 0
   * - mutants, main and control draw
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Own checks on the same build, all passing:

.. code-block:: text

   insertion, late: 303.3 ps at u_row_search.u_sums.g_class[1].g_slot[1].slot_sum[18]/CLK (limit 350.0)
   skew among all sinks: 22.5 ps (limit 80.0)
   clk port registers at slow: 344, mean of all flops 268.3 ps, farthest +10.3 ps (limit 30.0)
   SLVT 7.0% of 65314 cells in 6_final.odb (limit 35.0%)
   Utilization 54.1% in 2_floorplan.odb (target 54.0% at the floorplan)
   Loops found: 8 of 8, worst slack 33.010131 ps
   SCAN PASS 16 chains, 13744 of 13744 flops, 4376 shifts
   XCHECK PASS: control outputs known for 400 cycles from reset

What this run does not show: the clone was taken before the views check joined
``make signoff``, so that check ran on this layout separately (:doc:`06_hand_off_views`
and the release run). The DRC deck ran on 54 of the die's 266 windows, as the command
samples them, with 35,125 markers in 13 rules that stock blocks break too. The SRAMs are
black boxes in DRC and LVS, and their timing and power come from typical-only views, so
every figure on a path through them is an estimate.
