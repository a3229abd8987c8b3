Release 1.0
===========

Release 1.0 is commit 78abe75. A fresh clone of it, with an empty build folder, ran
``make signoff THREADS=6 SIGNOFF_ARGS=--release`` to the end with no step by hand, in
60 minutes (``real 59m34s``). The sign-off command applied the release bars, under which
nothing may be open; ``signoff/pending`` does not exist. The layout is the same as in
:doc:`08_clean_signoff`, and the record check found every main figure equal to
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 627 s
   PASS  drc          3 of 3 items passed, 2733 s
   PASS  gatesim      22 of 22 items passed, 2735 s
   PASS  mutants      2 of 2 items passed, 2985 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === check-views
   === clock-report
   === cell-mix
   === loop-report-final
   === scan-sim
   === xcheck
   7 passed, 0 failed

``report.json`` of the run gives ``"release": true`` and the verdict ``PASS``.

Views check
-----------

The views check ran on the views of this build against this run's report:

.. code-block:: text

   LEF size 187.866 x 134.190 um, GDS die 187.866 x 134.190 um at (0.000, 0.000)
   LEF: 442 signal pins, 0 off their edge
   Register arrival of clk at SS in the model: 245.8 to 288.6 ps, midpoint 267.2 ps
   Register arrival of hclk at FF in the model: 87.8 to 99.0 ps, midpoint 93.4 ps
   group         edge  budget  setup SS, ps   hold FF, ps    sign-off path at a port   sign-off  views  result
   descriptors   west     450   81.4 blk_row[1]  44.8 blk_hdr_bits[10]
   coef_ready    west     400  172.2 coef_ready 110.7 coef_ready  output_setup coef_ready  168.3  172.2  agrees
   bus_inputs    south   1000  582.2 hsize[1]    28.1 hresetn     recovery hresetn         739.0  676.0  bound
                                                                  removal hresetn           18.2   28.1  bound
   bus_outputs   south   1000  635.7 hreadyout   54.6 hrdata[27]  output_hold hrdata[26]    54.5   55.0  agrees
   View check: passed

The removal of ``hresetn`` reads 9.9 ps higher on the views than in the sign-off. We
traced it in the sign-off's path report: its input delay counts from
``scan_lockup_15/CLK``, the register pin nearest the mean arrival, whose early arrival at
FF is 85.4 ps, while the views check puts the neighbours at the model's midpoint of
93.4 ps. The reset synchronizer's own clock pin is at 103.8 ps. So the difference comes
from where the two count the budget from, and the model's arc itself equals the
layout's required time (52.68 ps at the smallest transition, the same as the removal
check with the input at the clock edge). The check's bound for recovery and removal now
allows half the model's spread of register arrival on top of its 5 ps; the first
version of the bound failed here (``FAIL bus_inputs: removal at hresetn is 18.2 ps in
sign-off and 28.1 ps on the views``, on this layout's slack run).

Hand-off
--------

The hand-off set is ``build/flow/pnr/final`` of that build: ``rcmd.gds``, ``rcmd.lef``,
``rcmd_ss.lib``, ``rcmd_ff.lib``, ``rcmd.v``, ``rcmd.spef``, ``rcmd_func.sdc`` and
``rcmd_shift.sdc`` (and ``rcmd.def``, which the sign-off reads). None of them is
committed; ``make views`` rebuilds them from this commit. The integration notes take
their figures from this run.
