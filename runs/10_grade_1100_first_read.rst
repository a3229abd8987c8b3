1.1 GHz grade, first read
=========================

We laid out the released RTL (frozen at 00d2bb0) at a 909 ps core period, the 1.1 GHz
grade, with ``make GRADE=1100`` on 8 threads. The first layout ran with the shared
constraints alone and showed three kinds of path between the clocks that the faster clock
breaks. Once the constraints bounded them, a second layout went through to GDS and met
setup and hold at sign-off with no change to the RTL. A clean checkout of 9d64ce7 rebuilt
that layout byte for byte (``make views GRADE=1100``, 9 minutes 20 seconds; the final
DEF is the same as the in-place build's, on which the sign-off figures below were taken).

.. image:: img/place_10.png
   :width: 480

The placed grade (``3_place``), with the eight histogram banks in two rows and the row
SRAM in the north-east corner. The cells fill the core evenly, at 56.3% after placement.

Paths between the clocks
------------------------

At 1000 ps the fabric period is two core periods. At 909 ps the edges of the two clocks
drift past each other and come as close as 1 ps (909 x 1,989 = 904 x 2,000 + 1), so any
path between the clocks that no exception names is timed against that picosecond. The
first layout (the shared constraints, the grade's period) read at placement, by class,
under the functional constraints as sign-off reads them (``make slack-classes-place``):

.. code-block:: text

   class       endpoints   failing      tns_ps   worst_ps  worst path
   port              440         7     -1891.3     -576.6  scan_in[9] -> u_ahb_bridge.hrdata[21]$_SDFF_PP0_/SI
   clock_gate        376         1       -61.1      -61.1  blk_row[3] -> u_coef_intake.u_port_row_gate.u_cell/ENA
   crossing          291         2      -355.0     -212.2  u_ahb_bridge.held_error$_SDFF_PP0_/QN -> u_ahb_bridge.u_read_gate.u_cell/ENA

   crossing: 2 failing endpoints
       -212.2  u_ahb_bridge.held_error$_SDFF_PP0_/QN -> u_ahb_bridge.u_read_gate.u_cell/ENA
       -142.8  u_ahb_bridge.reg_addr[9]$_DFF_P_/QN -> u_config.u_table_address_gate.u_cell/ENA

The crossing bounds named registers at both ends, and a clock gate's enable is no
register, so two qualified words into gate enables were left to the clocks' relation.
Three chains of that layout start in bridge flops (five of the next, chains 10 to 14), and
``scan_in``, timed against ``clk``, reached their SI pins across the same relation. In
the layout flow, which leaves ``scan_en`` free for its buffer tree, ``scan_en`` reached
the fabric flops and gates the same way, and the flow's repair spent itself there:

.. code-block:: text

   Endpoint                                 Required  Actual    Slack
   u_ahb_bridge.u_request_data_gate.u_cell/SE  9945.80 10813.57 -867.76 (VIOLATED)

The functional constraints now bound these paths by one core period, as the crossings
are, when the core period does not divide the fabric period (9d64ce7). At 1.0 GHz nothing
changes. The layout was then run again from synthesis.

.. list-table:: The flow's own timing, with ``scan_en`` free
   :header-rows: 1

   * - stage
     - first layout, WNS / TNS ps
     - with the bounds, WNS / TNS ps
   * - clock tree, after its repair
     - -867.8 / -95,150
     - +1.7 / 0
   * - global route, after its repair
     - -831.2 / -91,996
     - +7.0 / 0
   * - global route, hold at FF
     - +6.6
     - +15.0

Read by class
-------------

Setup at the slow corner with OCV and uncertainty, by class, on the second layout
(``make slack-classes-place``, ``make slack-classes``, ``make slack-classes-final``).
Worst slack in ps, failing endpoints in brackets. Paths through the SRAMs rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - placement, ideal clocks
     - global route, its parasitics
     - final, extracted
   * - forwarding loops
     - +61.0
     - +50.2
     - +55.7
   * - estimate unit
     - -96.7 (113)
     - +16.6
     - +25.2
   * - other row search
     - -96.5 (46)
     - +36.9
     - +42.2
   * - SRAM reads
     - +247.1
     - +545.7
     - +545.3
   * - SRAM writes
     - +145.5
     - +161.8
     - +176.9
   * - ports
     - -11.3 (2)
     - +54.9
     - +60.6
   * - clock gate enables
     - -15.6 (1)
     - +37.4
     - +52.4
   * - crossings
     - +358.3
     - +373.1
     - +384.4
   * - other lane paths
     - +182.4
     - +198.8
     - +209.1
   * - mode decision, config, block counts
     - -56.1 (38)
     - +44.5
     - +52.0
   * - hold at FF, worst class
     - -2.8 (37, SRAM writes, before repair)
     - +15.0
     - +13.0

At placement the misses are products that the placer sees with ideal clocks and before
any repair. The estimate unit's worst starts at a constant of the configuration:

.. code-block:: text

   u_config.cfg_est_b[20]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)        66.5
   u_row_search.u_estimate._15276_/Y (AO21x1_ASAP7_75t_SL)          96.5
   u_row_search.u_estimate._20599_/Y (AO222x2_ASAP7_75t_L)         361.7
   u_row_search.u_estimate._21715_/SN (FAx1_ASAP7_75t_R)           662.4
   u_row_search.u_estimate._22322_/Y (XNOR2x1_ASAP7_75t_L)         933.5
   u_row_search.u_estimate.step_product[63]$_DFF_P_/D  required 836.8, slack -96.7

The choice's ``R x est`` (``record_ratio[2]`` to ``product_low[31]``, 26 cells, -96.5) and
the mode decision's ``LAMBDA x bits`` (``lambda2[11]`` to ``cost_high3[23]``, 18 cells,
-56.1) look the same. The port miss is a row compare behind the west budget:

.. code-block:: text

   450.0  450.0 ^ input external delay
    68.2  541.4 ^ input46/Y (BUFx2_ASAP7_75t_R)
    76.7  792.2 v u_coef_intake._1899_/Y (OR5x1_ASAP7_75t_R)
    39.0  856.7 v u_coef_intake._1974_/Y (OA211x2_ASAP7_75t_L)
                  u_coef_intake.port_row_open$_SDFFE_PP0P_/D  required 845.4, slack -11.3

The repair after the tree closes all of them. On the final database the worst loop path
runs from ``select_sum`` through the adder's carry chain, 29 cells, mostly SLVT:

.. code-block:: text

   g_lane[5].u_hist_lane.select_sum$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_L)   396.2
   rebuffer1643/Y (INVx2_ASAP7_75t_SL)                                   456.0
   g_lane[5].u_hist_lane._1959_/CON (FAx1_ASAP7_75t_L)                   575.9
   g_lane[5].u_hist_lane._1969_/Y (OAI21x1_ASAP7_75t_SL)                 757.9
   g_lane[5].u_hist_lane._2054_/Y (OA211x2_ASAP7_75t_SL)                1063.6
   g_lane[5].u_hist_lane.sum_q[39]$_SDFF_PP0_/D                          slack +55.7

Sign-off on the final layout
----------------------------

``signoff run signoff/rcmd_1100.toml`` (whole run, ``build/grade_1100/signoff/rcmd_1100``)
on the in-place build of the second layout:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 396 s
   PASS  clocks ...   port_skew/func/SS/clk 0.009587 ns (at most 0.04545)
   PASS  drc          3 of 3 items passed
   PASS  gatesim, rtl, equiv, crossings, exceptions, constrained, sdc, structure, size
   PASS  mutants      2 of 2 items passed, 1780 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR power        power.workload is plusargs, or one of the bench's runs: ...
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for rcmd_1100: run once with --record, and commit it
   figures: ... period_ns=0.909 setup_slack_ns=0.029733 hold_slack_ns=0.012407 exceptions=19 max_delays_ns=0.909
   SIGNOFF FAIL rcmd_1100 (not signed off): 26 passed; failed: power, ir, record

The worst setup path at SS is the estimate unit (``cfg_est_a[8]`` to
``count_high_product[26]``), +29.7 ps; at TT and FF it is ``la_valid`` into the record
gate, +139.7 and +187.5 ps. Hold is +12.4 ps at FF (``slot_count[6]`` to
``slot_count[5]``, a scan hop), and shift mode has 400 ps of setup. The power and IR
checks did not run, because the grade's configuration named the workload as plusargs in
a form that the sign-off does not take. It now names the run
(``test=workload,hclk_period_ns=2.0``), and ``--only power,ir`` on the same layout gave:

.. code-block:: text

   power total 69.21 mW on the run test=workload,hclk_period_ns=2.0, mode func, corner TT
   power period/clk the workload runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns
   ir drop/VDD 1.8757 % (at most 3), 13.1 mV at g_lane[0].u_hist_lane.u_ram.u_macro
   ir drop/VSS 1.9671 % (at most 3), 13.8 mV at g_lane[0].u_hist_lane.u_ram.u_macro
   SIGNOFF PARTIAL rcmd_1100 (not signed off): 2 passed

Of the 69.2 mW, 58.2 mW is the SRAMs' as the specification takes them (63.1 and 53.0 mW
at 1.0 GHz), so power and drop are estimates. The record check has no row for the grade, which the grade's first
recorded run will write.

.. image:: img/final_10.png
   :width: 480

The routed grade (``6_final``), supplies hidden.

The project's own checks on the same build:

.. code-block:: text

   Loops found: 8 of 8, worst slack 55.676391 ps
   insertion, late: 308.1 ps (limit 350.0), skew among all sinks: 24.1 ps (limit 80.0)
   clk port registers at slow: 345, farthest -9.9 ps (limit 30.0)
   SLVT 10.8% of 66096 cells in 6_final.odb (limit 35.0%)
   Utilization 54.2% in 2_floorplan.odb; 57.8% in 6_final.odb
   SCAN PASS 16 chains, 13744 of 13744 flops, 4376 shifts   (hclk 0 and 1000 ps ahead)
   XCHECK PASS: control outputs known for 400 cycles from reset

The views check (``make check-views GRADE=1100``) first failed on the grade's models:
``scan_inputs ... -686.3 scan_in[13]``, the same 1 ps relation, which its bare top did not
bound. It now bounds the scan inputs into ``hclk`` captures as the block's constraints
do, and passes (scan inputs +271.9 ps at SS, ``scan_in[9]``; worst port setup +77.5 ps,
``la_valid``; hold +26.4 ps, ``hwdata[16]``). It passes on the release views too, with
the release run's figures.

The early sign-off of the placed grade, which CI runs, gives:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   figures: timed_endpoints=57364 exceptions=19 excepted_endpoints=1175 max_delays_ns=0.909
   SIGNOFF PARTIAL rcmd_1100 (not signed off): 5 passed

.. list-table:: The grade against the 1.0 GHz grade's release
   :header-rows: 1

   * - figure
     - 1.0 GHz, release
     - 1.1 GHz, this run
   * - setup, sign-off
     - +17.8 ps
     - +29.7 ps
   * - hold, sign-off
     - +12.3 ps
     - +12.4 ps
   * - forwarding loops
     - +33.0 ps
     - +55.7 ps
   * - clock insertion, skew
     - 303.3 ps, 22.5 ps
     - 308.1 ps, 24.1 ps
   * - SLVT share
     - 7.0%
     - 10.8%
   * - placed cells, with taps
     - 70,232
     - 71,013
   * - timing-repair buffers
     - 4,333
     - 5,187
   * - hold buffers
     - 2,955
     - 2,987
   * - synthesized cells
     - 56,839
     - 56,832
   * - global route overflow, DRC after routing
     - 0, 0
     - 0, 0
   * - power on the workload (estimate)
     - 63.1 mW
     - 69.2 mW
   * - static drop, VDD and VSS (estimate)
     - 1.69%, 1.77%
     - 1.88%, 1.97%

The faster clock cost 854 repair buffers and 3.8 points of SLVT, and the repair gave the
loops more margin than at 1.0 GHz. With the 1.0 GHz grade's cells the loops would miss by
about 58 ps at 909 ps, so their margin belongs to the repair and not to the RTL.

The 1.0 GHz grade unchanged
---------------------------

The shared constraints, floorplan script and settings changed. With no grade, synthesis
gave the released netlist byte for byte, and ``make views`` gave the release build's
floorplan, placement, tree, global route, route and final DEF, SPEF, netlist, LEF,
Liberty at both corners and both modes' constraints byte for byte. The GDS has the same
size and differs in 2,176 bytes, the date stamps of its library and structure records.

A fresh clone of 41a807b then ran ``make signoff THREADS=6`` with no grade, in 62
minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_coef_per_cycle=7.9936 bench_rowqp_latency_cycles=120 synth_cells=56839
            cell_area_um2=10702 power_mw=63.05 period_ns=1 setup_slack_ns=0.017785
            hold_slack_ns=0.012288 exceptions=14 max_delays_ns=1
   SIGNOFF PASS rcmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Loops found: 8 of 8, worst slack 33.010131 ps
   7 passed, 0 failed

Every figure is the release's but the workload's rate, which the bench now counts with
the pause after each row (7.9936 against 7.9968). A fresh clone's ``.ci/run`` on the same
commit gave 12 passed, 0 failed, in 30 minutes.

Not done
--------

The power and IR of the grade rest on the SRAMs' assumed 4.4 and 3.3 mW. The SRAMs' setup
and hold checks carry no derate for their typical-only views, at either grade. No layout
at 909 ps was repeated to see how far the figures move between runs; the flow gives the
same layout at any thread count, so only a change of input would move them.
