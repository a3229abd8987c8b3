Release 2.0
===========

Release 2.0 is commit 3d0606e. It carries release 1.2's function in its sources, the 48
spare islands of both grades, and the rows of ``rcmd`` and ``rcmd_1100`` that the closure
build recorded (run record *Release 2.0 closure*). A fresh clone of it, with ``build/`` a
link to an empty folder, ran:

.. code-block:: sh

    make signoff THREADS=14 SIGNOFF_ARGS=--release

The clone was made in a folder beside the locked files, so the sign-off's lock check ran
and passed at both grades. Both grades' layouts were made side by side with 7 threads
each (about five minutes), and each grade's whole sign-off and own checks then ran one
after the other. The command ran twice, on two machines, from two fresh clones of the
same commit, with the same verdicts and figures: in 63 minutes, a log that was not kept,
and in 69 minutes, the run whose lines are given here. The sign-off's verdicts and the
check lines, 1.0 GHz then 1.1 GHz:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 133 s
   PASS  slack        48 of 48 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  gatesim      24 of 24 items passed, 1529 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 158 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcmd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ...
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcmd_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off figures of the two grades, as the run printed them:

.. code-block:: text

   figures: bench_coef_per_cycle=7.9936 bench_rowqp_latency_cycles=120 synth_cells=58548
     die_area_um2=25210 core_area_um2=23837 cell_area_um2=10976 wire_length_um=4.2182e+05
     power_mw=63.802 period_ns=1 setup_slack_ns=0.020105 hold_slack_ns=0.012901
     timed_endpoints=57844 exceptions=19 excepted_endpoints=1174 max_delays_ns=1
   figures: bench_coef_per_cycle=7.9936 bench_rowqp_latency_cycles=120 synth_cells=57129
     die_area_um2=25210 core_area_um2=23837 cell_area_um2=10949 wire_length_um=4.0991e+05
     power_mw=69.845 period_ns=0.909 setup_slack_ns=0.019315 hold_slack_ns=0.01208
     timed_endpoints=57846 exceptions=19 excepted_endpoints=1178 max_delays_ns=0.909

The project's own checks, 1.0 GHz then 1.1 GHz, and the last line of the command:

.. code-block:: text

   View check: passed                          (both grades)
   VIEWS REFERENCE PASS                        (both grades)
   insertion, late: 306.7 ps / 305.1 ps (limit 350.0)
   skew among all sinks: 21.4 ps / 23.5 ps (limit 80.0)
   clk port registers at slow, farthest +10.0 ps / +9.7 ps (limit 30.0)
   SLVT 6.9% of 67078 cells / 10.5% of 65910 cells in 6_final.odb (limit 35.0%)
   Loops found: 8 of 8, worst slack 32.465454 ps / 30.514404 ps
   SCAN PASS 16 chains, 13840 of 13840 flops, 4406 shifts   (both grades, both hclk leads)
   XCHECK PASS: control outputs known for 400 cycles from reset   (both grades)
   SPARE PASS 48 islands, 1056 cells, every cell within 20.0 um of an island centre (farthest 18.00 um)   (both grades)
   18 passed, 0 failed (grades 1000 1100)

The final DEF of each grade in the 69-minute run is the closure build's byte for byte
(SHA-256 of ``build/flow/pnr/final/rcmd.def``: ``8779e2223531310a...`` at 1.0 GHz and
``a011bcbb940fd39b...`` at 1.1 GHz), so the figures equal the recorded rows, which the
record check confirmed under the release bars: setup +20.1 and +19.3 ps, hold +12.9 and
+12.1 ps, 63.8 and 69.8 mW, static drop 1.78% and 1.96%, loops +32.5 and +30.5 ps.
The sign-off's notes, which passing checks print and which are not waivers: the
equivalence and RTL checks compare with ``scan_en`` at 0, the RTL check rests 688 of
42,683 compare points (689 of 42,682 at 1.1 GHz) on 20,000 random cycles rather than a
proof, the DRC deck ran on 54 of the die's 266 windows, the SRAMs are black boxes with
typical-only views, so figures through them are estimates, and three mutants survive,
the three that the verification page lists.

Nothing is pending: ``signoff/pending`` does not exist, and no check was left out or
waived.
