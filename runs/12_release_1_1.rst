Release 1.1
===========

Release 1.1 is commit 3615c5c, which carries both grades' rows in ``runs/signoff.csv``. A
fresh clone of it ran ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` with no hand step
and no grade given. The two layouts were built side by side on 7 threads each, and each
grade was then signed off under the release bars with its own checks. The whole run took
102 minutes:

.. code-block:: text

   SIGNOFF PASS rcmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcmd_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed   (each grade)
   14 passed, 0 failed (grades 1000 1100)

Nothing is pending, and ``signoff/pending`` does not exist. Every figure that the record
check reads equals the grade's row in ``runs/signoff.csv`` to the digits that the row
keeps, so a ``--record`` of this build would write the same rows. The pictures drawn from
this run's final DEFs (``make pictures``, scaled to 800 pixels) are pixel for pixel those
of the record run (run record *Release 1.1 closure*), and every worst path and own-check
figure given there came out the same. The abstracts of the two grades are one file
(``cmp`` on this run's LEFs), and the record run found release 1.0's the same.

.. image:: img/final_11.png
   :width: 400

.. image:: img/final_11_1100.png
   :width: 400

The project's own checks, at 1.0 GHz and 1.1 GHz:

.. code-block:: text

   View check: passed          la_ready setup 175.1 / 172.4 ps agrees; rq_channel[1] hold 52.7 / 51.9 ps agrees
   View check: passed          coef_ready setup 165.1 / 160.8 ps agrees; hrdata[20] hold 56.5 / 57.0 ps agrees
   insertion, late: 306.3 ps at g_lane[6].u_hist_lane.u_ram.u_macro/rclk (limit 350.0)
   insertion, late: 308.5 ps at u_zero_qp.g_threshold[24].word[15]$_SDFF_PP0_/CLK (limit 350.0)
   skew among all sinks: 22.8 ps / 21.2 ps (limit 80.0)
   SLVT 6.1% of 63997 cells / 9.9% of 65736 cells in 6_final.odb (limit 35.0%)
   Loops found: 8 of 8, worst slack 43.702392 ps / 34.942993 ps
   SCAN PASS 16 chains, 13744 of 13744 flops, 4376 shifts   (each grade)
   XCHECK PASS: control outputs known for 400 cycles from reset

Worst paths by mode and corner, from the release run's timing (ps), the same as the
record run's:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - 1.0 GHz setup / hold
     - 1.1 GHz setup / hold
   * - func, SS
     - +29.5 / +38.5
     - +17.7 / +35.6
   * - func, TT
     - +206.0 / +24.4
     - +145.9 / +22.6
   * - func, FF
     - +274.9 / +12.7
     - +194.5 / +13.2
   * - shift, SS
     - +475.7 / +38.5
     - +405.8 / +35.6
   * - shift, TT
     - +658.9 / +24.4
     - +574.7 / +22.6
   * - shift, FF
     - +761.5 / +12.7
     - +666.7 / +13.2

The worst functional setup at SS is the estimate unit at both grades (``scaled_step`` to
``sum_product``), and the worst hold at FF a scan hop inside the row search. A fresh-clone
``.ci/run`` of the commit that adds this record, whose files differ from the release's
only in documents, is given in the README.

The views of each grade are those that ``make views`` wrote in that run, in
``build/flow/pnr/final`` and ``build/grade_1100/flow/pnr/final``. The SRAMs' views stay
typical-only, so the power, the drop and every path through an SRAM are estimates.

``make sram-checks`` on the release build gave, at FF on the 1.0 GHz grade, the lines
of run record *Release 1.1 closure* (the row SRAM's ``addr_in[0]`` hold 24.08 ps as
constrained and 29.08 ps without the check derate; a histogram SRAM's ``raddr_in[0]``
setup 765.75 and 770.75 ps). At both grades and both corners each check moves by 5 ps in
its pessimistic direction; at FF on the 1.1 GHz grade the same hold reads 33.87 and
38.87 ps.
