Release 2.0 closure
===================

Both grades were laid out afresh from the folded sources with the spare islands, on
release 1.2's floorplan, grid, pins and clock tree settings, with ``make views`` and
``make views GRADE=1100`` side by side at 7 threads each. No setting of the layout changed
for the closure, and no repair round was added: every layout of this record met every
timing bar in the flow. Three whole sign-off runs with ``--record`` followed. The last
one, on the layouts of 22baa03, wrote the rows of ``rcmd`` and ``rcmd_1100`` in
``runs/signoff.csv`` that the release run compares with (3d0606e).

.. image:: img/spares_20_1000.png
   :width: 640

The 1.0 GHz layout of the last record run, with each island ringed at its planned place
(``make spare-picture``; the 1.1 GHz one is ``img/spares_20_1100.png``).

The runs
--------

The first, ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on f79a700, where the layout
started from the netlist with the spares, gave SIGNOFF PASS for ``rcmd`` (29 passed). Two
things failed:

* The views check at 1.0 GHz: ``FAIL coef_ready: output_setup at coef_ready is 172.8 ps
  in sign-off and 165.1 ps on the views``, against a 5 ps tolerance. Sign-off takes back
  the clock path that the launching register shares with the budget register (CRPR),
  13.5 ps on that path in the flow's timing (133.3 ps of slack with it, 119.8 without),
  and a Liberty model has no such credit. The views sessions now write each output's
  credit, and the check lets an output's figure lie below sign-off's by 5 ps plus that
  credit, and above it by 5 ps at most (303f832).
* ``rcmd_1100``'s ``electrical`` check: ``fail port_buffers: 1 ports meet logic with no
  buffer or pad between: scan_out[15]``. At placement a repair buffer drove
  ``scan_out[15]``, so the tree's hook took it for the port's own buffer, and the scan
  order after the tree removed it as a buffer of chain 15's old last hop, which left the
  port on the spare flop ``spare_c8r0_flop0``'s net. The hook now checks every port for
  its buffer again after the scan order (c4b34da). The run was stopped there.

The second, on the same sources with those two fixes, gave SIGNOFF PASS for ``rcmd``
(setup +28.9 ps) and passed every own check at 1.0 GHz. Beside it, CI on a fresh clone of
303f832 failed two steps: the forwarding loops at placement read -151.4 ps and the
floorplan check 55.3% starting utilization, both from the floorplan's repair of a netlist
that held the spares' scan enables (run record *Release 2.0 sources and spare islands*).
The run was stopped, the layout makes the spares again before global placement (22baa03),
and both grades were laid out again. CI on a fresh clone of 22baa03 then passed 13 of 13
steps.

The third, ``signoff-run`` with ``SIGNOFF_ARGS=--record`` at each grade on 22baa03 and
then the own checks, gave the figures below. The flow's final report read setup
+11.3 ps and hold +13.6 ps at 1.0 GHz, +14.0 and +12.7 ps at 1.1 GHz.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, release 1.2
     - 1.0 GHz, release 2.0
     - 1.1 GHz, release 1.2
     - 1.1 GHz, release 2.0
   * - verdict
     - PASS
     - PASS, 29 passed
     - PASS
     - PASS, 29 passed
   * - setup slack, ps
     - +29.5
     - +20.1
     - +17.7
     - +19.3
   * - hold slack, ps
     - +12.7
     - +12.9
     - +13.2
     - +12.1
   * - power on the workload, mW
     - 62.9
     - 63.8
     - 69.3
     - 69.8
   * - static IR drop
     - 1.79%
     - 1.78% (12.5 mV)
     - 1.97%
     - 1.96% (13.7 mV)
   * - placed cells (sign-off)
     - 64,640 without taps
     - 67,706
     - 66,381 without taps
     - 66,537
   * - cells of the synthesized netlist
     - 55,622 (ECO copy)
     - 58,548 (1,056 spares)
     - 57,905 (ECO copy)
     - 57,129 (1,056 spares)
   * - standard-cell area, um2
     - 10,660
     - 10,976
     - 10,826
     - 10,949

The worst path of each mode at each corner, in sign-off (ps):

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 10 58

   * - grade
     - mode
     - corner
     - check
     - slack
     - path
   * - 1.0 GHz
     - func
     - SS
     - setup
     - +20.1
     - ``u_mode_decision.bits2[3]$_SDFF_PP0_/QN`` to ``u_mode_decision.cost_low3[15]$_SDFF_PP0_/D``
   * - 1.0 GHz
     - func
     - SS
     - hold
     - +36.9
     - ``u_config.cfg_est_a[21]$_SDFF_PP0_/QN`` to ``u_config.cfg_est_a[26]$_SDFF_PP0_/SI``
   * - 1.0 GHz
     - func
     - TT
     - setup
     - +200.3
     - ``blk_row[3]`` to ``u_coef_intake.u_port_row_gate.u_cell/ENA``
   * - 1.0 GHz
     - func
     - TT
     - hold
     - +23.2
     - ``g_lane[1].u_hist_lane.drain_sum[27]$_SDFF_PP0_/QN`` to ``u_row_search.u_tree.trip_sum[67]$_DFF_P_/D``
   * - 1.0 GHz
     - func
     - FF
     - setup
     - +275.3
     - ``blk_row[3]`` to ``u_coef_intake.u_port_row_gate.u_cell/ENA``
   * - 1.0 GHz
     - func
     - FF
     - hold
     - +12.9
     - ``g_lane[1].u_hist_lane.drain_sum[27]$_SDFF_PP0_/QN`` to ``u_row_search.u_tree.trip_sum[67]$_DFF_P_/D``
   * - 1.0 GHz
     - shift
     - SS
     - setup
     - +481.8
     - ``u_ahb_bridge.reg_addr[2]$_DFF_P_/QN`` to ``u_config.decode_protected$_SDFF_PP0_/D``
   * - 1.0 GHz
     - shift
     - SS
     - hold
     - +36.9
     - ``u_config.cfg_est_a[21]$_SDFF_PP0_/QN`` to ``u_config.cfg_est_a[26]$_SDFF_PP0_/SI``
   * - 1.0 GHz
     - shift
     - FF
     - setup
     - +759.4
     - ``u_ahb_bridge.reg_addr[2]$_DFF_P_/QN`` to ``u_config.decode_protected$_SDFF_PP0_/D``
   * - 1.0 GHz
     - shift
     - FF
     - hold
     - +12.9
     - ``g_lane[1].u_hist_lane.drain_sum[27]$_SDFF_PP0_/QN`` to ``u_row_search.u_tree.trip_sum[67]$_DFF_P_/D``
   * - 1.1 GHz
     - func
     - SS
     - setup
     - +19.3
     - ``u_row_search.u_estimate.sum_at_5[55]$_DFF_P_/QN`` to ``u_row_search.u_estimate.sum_product[155]$_DFF_P_/D``
   * - 1.1 GHz
     - func
     - SS
     - hold
     - +37.2
     - ``u_row_search.record_ratio[5]$_SDFF_PP0_/QN`` to ``u_row_search.record_ratio[2]$_SDFF_PP0_/SI``
   * - 1.1 GHz
     - func
     - TT
     - setup
     - +135.2
     - ``la_valid`` to ``u_row_store.u_record_gate.u_cell/ENA``
   * - 1.1 GHz
     - func
     - TT
     - hold
     - +22.5
     - ``u_row_search.record_ratio[5]$_SDFF_PP0_/QN`` to ``u_row_search.record_ratio[2]$_SDFF_PP0_/SI``
   * - 1.1 GHz
     - func
     - FF
     - setup
     - +186.5
     - ``la_valid`` to ``u_row_store.u_record_gate.u_cell/ENA``
   * - 1.1 GHz
     - func
     - FF
     - hold
     - +12.1
     - ``u_row_search.u_sums.g_class[0].g_slot[1].slot_sum[20]$_SDFF_PP0_/QN`` to ``u_row_search.u_sums.g_class[1].g_slot[2].slot_sum[19]$_SDFF_PP0_/SI``
   * - 1.1 GHz
     - shift
     - SS
     - setup
     - +368.8
     - ``u_ahb_bridge.reg_addr[2]$_DFF_P_/QN`` to ``u_config.decode_protected$_SDFF_PP0_/D``
   * - 1.1 GHz
     - shift
     - SS
     - hold
     - +37.2
     - ``u_row_search.record_ratio[5]$_SDFF_PP0_/QN`` to ``u_row_search.record_ratio[2]$_SDFF_PP0_/SI``
   * - 1.1 GHz
     - shift
     - FF
     - setup
     - +652.6
     - ``u_ahb_bridge.reg_addr[2]$_DFF_P_/QN`` to ``u_config.decode_protected$_SDFF_PP0_/D``
   * - 1.1 GHz
     - shift
     - FF
     - hold
     - +12.1
     - ``u_row_search.u_sums.g_class[0].g_slot[1].slot_sum[20]$_SDFF_PP0_/QN`` to ``u_row_search.u_sums.g_class[1].g_slot[2].slot_sum[19]$_SDFF_PP0_/SI``

Slack by class
--------------

``make slack-classes-final`` on each grade's final database, the flow's timing with
extracted parasitics, setup at SS and hold at FF in ps, against release 1.2's final
databases (the ECO levels of release 1.2's run, read with the same script). Sign-off's
worst setup is +20.1 ps at 1.0 GHz and +19.3 ps at 1.1 GHz, above the flow's worst
class at each grade, so the flow's figures are the lower ones. The decision rule's bar is
+20 ps for the loops and +10 ps for every other class. In release 1.2 the row store's
stale-record paths ended at its clock gate enables, where the ECO's term fed them, and
were the clock-gate class of run record *ECO 1 on both grades*. The class
``stale_record`` takes every path from the held record or a channel's open-row flops to
the row store.

.. list-table:: Setup at SS, flow timing on the final database
   :header-rows: 1

   * - class
     - 1.0 GHz, 1.2
     - 1.0 GHz, 2.0
     - 1.1 GHz, 1.2
     - 1.1 GHz, 2.0
   * - forwarding loops (lane ``sum_q``)
     - +43.7
     - +32.5
     - +34.9
     - +30.5
   * - stale records (row store)
     - +43.3
     - +131.4
     - +21.3
     - +70.8
   * - estimate unit
     - +21.9
     - +19.7
     - +10.9
     - +14.0
   * - other row search
     - +31.3
     - +24.3
     - +12.9
     - +16.2
   * - mode decision, config, block counts
     - +31.4
     - +11.3
     - +15.7
     - +28.2
   * - ports
     - +117.2
     - +85.3
     - +52.9
     - +69.2
   * - clock gate enables
     - +61.6
     - +64.9
     - +43.8
     - +35.6
   * - SRAM inputs
     - +226.7
     - +223.0
     - +207.4
     - +148.9
   * - histogram lanes
     - +173.1
     - +214.9
     - +173.3
     - +200.4
   * - crossings
     - +464.3
     - +469.0
     - +379.2
     - +350.2
   * - hold at FF, worst class
     - +13.4
     - +13.6
     - +14.1
     - +12.7

Every class stays above its bar, and the loops are positive with no exception. The
closest is the mode decision at 1.0 GHz, +11.3 ps against its bar of +10 ps, from
``u_mode_decision.bits2[3]`` to ``cost_low3[15]``; it was +31.4 ps in release 1.2. The cause
of the loss, another netlist of the unchanged unit from synthesis, is traced in run record
*Mode decision at 1.0 GHz, traced*. It is also sign-off's worst setup path at that grade
(+20.1 ps). At 1.1 GHz the loops (-4.4 ps), the clock gate enables (-8.2 ps), the SRAM inputs and
the crossings lost slack and every other class gained, and the estimate unit, which sat
0.9 ps above its bar, keeps 4.0 ps. The stale-record paths keep
+131.4 and +70.8 ps, where release 1.2's ECO term left +43.3 and +21.3 ps. Hold keeps
at least +12.7 ps in every class.

Own checks
----------

``make signoff``'s own checks on the same build, beside release 1.2's figures (run record
*Release 1.2* and the README of that release):

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 GHz, 1.2
     - 1.0 GHz, 2.0
     - 1.1 GHz, 1.2
     - 1.1 GHz, 2.0
   * - insertion at SS, with SRAM pins (at most 350 ps)
     - 306.3
     - 306.7
     - 308.5
     - 305.1
   * - skew at SS, with SRAM pins (at most 80 ps)
     - 22.8
     - 21.4
     - 21.2
     - 23.5
   * - port registers about the mean, farthest (at most 30 ps)
     - +8.8
     - +10.0
     - -11.2
     - +9.7
   * - SLVT share, final (at most 35%)
     - 6.1%
     - 6.9% of 67,078
     - 9.9%
     - 10.5% of 65,910
   * - starting utilization (54% at 1.0 GHz)
     - 53.8%
     - 54.2%
     - 54.1%
     - 54.0%
   * - forwarding loops, routed (all positive)
     - +43.7
     - +32.5
     - +34.9
     - +30.5
   * - static IR drop (at most 3%)
     - 1.79%
     - 1.78%
     - 1.97%
     - 1.96%
   * - scan chains
     - 16 of 859
     - 16 of 865, 96 spare flops
     - 16 of 859
     - 16 of 865
   * - spare report, farthest cell
     - -
     - 18.00 um
     - -
     - 18.00 um
   * - views check, four-state check, scan shift
     - pass
     - pass
     - pass
     - pass

Every own check passed at both grades: the views check, the comparison with release
1.2's views, the clock report, the cell mix, the loop report on the routed database, the
scan shift through all 16 chains at both ``hclk`` leads, the four-state check and the
spare report. At 1.0 GHz the views check compared ``la_ready``'s output setup as
125.5 ps in sign-off and 118.6 ps through the models, inside the 5 ps plus its CRPR
credit of 13.0 ps.

Views
-----

The abstract of both grades is release 1.2's file byte for byte (SHA-256
``52a2b60c17c1f57c...``, ``make compare-views``). Of the 884 Liberty pin and corner pairs,
845 moved by more than 0.5 ps at 1.0 GHz and 848 at 1.1 GHz, as a new layout's do; the
integration notes give the worst setup and hold of each port group beside release 1.2's.
At 1.0 GHz ``scan_in[14]`` is timed against ``clk`` where release 1.2 timed it against
``hclk``, since chain 14 holds no ``hclk`` flop now. Through the models every port meets
its budget at both grades, with at least 59.8 ps of setup and 24.0 ps of hold.

Not checked here: the SRAMs' views are typical only, so every figure on a path through an
SRAM is an estimate, and the DRC deck samples windows of the die, as in every release.
