Interface mends on new layouts
==============================

Release 2.0's RTL broke three rules of the interface at its ports. A read that ended
OKAY across a core reset could return 0, because the core's held answer was cleared by
the reset while the ``hclk`` half could still see the acknowledge for two edges. A bank
sweep cleared ``STATUS.idle``, because each lane counted the sweep's drain and clear
operations as work, so protected writes after a discarding write ended with ERROR. And a
pair whose sizes differed within one size class left ``pair_error`` at 0, because the
descriptors carried only ``blk_size[1]``. The mends are in the sources (1397809): the held
answer has no reset, the core's request synchronizer resets to 1, a lane's ``idle``
counts only updates, and the descriptors carry the whole size. The interface now states
that ``coef_ready`` is high again at most 270 cycles after the last discarding write
(c9c0aa1). The bench checks each rule at both grades and fails on release 2.0's RTL, and
sign-off plants each fault alone (verification page, *Interface rules at the ports*).

New layout, not a metal-only ECO
--------------------------------

The size mend adds 11 registers in five units (the descriptor's size bit through intake,
zero QP, block count and the mode decision's three stages, and the waiting block), each
behind its stage's clock gate. The lane mend changes the idle term in all eight lanes,
and the bridge mend takes the reset off 33 answer flops and their gate. In the metal that
would take about a hundred spare cells from islands across the core, with each new
register on an island's spare gate and a long route to its unit. Both grades were
therefore laid out afresh on release 2.0's floorplan, grid, pins, spare islands and
clock settings. The abstract stays release 1.2's file by digest, so the chip's floorplan
does not change, and the layouts repeat exactly at a fixed thread count.

Two faults of the flow
----------------------

The first layouts met timing at both grades on the flow's timing, but two faults of the
project's own scan scripts showed:

* The spare report at 1.0 GHz read ``FAIL spare_c4r1_flop1 is on no scan chain`` and
  chain 8 as broken after 678 cells. Setup repair after the tree had replaced the scan
  mux of ``u_core_reset.second_stage`` with a new AO22 (``remap7697``) whose inputs were
  permuted. The chain still shifted through it, but the flow and the report find a mux
  by its name and its A2 pin. The scan muxes are now don't-touch (7788597).
* Sign-off's equivalence check then failed at 1.0 GHz: ``fail outputs: 1 of 94 outputs
  differ from the synthesised netlist: md_cost[31]``, and gate-level simulation failed
  12 of 24 runs with ``seen winner 0 mode 37 cost 80000a68``. The register
  ``md_cost[31]`` was the last flop of chain 15 and also drives its port through an
  inverter. The scan order after the tree followed that inverter, took the functional
  port as the chain's end, rewired the port onto the chain and removed the inverter. The
  walk now stops only at a scan output, and FLW-0753 stops the run if a chain ends
  anywhere else. With the old rule on the placed database it stopped at chain 15
  (``Chain 15 ends on md_cost[31], not on scan_out[15]``) (41c76f4).

The record run
--------------

A fresh clone of 5c67faf, beside the locked files, ran
``make signoff THREADS=14 SIGNOFF_ARGS=--record``. Both layouts took about three minutes
side by side, and their final DEFs equal those of the working build by SHA-256
(``0241c749bdbb3f9c...`` at 1.0 GHz and ``abd15506389ce6b4...`` at 1.1 GHz). The lines of
that run, 1.0 GHz then 1.1 GHz:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  slack        48 of 48 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  faults       4 of 4 items passed, 137 s
   figures: bench_coef_per_cycle=7.9936 bench_rowqp_latency_cycles=120 synth_cells=58310
     die_area_um2=25210 core_area_um2=23837 cell_area_um2=10950 wire_length_um=4.213e+05
     power_mw=63.408 period_ns=1 setup_slack_ns=0.0241 hold_slack_ns=0.010733
     timed_endpoints=57890 exceptions=19 excepted_endpoints=1180 max_delays_ns=1
   SIGNOFF PASS rcmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   ...
   PASS  faults       4 of 4 items passed, 176 s
   figures: bench_coef_per_cycle=7.9936 bench_rowqp_latency_cycles=120 synth_cells=57475
     die_area_um2=25210 core_area_um2=23837 cell_area_um2=11147 wire_length_um=4.1701e+05
     power_mw=69.799 period_ns=0.909 setup_slack_ns=0.032438 hold_slack_ns=0.010979
     timed_endpoints=57890 exceptions=19 excepted_endpoints=1180 max_delays_ns=0.909
   SIGNOFF PASS rcmd_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   View check: passed                          (both grades)
   VIEWS REFERENCE PASS                        (both grades)
   insertion, late: 304.0 ps / 310.3 ps (limit 350.0)
   skew among all sinks: 25.1 ps / 26.7 ps (limit 80.0)
   clk port registers at slow, farthest -10.2 ps / -8.9 ps (limit 30.0)
   SLVT 6.8% of 67203 cells / 12.7% of 68746 cells in 6_final.odb (limit 35.0%)
   Loops found: 8 of 8, worst slack 51.912231 ps / 63.101440 ps
   SCAN PASS 16 chains, 13851 of 13851 flops, 4411 shifts   (both grades, both hclk leads)
   XCHECK PASS: control outputs known for 400 cycles from reset   (both grades)
   SPARE PASS 48 islands, 1056 cells, every cell within 20.0 um of an island centre (farthest 18.05 um / 18.24 um)
   18 passed, 0 failed (grades 1000 1100)

The rows of ``rcmd`` and ``rcmd_1100`` in ``runs/signoff.csv`` are that run's, and the
release run compares with them (run record *Interface mends, release run*).

Figures
-------

Release 2.0's figures are from its release run (run record *Release 2.0*).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, release 2.0
     - 1.0 GHz, now
     - 1.1 GHz, release 2.0
     - 1.1 GHz, now
   * - setup slack, ps
     - +20.1
     - +24.1
     - +19.3
     - +32.4
   * - hold slack, ps
     - +12.9
     - +10.7
     - +12.1
     - +11.0
   * - power on the workload, mW
     - 63.8
     - 63.4
     - 69.8
     - 69.8
   * - static IR drop
     - 1.78%
     - 1.76% (12.3 mV)
     - 1.96%
     - 1.95% (13.6 mV)
   * - forwarding loops, worst, ps
     - +32.5
     - +51.9
     - +30.5
     - +63.1
   * - clock insertion / skew, ps
     - 306.7 / 21.4
     - 304.0 / 25.1
     - 305.1 / 23.5
     - 310.3 / 26.7
   * - SLVT share
     - 6.9%
     - 6.8%
     - 10.5%
     - 12.7%
   * - cells of the synthesized netlist with spares
     - 58,548
     - 58,310
     - 57,129
     - 57,475
   * - placed cells (sign-off)
     - 67,706
     - 67,830
     - 66,537
     - 69,373
   * - standard-cell area, um2
     - 10,976
     - 10,950
     - 10,949
     - 11,147
   * - scan flops
     - 13,840
     - 13,851
     - 13,840
     - 13,851
   * - mutants caught, main / control draw
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

At 1.0 GHz the setup slack is +24.1 ps, against release 2.0's +20.1 ps. The worst path
is now the estimate unit's (``scaled_step`` to ``sum_product``). The mode decision's
class, which held release 2.0's worst path, reads +26.1 ps on the flow's timing, against
+11.3 ps. Hold is 2.2 ps lower than release 2.0's, on a scan hop at FF (``mag1[0]`` of
lane 4 to a word of the inverse-step table). The 1.1 GHz grade took 2,100 more
timing-repair buffers than release 2.0's and 2.2 points more SLVT, and closed with
+32.4 ps of setup. The chains hold 13,851 flops, 11 more, so chains 0 to 10 are 866 flops
long and no longer invert.

The bench's simulation took 21.1 s at 1.0 GHz and 22.5 s at 1.1 GHz in the record run's
bench check, against 22.1 and 23.8 s for release 2.0's bench in two runs of the 1.0 GHz
check on a quiet machine.

.. image:: img/final_19_1000.png
   :width: 640

The 1.0 GHz layout of the record run with the islands ringed (``make spare-picture``;
the 1.1 GHz one is ``img/final_19_1100.png``).

Not checked
-----------

The sign-off's notes, which are not waivers, are those of release 2.0: the equivalence
and RTL checks compare with ``scan_en`` at 0, the RTL check rests 688 of 42,715 compare
points on random cycles, the DRC deck ran on 54 of 266 windows, the SRAMs are black boxes
with typical-only views, and the same three mutants survive. No metal-only ECO was
tried, so the plan's use of the spare islands is still untried on silicon data or a
layout. Nothing is pending.
