Verification
============

The block is verified against its specification at three levels: a Python reference
model with hand-worked tests, a self-checking top-level testbench written from the
specification apart from the RTL, and the project's own checks of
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
transaction-level scoreboard (``tb/rcmd_scoreboard.sv``). Every run takes the core period
from ``+period_ns`` and the fabric period from ``+hclk_period_ns``, 2.0 ns unless given,
and prints the least and the most cycles from a row's end to its QP. The 1.1 GHz grade's
design description passes 0.909 and 2.0 ns. Its eleven runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - two 8Kp60 CTU rows (184,320 beats each) with ``coef_valid`` held high; prints
       ``FIGURE coef_per_cycle``, counting each row with the pause after it up to the
       restart of intake, and ``FIGURE rowqp_latency_cycles``, and asserts that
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
       table read-back, W1C status, another slave's wait states on ``hready``, and a write
       of one to each status bit that meets a new event in one core cycle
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
latency and throughput bounds, a wrong line in a case file). The check that intake
restarts after the workload's last row failed on a copy that stopped 20 cycles after it
(``intake did not restart after the last row``).

Through the sign-off command's bench, coverage and mutant checks (``make function``,
``build/signoff/function``) all runs passed in 35 s of simulation, against 32 s in the
full pass before the two sections below were added (run record *Second full pass*). In
the release run (run record *Release 1.0*) the bench took 33.5 s, with the same
coverage and mutant figures. The ``config`` run grew from 38 to 61 µs of simulated time, 3% more for all runs together.
Coverage passed (99.8% of lines, 98.7% of branches), and the mutant check caught 28 of 30
mutants of the main draw and 19 of 20 of the control draw, with the same survivors as
before.

Another slave
^^^^^^^^^^^^^

For part of the ``config`` run the bench puts a second slave on the bus. ``hready`` is
then the ``hreadyout`` of whichever slave owns the data phase, and a pipelined master
presents each address phase right behind the one before it. The other slave inserts 0 to
6 wait states, so address phases to the block are held through them, and one of them
appears partway through the waits (an IDLE that turns into a transfer). Meanwhile
``hwdata`` carries the other slave's write data, and the other slave's own transfers use
the block's offsets, among them a write of 3 to ``CTRL``. If the block took an address
phase while ``hready`` was low, that data would land in its registers. The bench checks
every read, write and ERROR response of the block, that its data phases start with
``hreadyout`` low, and that ``hreadyout`` is high and ``hresp`` low outside them. It then
reads every register back. Two faulty copies of the bridge fail these checks in the
simulator (``make bench-sim TEST=config``). A copy that decodes an address phase without
``hready`` fails 20 checks, and a copy whose capture flops are not held by ``hready``
fails 2.

Status writes against events
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The interface (*Where requests meet*) says that a W1C write and a new event on one status
bit in one cycle leave the bit set. The write reaches the core through the crossing, so
the bench cannot drive the two into one cycle directly. It starts the STATUS access at a
fixed ``hclk`` edge and launches the event a chosen number of core cycles later. A read
started at that edge takes the register's value in the cycle in which a write would clear
it. By bisection the bench finds the first offset whose event such a read misses. Reads
and writes are then repeated at the two offsets before it, at that offset and at the two
after it. The reads must miss the event from that offset on, and the writes must leave
the bit set from that offset on. Because the outcome of the writes changes within one
core cycle of offset, exactly one of those writes met its event in the same cycle. The
bench prints the offsets and checks this. All of it is judged from STATUS reads.

.. list-table::
   :header-rows: 1

   * - bit
     - event, launched from the ports
     - offset of the meeting (``config`` run)
   * - ``la_stale``
     - a record for the open row
     - 15
   * - ``pair_error``
     - a candidate 1 block with no candidate 0
     - 13
   * - ``pair_error``
     - the next row's first beat, which ends the open row by rule 2
     - 15
   * - ``la_missing``
     - the search of that row, which has no record
     - 152
   * - ``bucket_overflow``
     - the same search, with ``BUCKET_SIZE`` 0
     - 112

The read's sampling cycle is a fact of the RTL, not of the interface. ``make bench-sim``
therefore binds a probe (``tb/probes/rcmd_status_probe.sv``) into the status register, and
the bench checks that the clear and the event met inside the block at exactly the offset
that the ports gave. The bench run by the sign-off command reaches nothing inside the
design, so it has no probe and relies on the ports alone. A copy of the status register in
which the clear wins fails all five sweeps. The two probe checks fail when the bench is
told to expect the meeting one cycle later, and when the probe is asked for but not bound.

Surviving mutants
^^^^^^^^^^^^^^^^^

These survive, and no test that we could write from the ports reaches them:

* the test enable of lane 3's write clock gate held on: the SRAM's own write enable
  still keeps every extra edge from writing;
* one bit of the reset value of a window slot in the row search, which every search
  overwrites before it is read, because the window always spans at least four bins;
* a done flag of the row search set at the start of the drain: the result is always
  ready about 20 cycles before the drain would end.

Late lookahead records (release 1.2)
------------------------------------

Release 1.2 changed the row store's rule for late lookahead records by ECO, with the
model and the bench's scoreboard patched to match. Release 2.0 folds those patches into
``model/`` and ``tb/``. The case files did not change, since no case offers a record more
than two rows ahead of its row. The model has five more hand-worked tests (25 in all):
records for rows r - 1, r - 2 and r - 128 dropped and r + 2 and r + 127 used, a
one-channel record 128 rows ahead dropped, the same for each channel in four-channel mode,
and records kept until a channel's first row, one of them judged again when that row
opens. Four of the five fail on release 1.1's model; the test of r + 2 and r + 127 passes
there, as it should.

The bench reads its case files from ``+cases_dir`` (``tests/cases`` by default) and has
one run more than release 1.1's, ``late_records``. The design descriptions list twelve
runs, the bench's limit:

.. list-table::
   :header-rows: 1

   * - run
     - what changes
   * - ``late_records``
     - one-channel mode with row 200 open: records for rows 199, 198 and 72 (255, 254
       and 128 ahead) dropped with ``la_stale``, and 202 and 327 (2 and 127 ahead) kept;
       255 rows run with the source 127 ahead, and rows 328, 454 and 455 use their own
       records, not the late ones; the window's edge, with records for the row plus 127
       offered from one edge before to three after it, dropped up to one edge after a
       row's first beat and kept from two on, and for rows that open by rule 2 dropped up
       to the edge at which ``coef_ready`` returns and kept from the next; four-channel
       mode with row 144 of channel 2 open, row 143 dropped and the four channels'
       records carried through rows 207, 271 and 335 with none missing; channel 1 with
       the same late and kept distances, where the record 127 ahead is kept in the entry
       of row 96, which takes the default record, and is used by row 160
   * - ``lookahead``
     - the full-ring part runs 127 rows ahead, not 255, and adds a record 128 rows ahead
       that is dropped with ``la_stale`` (E1); a row that ends by rule 2 takes its
       lookahead record 14 cycles after the beat that ends it and misses it at 15, as the
       interface gives
   * - ``pairing_reset``
     - after row 3 is discarded and sent again, row 4 uses its record (E2)

Every other run is release 1.1's, the four-channel ring of 64 and the run whose first rows
are 10 and 20 among them (E1, E3). The workload still gives 7.9936 coefficients a
cycle and 120 cycles of row-QP latency. The twelve runs simulate 872 us against release
1.1's eleven's 801 us. In the sign-off's bench check they took 38.5 s on a quiet machine
in release 1.2's work, and 42 s at 1.0 GHz with a layout and a sign-off run beside them in
release 2.0's. Over 40 s the sign-off notes that gate-level runs and mutants grow slow.

Mutants in release 1.2's work, on the patched copy: 28 of 30 caught in the main draw and
19 of 20 in the control draw, with lines at 99.8% and branches at 98.7%. Release 2.0's
sources, with the late bit built for each channel, gave the same at both grades in the
record runs (run record *Release 2.0 closure*), with the same three survivors. A mutant that set a valid bit of
word 9 of the row store when its record was used survived a first version of the run,
whose four-channel part started at row 100 of channel 2 and so never reused that word's
entries. It is caught now that the part starts at row 144. The three that survive are the
released ones below.
On release 1.1's row store the new and changed checks fail as they should:
``late_records`` with 59 failures, the first ``record for row 199 of channel 0, 255 rows
ahead of open row 200: kept, expected dropped with la_stale``, and ``lookahead`` with 4,
the first ``record 128 rows ahead of open row 140 not dropped with la_stale``. Both
grades' sign-off configurations plant release 1.1's stale rule in a copy of the RTL
(``tests/faults/stale_rule_1_1.patch``) and require the bench to fail there. It did, in
the lookahead run (run record *Release 2.0 sources and spare islands*).
``pairing_reset`` passes on release 1.1's row store, since E2 concerns a flush that
the ECO left out. It fails on a copy that clears a channel's valid bits when a row opens
out of sequence (``row 4 did not use its record after row 3 was sent again``). A copy
whose window moves one edge early, and one whose rule-2 lookup comes a cycle late, fail
the window-edge and rule-2 checks.

The scoreboard judges a held record again only at a channel's first row and after each
lookup, where the store judges it every cycle. The two agree for sources that number rows
without gaps, and no run has a gap. Release 1.1's check of the rule-1 lookup deadline
finds the deadline by search and does not compare it with the interface's 15 cycles; the
rule-2 check does.

Interface rules at the ports (after release 2.0)
-------------------------------------------------

Three rules of the interface were broken by release 2.0's RTL and are mended in the
sources: an access that ends OKAY across a core reset returns the register's value, a
bank sweep leaves ``STATUS.idle`` at 1, and a pair whose sizes differ within one size
class sets ``pair_error``. The bench checks each at both grades, inside the runs they
belong to, so the run count stays at twelve:

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - every run
     - on every ``hclk`` edge with ``hresetn`` high, ``hresp`` high with ``hreadyout`` high
       only in the second cycle of an ERROR, right after a cycle with ``hresp`` high and
       ``hreadyout`` low
   * - ``core_reset``
     - ``rst_n`` falling 0 to 25 ns after the edge that takes the address phase of a
       ``LAMBDA[q]`` access, in 101 steps of 250 ps, held three ``clk`` cycles and
       released on a ``clk`` edge: a read of the value just written must end ERROR or OKAY
       with that value, a write refused because ``enable`` is 1 must end ERROR, and the
       entry must read its reset value once ``STATUS.ready`` is 1
   * - ``config``
     - with intake off and no beat sent, a ``THRESHOLD[5]`` write followed in the next
       address phases by six more protected writes, a ``CTRL`` write that sets
       ``four_channel`` followed by four, and an INCR16 burst to ``THRESHOLD[16]`` to
       ``THRESHOLD[31]`` followed by ``enable``: every write OKAY, 24 back-to-back
       ``STATUS`` reads with ``idle`` and ``ready`` 1, every value read back, and
       ``coef_ready`` high within the interface's 270 cycles of the last discarding
       write. Every later write that enables intake after a discarding write is held to
       the same bound
   * - ``pairing_reset``
     - in one-channel mode, a row closed by a 4x4 candidate 0 with an 8x8 candidate 1, and
       one by a 16x16 with a 32x32: ``pair_error`` set, and the decision the scoreboard gives

On release 2.0's RTL, 11 of the 12 runs fail at both grades, first on the refused
``THRESHOLD[6]`` write (``write of 118 on the shared bus: ERROR after 10 wait states,
expected OKAY``). With the bench's error limit lifted, reads ended OKAY with 0 when the
reset fell 11.25 to 15.0 ns after the address phase at 1.0 GHz (9.75 to 15.0 ns, in three
bands, at 1.1 GHz), refused writes ended OKAY in the same band, and both unequal pairs
left ``STATUS`` at 3. On the mended RTL at 1.0 GHz the reads end ERROR up to 11.0 ns and
OKAY with the value written from 11.25 ns on, refused writes end ERROR at every step, and
``coef_ready`` was high 229 cycles after the last write of the burst (203 at 1.1 GHz).

Each fault is also planted alone in a copy of the mended RTL by the sign-off's fault
check at both grades, and the bench must fail there:

.. list-table::
   :header-rows: 1

   * - patch in ``tests/faults``
     - plants
     - fails in
   * - ``held_answer_reset_2_0.patch``
     - the held answer cleared by a core reset, the request synchronizer reset to 0
     - ``core_reset`` (a read OKAY with 0 at 11.25 ns, 9.75 ns at 1.1 GHz)
   * - ``sweep_clears_idle_2_0.patch``
     - a lane ``idle`` that counts the sweep's drain and clear operations
     - 11 runs, all but ``late_records``
   * - ``size_class_pairing_2_0.patch``
     - the pair compared by ``blk_size[1]`` alone
     - ``pairing_reset``

Each new check was also seen to fail once on a broken copy of the bench or the bridge:
``hreadyout`` high in ERROR's first cycle, ``hresp`` low in its second, the sweep bound
lowered to 200 cycles, the reset counted from the wrong edge, and the scoreboard not told
of the reset. The bench's time in the sign-off's bench check at 1.0 GHz was 22.1 and
23.8 s before these checks and 20.2 and 20.5 s after them, on a quiet machine (19.7 s at
1.1 GHz). The reset sweep adds about 1.5 s, and the bench no longer waits for ``idle``
after each threshold write.

Two weaknesses remain. On release 2.0's RTL the sweep's refused writes fail the runs
first, so the other two faults show in the sign-off runs only through their planted
patches. The ``coef_ready`` bound is checked, but not the 128 cycles after a lone
discarding write, and the count of cycles can start late when ``coef_ready`` is already
high as the enabling write completes.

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
       near-equal length with every scan cell on one, routing layers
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
       port figures within 5 ps of the sign-off run's (for ``hresetn``'s recovery and
       removal, no more than 5 ps plus half the model's spread of register arrival
       above it; at an output, no more than 5 ps above it and 5 ps plus the CRPR credit
       of that output's worst path on the layout below it, since a model carries no
       such credit); Liberty pins equal to the RTL's
       ports with ``clk`` and ``hclk`` as clocks; LEF outline equal to the GDS die;
       signal pins on the specified edges at M7 or below; supply straps on M9 where the
       integration notes place them; constraints that read no other file
     - ``VIEWS_BUDGETS="row_qp 750"``: ``FAIL row_qp: setup slack -20.9 ps at SS,
       rq_valid``; ``VIEWS_MOVE_PIN=coef_valid``: ``FAIL LEF pin coef_valid is on the east
       edge, the specification's west``; by hand, a model without the clock flag on
       ``hclk``, a 3-bit ``blk_size`` in a copy of the RTL, a constraint file with a
       ``source`` line, a ``VDD`` strap moved by 1 um, and the sign-off figure of
       ``coef_ready`` changed to 150 ps

The table above goes on with the two checks that release 2.0 added.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen to fail on
   * - ``make spare-report``
     - every spare cell of the 48 islands present, fixed, don't-touch, of its planned
       master and at its planned place; combinational spares on their island's ties with
       open outputs; spare flops clocked from ``clk``, enabled from ``scan_en``, holding
       through their own inverter (repair's buffers and inverter pairs allowed) and on a
       chain; spare clock gates clocked from ``clk``,
       enabled from a spare flop, with open outputs; every placed standard cell with a
       signal pin within 20 um of an island centre
     - a copy of the placed database with a spare moved by 2.16 um and a spare input moved
       onto ``scan_en`` (``SPARE FAIL 2 findings``), a 5 um bar, and a copy with one
       more inverter before a ``hold`` inverter (``SPARE FAIL 1 findings``); by hand, an unfixed,
       a resized and a missing spare, a spare output in use, a spare flop's clock on
       ``hclk``, a cut chain, and a bad line in the plan
   * - ``make compare-views``
     - the abstract's digest equal to release 1.2's, every pin of release 1.2's Liberty
       models present; the pins whose timing moved by more than 0.5 ps, or whose arcs
       changed in kind or clock or are now present on one side only, are listed
     - a copy of the views with the abstract's size changed and ``la_ready`` renamed in
       the SS model (``VIEWS REFERENCE FAIL 3 findings``)

Not covered
-----------

* Row saturation (more than 2^24 - 1 beats in one row) is not simulated; it takes about
  17 million cycles. For the same reason no write of one to ``row_saturated`` meets its
  event. The other four status bits are covered.
* With another slave on the bus, only single NONSEQ transfers are exercised. Bursts
  (SEQ and BUSY) during its wait states, a master that cancels its next transfer in the
  second cycle of an ERROR, and a reset of either domain during its wait states are not.
* Scan capture (``scan_en`` low with ``test_mode`` high) is not simulated; only shift is.
* ``make check-views`` compares the models with the block's own sign-off only at the
  ports that the sign-off report names, since the report gives the worst path of each
  kind. In the release run that is ``coef_ready`` (output setup at SS) and
  ``hrdata[26]`` (output hold at FF), with ``hresetn``'s recovery and removal as bounds;
  the other port groups have no sign-off figure to meet.
* The SRAM models are the project's own, and the SRAMs' timing views are typical only,
  so every figure on a path through an SRAM is an estimate.
* The lookahead lookup of a row that ends by rule 2 (15 cycles after the beat that ends
  it is taken, as the interface gives it under *Lookahead record*) is not checked by the
  bench, which is frozen until release 1.1. It was measured once in a simulation of the
  RTL outside the bench: for gaps of 0 to 200 cycles between the row's last beat and the
  beat that ends it, with and without a waiting candidate 0 block, a record taken up to
  14 cycles after that beat was used and one taken 15 cycles after it was not.
