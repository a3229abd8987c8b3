Verification
============

The block is verified against its specification at three levels: a Python reference
model with hand-worked tests, a self-checking top-level testbench written from the
specification by an engineer who did not write the RTL, and the project's own checks of
the layout that the sign-off command does not make. This page lists what each covers,
how each was seen to fail, and what is known not to be covered.

Reference model
---------------

``model/rcmd_model.py`` is a transaction-level model of the whole block: zero QP, bins,
candidates, costs and pairing, row ends, the row estimate, the buffer model and QP
choice, the lookahead store and the registers. ``model/test_model.py`` holds 20
hand-worked cases from the specification. Each was seen to fail once against a wrong
expectation (``20 failed``) before being set right (``20 passed``).

``model/make_cases.py`` writes six cases into ``tests/cases`` (``basic``, ``extremes``,
``pairing``, ``four_channel``, ``bucket``, ``missing``), replays each with every record
offered up front, and stops if any output then changes. ``make cases-check`` compares
the committed files with a fresh generation; it was seen to fail on an edited
``pairing.md``.

Testbench
---------

``tb/rcmd_tb.sv`` checks every decision, row QP and register read against its own
transaction-level scoreboard (``tb/rcmd_scoreboard.sv``). Its eleven runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - two 8Kp60 CTU rows (184,320 beats each) with ``coef_valid`` held high; prints
       ``FIGURE coef_per_cycle`` and ``FIGURE rowqp_latency_cycles``, and asserts that
       ``coef_ready`` is low only from a row's last beat to the bank clear
   * - ``cases``
     - the six case files of the model
   * - ``stalls``
     - random gaps on both streams, and a sweep of magnitudes onto every threshold at
       every row QP
   * - ``lookahead``
     - a full ring ahead from row 140 across the wrap, a record one cycle before use, a
       missing and a stale record, a channel mode change
   * - ``forwarding``
     - hits on one bin at distances 1 to 5, a random stream, and 8,192 maximal
       coefficients into one bin of every lane so that sums pass 2^28
   * - ``config``
     - protected writes while enabled and while busy, unmapped and malformed accesses,
       table read-back, W1C status
   * - ``core_reset``
     - ``rst_n`` in mid-traffic with both valids high, every register read back, an
       access in the first cycle after the reset
   * - ``fabric_reset``
     - ``hresetn`` in mid-traffic and during a pending write with the bus changing, an
       access in the first ``hclk`` cycle after it, and the same in ``test_mode``
   * - ``pairing_reset``
     - pairing faults, a lost last pair, a discard by a threshold write in mid-row
   * - ``interleave``
     - four-channel interleaving
   * - ``random``
     - a random stream of short rows

Every check of the bench was seen to fail on a deliberate fault in a copy (a cost off by
one, the tie rule reversed, fullness off by one, a lost update, a missing flag, tighter
latency and throughput bounds, a wrong line in a case file).

Through the sign-off command (``build/signoff/full6``) all runs passed in about 32 s of
simulation, coverage passed, and the mutant check caught 28 of 30 mutants of the main
draw and 19 of 20 of the control draw.

Surviving mutants
^^^^^^^^^^^^^^^^^

These survive, and no test that we could write from the ports reaches them:

* the test enable of lane 3's write clock gate held on: the SRAM's own write enable
  still keeps every extra edge from writing;
* one bit of the reset value of a window slot in the row search, which every search
  overwrites before it is read, because the window always spans at least four bins;
* a done flag of the row search set at the start of the drain: the result is always
  ready about 20 cycles before the drain would end.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen to fail on
   * - ``make xcheck``
     - four-state simulation: no control output unknown from reset on, for 400 cycles
     - a copy of the RTL whose ``md_valid`` lost its reset
   * - ``make scan-sim``
     - shift through all 16 chains on the routed netlist, lengths and inversion traced
       from the netlist, clocks in phase and ``hclk`` 1 ns early
     - swapped chains, a cut chain, swapped outputs, a bypassed lockup latch
   * - ``make check-floorplan``
     - starting utilization, halos, pin sides, macro orientation, 16 chains of
       near-equal length, routing layers
     - a macro turned R90 and one scan input cut
   * - ``make loop-report``, ``loop-report-final``
     - every path of the eight forwarding loops with its slack, none negative, no
       exception on them
     - an added multicycle path and a false path through ``sum_q``
   * - ``make clock-report``
     - insertion to every flop and SRAM clock pin at most 350 ps, skew at most 80 ps,
       port registers within 30 ps of the mean
     - limits of 10 ps skew and 5 ps spread
   * - ``make cell-mix``
     - SLVT share at most 35%, starting utilization 54%
     - a 5% limit
   * - ``make equiv-placed``
     - the placed, scan-stitched netlist proved equal to the RTL
     - a netlist with one AND2 turned into an OR2
   * - ``make check-views``
     - the hand-off views as an integrator reads them: every port group's budget through
       the Liberty models under a bare top, setup at SS and hold at FF, none negative;
       port figures within 5 ps of the sign-off run's; Liberty pins equal to the RTL's
       ports with ``clk`` and ``hclk`` as clocks; LEF outline equal to the GDS die;
       signal pins on the specified edges at M7 or below; supply straps on M9 where the
       integration notes place them; constraints that read no other file
     - ``VIEWS_BUDGETS="row_qp 750"``: ``FAIL row_qp: setup slack -20.9 ps at SS,
       rq_valid``; ``VIEWS_MOVE_PIN=coef_valid``: ``FAIL LEF pin coef_valid is on the east
       edge, the specification's west``; by hand, a model without the clock flag on
       ``hclk``, a 3-bit ``blk_size`` in a copy of the RTL, a constraint file with a
       ``source`` line, a ``VDD`` strap moved by 1 um, and the sign-off figure of
       ``coef_ready`` changed to 150 ps

Not covered
-----------

* Row saturation (more than 2^24 - 1 beats in one row) is not simulated; it takes about
  17 million cycles.
* A W1C write meeting a new status event in the same cycle is covered by a unit bench of
  the configuration registers outside the repository, not by the top-level bench.
* The ``hready`` input driven low by another slave is not exercised; the bench has a
  single slave.
* Scan capture (``scan_en`` low with ``test_mode`` high) is not simulated; only shift is.
* ``make check-views`` compares the models with the block's own sign-off only at the
  ports that the sign-off report names, since the report gives the worst path of each
  kind. Against ``build/signoff/full6`` that is ``coef_ready`` (output setup at SS) and
  ``hrdata[17]`` (output hold at FF), with ``hresetn``'s recovery and removal as bounds;
  the other port groups have no sign-off figure to meet.
* The SRAM models are the project's own, and the SRAMs' timing views are typical only,
  so every figure on a path through an SRAM is an estimate.
