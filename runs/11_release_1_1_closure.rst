Release 1.1 closure
===================

Release 1.1 signs off both speed grades from one commit. Three changes went into both
grades' constraints and flow ahead of it, and both grades were laid out again from
synthesis with the RTL unchanged. A fresh clone of a commit that held them, ahead of the
views check's mending below, then ran ``make signoff THREADS=14 SIGNOFF_ARGS=--record``,
which built both layouts side by side on 7 threads each and signed off each grade in
turn. That commit is not in the history: its changes stand in b6ab931 (constraints),
2628401 (port buffers) and 5c909bb (both grades from one make), with the views check's
mending in 2ac9a53. The rows it wrote are those of ``runs/signoff.csv``, and the release
run (run record *Release 1.1*) gave the same figures from the release commit.

.. image:: img/final_11.png
   :width: 400

.. image:: img/final_11_1100.png
   :width: 400

The routed 1.0 GHz grade (top) and 1.1 GHz grade (bottom). The floorplan, pins and
power grid are shared, and the two abstracts are the same file byte for byte, as is
release 1.0's.

Crossing bounds at every grade
------------------------------

The bounds on the two gate enables (``reg_addr`` into the table-address gate,
``held_error`` into the bridge's read-data gate), on ``scan_in`` into the fabric flops and,
in the layout flow, on ``scan_en`` applied only where the core period does not divide the
fabric's. At 1.0 GHz the clocks' relation timed those paths, which held only because
2,000 is twice 1,000 (design review G20). They are now bounded by one core period at
both grades (b6ab931). At 1.0 GHz that adds five exceptions (14 to 19) and 13 excepted
endpoints (1,166 to 1,179). The grade at 909 ps has the same 19 exceptions.

SRAM check derate
-----------------

The SRAMs' delays carried 10% for their typical-only views, and their setup and hold
checks carried nothing (design review G13). In OpenSTA the setup check of a cell takes
the late check derate and the hold check the early one, so both factors are 1.10 on the
two SRAM kinds, in both modes. ``make sram-checks`` reads one input of each kind on the
final database, as constrained and with the check derate taken off again. At FF on the
1.0 GHz grade:

.. code-block:: text

   constrained    hold  u_row_store.u_row_ram.u_ram/addr_in[0]           library hold time   55.00 ps, slack   24.08 ps
   without derate hold  u_row_store.u_row_ram.u_ram/addr_in[0]           library hold time   50.00 ps, slack   29.08 ps
   constrained    setup g_lane[0].u_hist_lane.u_ram.u_macro/raddr_in[0]  library setup time  -55.00 ps, slack  765.75 ps
   without derate setup g_lane[0].u_hist_lane.u_ram.u_macro/raddr_in[0]  library setup time  -50.00 ps, slack  770.75 ps

The check moves by 5 ps in the pessimistic direction at both corners and both grades.
The repair closed it with the same 15 ps hold margin, and no budget, uncertainty or
derate was changed.

Port buffers
------------

The first layouts with these constraints failed sign-off's ``electrical`` check on one
port each:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: blk_channel[0]
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[14]     (1.1 GHz)

The clock-tree hook gives every port a buffer of its own, and the setup repair after the
tree then took 4,949 buffers out at 1.0 GHz, ``blk_channel[0]``'s among them. The hook
now marks each port's buffer do-not-touch once the chains are put in leaf order (419
buffers), so repair can no longer remove or resize them (2628401). Both grades then
passed ``electrical``, with setup +29.5 ps and hold +12.7 ps at 1.0 GHz and +17.7 ps and
+13.2 ps at 909 ps (``signoff run --only slack,electrical``).

Decision rule
-------------

The specification's rule calls for a change where a class's final slack, on the lower of
the flow's and sign-off's timing, is under +20 ps (loops) or +10 ps (any other class).
By class on the final databases (``make slack-classes-final``, the flow's timing with
extracted parasitics), setup at SS in ps:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 GHz
     - 1.1 GHz
   * - forwarding loops
     - +43.7
     - +34.9
   * - estimate unit
     - +21.9
     - +10.9
   * - other row search
     - +31.3
     - +12.9
   * - mode decision, config, block counts
     - +31.4
     - +15.7
   * - ports / clock gate enables
     - +118.0 / +62.4
     - +54.2 / +45.1
   * - SRAM writes (estimates)
     - +200.4
     - +153.0
   * - crossings
     - +464.3
     - +379.2
   * - hold at FF, worst class
     - +13.4
     - +14.1

Sign-off reads setup +17.7 ps at 909 ps, above the flow's +10.9 ps on the estimate unit
(``scaled_step[82]`` to ``sum_product[161]``), so the flow's figure is the lower one. Every
class is above its bar at both grades, the estimate unit at 909 ps by 0.9 ps. No change
was made, and the plan's remedies stay ready (specification, *1.1 GHz speed grade*).
The loop report on the routed databases is given with the sign-off below.

The views check
---------------

The record run's views check failed at 1.0 GHz on one output:

.. code-block:: text

   FAIL la_ready: output_setup at la_ready is 175.1 ps in sign-off and 180.7 ps on the views

The model was right. The check compared unlike quantities. Sign-off times the launch
with 5% OCV (32 ps on this path) and counts the budget from one register's derated late
arrival, 297.2 ps, while the check timed the model with no OCV from the midpoint of the
model's register arrivals, 270.8 ps. The two differences cancel to within 4 ps on most
ports, 5.6 ps here. The sessions that write the Liberty models now record that
register's derated arrivals, and the check times each output that sign-off names with
the block's OCV from the arrival on the check's side (2ac9a53). On the same views:

.. code-block:: text

   la_ready      north    400    180.7 la_ready   128.7 la_ready     output_setup la_ready       175.1    172.4  agrees
   row_qp        east     400    325.2 rq_valid    48.8 rq_channel[1] output_hold rq_channel[1]   52.7     51.9  agrees
   View check: passed

At 909 ps ``coef_ready`` (output setup) reads 165.1 ps in sign-off and 160.8 ps on the
views, and ``hrdata[20]`` (output hold) 56.5 and 57.0 ps. The check was seen to fail
with the reference arrivals missing. Inputs are compared as before, since the model's
setup and hold arcs take no derate.

Sign-off
--------

The record run, ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a fresh clone of the
commit described above, took 93 minutes for both grades:

.. code-block:: text

   SIGNOFF PASS rcmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcmd_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   failed: 1000:check-views
   13 passed, 1 failed (grades 1000 1100)

Every other own check passed at both grades, and the views check passed at both on the
same builds once it was mended. Worst paths by mode and corner, from the sign-off's
timing (ps):

.. code-block:: text

   1.0 GHz
   func  SS setup    29.5  u_row_search.u_estimate.scaled_step[35] -> u_row_search.u_estimate.sum_product[80]/D
   func  SS hold     38.5  u_config.cfg_est_a[20] -> u_config.cfg_est_a[23]/SI
   func  TT setup   206.0  blk_row[5] -> u_coef_intake.u_port_row_gate.u_cell/ENA
   func  TT hold     24.4  u_config.cfg_est_a[20] -> u_config.cfg_est_a[23]/SI
   func  FF setup   274.9  la_valid -> u_row_store.held_valid/D
   func  FF hold     12.7  u_row_search.u_estimate.count_low_product[41] -> count_low_product[42]/SI
   shift SS setup   475.7  u_ahb_bridge.reg_wdata[12] -> u_config.tbl_wdata[12]/D
   shift FF hold     12.7  u_row_search.u_estimate.count_low_product[41] -> count_low_product[42]/SI
   1.1 GHz
   func  SS setup    17.7  u_row_search.u_estimate.scaled_step[82] -> u_row_search.u_estimate.sum_product[161]/D
   func  SS hold     35.6  u_row_search.u_tree.out_tag[0] -> u_row_search.u_tree.out_tag[3]/SI
   func  TT setup   145.9  la_valid -> u_row_store.u_record_gate.u_cell/ENA
   func  TT hold     22.6  u_row_search.u_tree.out_tag[0] -> u_row_search.u_tree.out_tag[3]/SI
   func  FF setup   194.5  la_valid -> u_row_store.u_record_gate.u_cell/ENA
   func  FF hold     13.2  u_row_search.u_inv_step.g_word[39].word[15] -> g_word[33].word[2]/SI
   shift SS setup   405.8  u_ahb_bridge.reg_wdata[1] -> u_config.discard/D
   shift FF hold     13.2  u_row_search.u_inv_step.g_word[39].word[15] -> g_word[33].word[2]/SI

Shift mode's hold equals functional mode's at every corner, since the worst hold paths
are scan hops that both modes time alike, and its setup at TT and FF is above 570 ps.
The loop report on the routed databases found 8 of 8 loops at both grades, worst
+43.7 ps at 1.0 GHz and +34.9 ps at 1.1 GHz, with no exception on any of them.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0
     - 1.0 GHz now
     - 1.1 GHz first read
     - 1.1 GHz now
   * - setup / hold, ps
     - +17.8 / +12.3
     - +29.5 / +12.7
     - +29.7 / +12.4
     - +17.7 / +13.2
   * - loops, ps
     - +33.0
     - +43.7
     - +55.7
     - +34.9
   * - exceptions / excepted endpoints
     - 14 / 1,166
     - 19 / 1,179
     - 19 / 1,175
     - 19 / 1,180
   * - synthesized cells
     - 56,839
     - 55,823
     - 56,823
     - 56,208
   * - cell area, um2
     - 10,701.6
     - 10,647.2
     - 10,858.8
     - 10,813.4
   * - SLVT share
     - 7.0%
     - 6.1%
     - 10.8%
     - 9.9%
   * - power, mW (SRAMs)
     - 63.1 (53.0)
     - 62.9 (53.0)
     - 69.2 (58.2)
     - 69.3 (58.2)
   * - static drop VDD / VSS
     - 1.69% / 1.77%
     - 1.71% / 1.79%
     - 1.88% / 1.97%
     - 1.88% / 1.97%
   * - clock insertion / skew at SS, with SRAM pins, ps
     - 303.3 / 22.5
     - 306.3 / 22.8
     - 308.1 / 24.1
     - 308.5 / 21.2

The synthesized count moved because synthesis reads the constraints, whose derates
changed. The 1.0 GHz grade's setup rose by 11.7 ps with the new layout and is held by
the same estimate-unit product, and its loops by 10.7 ps. At 909 ps setup fell by
12.0 ps and the loops by 20.8 ps. Nothing in the RTL changed, so these are the spread of
the placer and repair on new inputs, and we did not trace them further.

Not checked here: the rule-2 lookahead timing is measured outside the bench, which is
frozen until this release. The SRAMs' views stay typical-only, so every figure through
them, the power and the drop included, is an estimate.

