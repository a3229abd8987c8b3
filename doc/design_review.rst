Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, and again later from a reading of the plan alone. Each row is a failing case that
they worked through, with the fix that the specification now carries and the run that
covers it. Bench runs are named by their ``+test=`` plusarg; case files by their name in
``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Bin 63 held both the coefficients first zeroed at QP 63 and those never zeroed, so
       at candidate QP 63 a -32768 coefficient counted as zero and a full bucket picked 63
       and still overflowed.
     - serious
     - ``z`` runs 0 to 64; ``z = 0`` is not binned; bin ``z - 1``; nonzero at ``q`` when
       ``z > q``.
     - case ``extremes`` in ``+test=cases``
   * - 2
     - Intake waited for the next QP, about 13 cycles past the bank clear.
     - serious
     - the drain reads the candidate window first and the smaller side next; the QP
       leaves near cycle 106 and intake restarts at the bank clear near 136.
     - ``+test=workload``: ``FIGURE rowqp_latency_cycles`` and the assertion on
       ``coef_ready``
   * - 3
     - Records addressed by row within the frame: frame f+1's record overwrote frame f's
       unread entry.
     - serious
     - running row numbers, a ring of 256 (or 4 x 64); ``la_ready`` low while the target
       entry is valid.
     - ``+test=lookahead`` (a full ring ahead, every record used once)
   * - 4
     - Word clock gates enabled only by strobes never clocked during reset, so a core
       reset left tables and bucket state.
     - serious
     - every gate is enabled while its domain's reset is asserted.
     - ``+test=core_reset`` (every register read back at its reset value); the four-state
       reset run
   * - 5
     - ``coef_ready`` from a flop with synchronous reset took a beat at the edge after
       ``rst_n`` fell.
     - serious
     - ``coef_ready`` and ``la_ready`` are ANDed with the inverse of the asynchronously
       asserted reset.
     - ``+test=core_reset`` (valid held high through the reset)
   * - 6
     - A lost candidate 1 of the last pair left the row open, and the QP came 184,000
       cycles late.
     - serious
     - a first beat of another channel or row ends the open row and sets the pairing bit.
     - case ``pairing``; ``+test=pairing_reset`` (latency within 176)
   * - 7
     - Four multipliers per candidate in parallel were at least 35,000 cells.
     - serious
     - one pipelined estimate unit takes one candidate a cycle within the drain.
     - first synthesis cell count per unit, in the run records
   * - 8
     - About 200 clock gates under a hand-built trunk gave 46 to 76 ps of skew and 335 to
       360 ps of insertion.
     - serious
     - every register and SRAM clock pin sits behind exactly one gate; the tree builder
       balances every gated net.
     - the insertion and skew script on the first clock tree
   * - 9
     - At a frame end the search read an entry that was never written.
     - minor
     - running row numbers modulo the ring.
     - ``+test=lookahead`` (across a frame end)
   * - 10
     - A full bucket and a ratio of 2.0 left no eligible candidate.
     - minor
     - the highest candidate is taken and a sticky overflow bit is set.
     - case ``bucket``
   * - 11
     - The record's bit target was read but never used.
     - minor
     - the QP is the candidate whose prediction lies nearest the target, within the
       bucket.
     - model tests; every case and ``+test=workload``
   * - 12
     - Forwarding tests stopped at distance 3.
     - minor
     - distances 1 to 5 and a random stream on one bin.
     - ``+test=forwarding``
   * - 13
     - With ``enable`` at 0 the search could still be reading the inverse-step table
       while software rewrote it.
     - minor
     - tables and constants are writable only with ``enable`` 0 and ``idle`` 1.
     - ``+test=config``
   * - 14
     - A record accepted one cycle before the search read was reported missing.
     - minor
     - a held record is forwarded to the search.
     - ``+test=lookahead`` (record one cycle before use)
   * - 15
     - After a change from one channel to four, old records were read as channel 1's.
     - minor
     - a channel mode write clears every valid bit and bucket and needs ``enable`` 0.
     - ``+test=lookahead`` (mode change)
   * - 16
     - The cycle budget gave 80 ps to clock-to-Q and setup, with clock OCV and skew left
       out.
     - minor
     - the budget is restated per threshold voltage with about 700 ps for logic.
     - placed timing at the slow corner
   * - 17
     - The row-end latency table left out the drain's read and tree stages.
     - minor
     - recounted: QP near cycle 106 (114 at 12 candidates).
     - ``+test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No search consumed row 0's record, so at row 255 the search applied row 0's
       target to row 256, and every later record slipped a ring. A record arriving just
       after its default was used did the same.
     - serious
     - the first row's own entry is freed when it opens; a record for a row whose QP is
       already set is taken and dropped (``la_stale``).
     - ``+test=lookahead`` (first row, stale record, a ring ahead)
   * - R2
     - Disabling in mid-row and changing the channel mode left the old row open, so the
       new stream's first beat searched it and merged or misplaced counts.
     - serious
     - a channel mode or threshold write discards the open row without a search and
       sweeps the banks.
     - ``+test=pairing_reset`` (discard in mid-row)
   * - R3
     - A fabric reset edge opened the gate of the bridge's address and data registers and
       loaded the bus while the core was about to sample them.
     - serious
     - those registers keep their values through a fabric reset; their gate is enabled
       only from registered ``hclk`` state.
     - ``+test=fabric_reset`` (bus changing during reset)
   * - R4
     - An AHB write in the first cycle after ``hresetn`` rose was lost with OKAY.
     - serious
     - ``hresetn`` is released synchronously to ``hclk``; the address phase is captured by
       flops reset from the pin and its data phase stretched.
     - ``+test=fabric_reset`` (access in the first cycle)
   * - R5
     - ``la_ready`` depended on ``la_data`` with 20 ps left, and an input buffer broke the
       forwarding rule.
     - serious
     - a one-entry input register with registered ``la_ready``; forwarding only when the
       entry is free and the row matches.
     - ``+test=lookahead``; slow-corner timing of ``la_ready``

Review of the 1.1 GHz grade plan
--------------------------------

The plan for a 1.1 GHz grade (909 ps core period, the same outline, pins and function,
every other target unchanged) and its locked limits were read against the requirements,
the plan and the released project.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The bench set ``hclk`` to twice the core period, 1.818 ns at 909 ps, so sign-off's
       bench and power checks would find no run at the 2.0 ns of the design description.
     - serious
     - ``+hclk_period_ns``, 2.0 ns by default; the grade's design description passes it to
       every run.
     - every bench run at both grades; sign-off ``bench`` and ``power`` of the grade
   * - G2
     - The crossing and ``rst_n`` bounds were a literal 1000 ps in both modes' constraints
       and in the views check.
     - serious
     - every bound takes the grade's core period; the 1.0 GHz grade keeps 1000 ps.
     - sign-off ``sdc`` of both grades (``make early``, ``make early GRADE=1100``); the
       1.0 GHz grade's ``record``
   * - G3
     - The size check allows 1.5 times the ``cells`` setting, so the grade's 104,000 is a
       bar of 156,000.
     - serious
     - the limits' comment says how the setting is read; the value stays twice the
       planned 52,000.
     - sign-off ``size``
   * - G4
     - One RTL and one flow serve both grades, so a fix for 1.1 GHz re-implements the
       released 1.0 GHz layout; a pending row under ``rcmd*`` would apply to the 1.0 GHz
       run; a clean checkout of release 1.0 fails today's lock check.
     - serious
     - the re-signed 1.0 GHz grade is part of release 1.1, with its own views; pending
       rows of the grade name ``rcmd_1100``; the README says what release 1.0 was signed
       off against.
     - clean-checkout sign-off of both grades on one commit
   * - G5
     - The plan counted 56 cycles of room in the row search; intake waits for the drain,
       which ends near cycle 149, so the room is about 28 cycles.
     - serious
     - room stated as about 28 cycles; loop and row-search changes reviewed before any
       RTL work.
     - ``+test=workload`` (throughput and latency); ``+test=forwarding``

Review of the 1.1 GHz grade's plan of fixes
-------------------------------------------

The plan of fixes (specification, 1.1 GHz speed grade) was worked through with only the
requirements, the specification and the proposal, case by case: the restructured bypass
at distances 1 to 5 with bubbles, drains, sweeps and resets, the row end's cycle counts,
timing across corners, and the constraints. The restructured bypass gave the same sum as
today's in every case worked. The fixes below are in the specification now.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G6
     - The restructured lane removed the bypass output that the drain takes. A drain that
       took ``rd_q`` one cycle behind an update of the same bin would sum the old value and
       clear the bin, losing the update.
     - minor
     - the drain takes ``select_sum ? sum_q : base_q`` through its own choice; the compares
       count drain and sweep operations; area given with ``write_q2`` removed.
     - ``+test=forwarding`` (one bin at distances 1 to 5) and ``+test=workload`` after the
       change
   * - G7
     - A loop report that finds loop paths by today's register names would list fewer
       paths after the change and still pass; ``base_q`` to ``sum_q`` is as deep as the loop.
     - minor
     - the loop report lists every path into ``sum_q`` from ``sum_q``, ``base_q`` and the
       copies of the selects and clears, and fails on a lane with none.
     - ``make loop-report-final`` at both grades after the change
   * - G8
     - 7.9968 coefficients a cycle did not follow from a 149-cycle pause on 184,320-beat
       rows; the workload counted two rows and one pause.
     - minor
     - the workload run counts each row with the pause after it and reports 7.9936; the
       specification gives 7.9935 for the steady state.
     - ``+test=workload`` (``FIGURE coef_per_cycle``)
   * - G9
     - The time to the QP depends on the row QP, because the side read is the smaller of
       two ranges; 120 is the worst case only at ``P = 32``.
     - serious
     - the specification states the dependence and that 120 is measured at ``P = 32``; the
       bench reports the spread, 56 to 120 cycles over 572 row QPs.
     - every bench run (``row QP latency`` line, ``FIGURE rowqp_latency_cycles``)
   * - G10
     - "Each cycle beyond the room costs throughput" assumed that intake waits for the QP,
       which the specification did not say.
     - minor
     - the specification states that intake restarts only once the drain has ended and
       the QP has left.
     - ``+test=workload`` (assertion on ``coef_ready``)
   * - G11
     - A mode-decision stage would delay the drain and move the lookahead lookup from 16 to
       17 cycles after the last beat, changing the interface at both grades.
     - minor
     - the drain and the lookup wait only for the lanes and ``block_count``; the row's
       header bits join at the estimate.
     - ``+test=lookahead`` (records 15 and 16 cycles after the last beat) at both grades
   * - G12
     - One layout at 909 ps was thin support for "no RTL change": the loops' margin comes
       from repair, the estimate unit keeps 25 to 30 ps, two timings differ by 4.5 ps, and
       the first layout predated the new bounds.
     - serious
     - the read quotes the layout made with the new bounds and the lower of the two
       timings; a decision rule for the closure; a settings file that only the grade reads
       as the first remedy.
     - a clean-checkout layout and sign-off slack run of the grade (run record *1.1 GHz
       grade, first read*), and both grades at the closure
   * - G13
     - The SRAMs' derate scales their delays but not their setup and hold checks, and
       figures through their typical-only views were not marked as estimates.
     - minor
     - the figures are marked. For release 1.1 the SRAMs' setup and hold checks take 10%,
       each in its pessimistic direction, at both grades and in both modes, and both grades
       were closed again by repair.
     - ``make sram-checks`` (55 ps for 50 ps at both corners) and sign-off ``slack`` at
       both grades (run record *Release 1.1 closure*)
   * - G14
     - The cycle budget and the IR figure were not derived for 909 ps.
     - minor
     - a 909 ps column in the timing budget (about 615 ps for logic); the grade's power and
       IR from its layout.
     - sign-off ``power`` and ``ir`` of the grade
   * - G15
     - The bound on gate enables covered every enable that the other clock reaches, so a
       later unqualified crossing into a gate would be bounded without notice; the
       crossing table did not list these crossings.
     - minor
     - the two gate enables are named, and the constraints stop if either is missing; the
       crossing table lists both with their qualifying levels.
     - sign-off ``exceptions``, ``crossings`` and ``slack`` of the grade
   * - G16
     - A comment said that shift mode times ``scan_en``; no sign-off mode does.
     - minor
     - the comment says so; the flow times it for its buffer tree only.
     - reading of the constraints
   * - G17
     - A bridge flop at the end of a chain would drive ``scan_out`` against the 1 ps
       relation, and nothing bounds that path.
     - minor
     - every chain ends on a core flop, as today; a chain that does not fails the grade's
       setup slack on its ``scan_out``.
     - sign-off ``slack`` of the grade; ``make slack-classes`` (ports)
   * - G18
     - The guard used a literal fabric period, the period variable outlived the grade's
       constraints, and nothing showed the 1.0 GHz grade unchanged.
     - minor
     - one variable for the fabric period; the grade's constraints drop the core period
       after use; the 1.0 GHz netlist, layout and views compared byte for byte.
     - ``make synth`` and ``make views`` with no grade against the release build
   * - G19
     - The specification bounded ``rst_n`` at one core period in both modes; the shift
       constraints time it as an input at 40% of the shift period.
     - minor
     - the specification says how each mode treats ``rst_n``.
     - sign-off ``sdc`` of both grades

Review of the 1.1 GHz grade's first read
----------------------------------------

Run record *1.1 GHz grade, first read* was read against the requirements and the
specification. One finding was new. G13 above was the other, and both are fixed for
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G20
     - The bounds on the two gate enables, on ``scan_in`` into the fabric flops and, in the
       flow, on ``scan_en`` applied only when the core period does not divide the fabric
       period. At 1.0 GHz the clocks' relation timed those paths, setup with clock latency
       and hold against coincident edges. The clocks are asynchronous at both grades, so
       that was no timing of the paths, and it held only because 2,000 is twice 1,000.
     - minor
     - the paths are bounded by one core period at every grade, with the gates named and
       the constraints stopping if one is missing.
     - sign-off ``exceptions`` and ``slack`` of both grades (run record *Release 1.1
       closure*)


Review of the ECO 1 plan
------------------------

The plan for ECO 1 (specification and interface, *Lookahead record*: late records are
dropped, release 1.2) was read against the requirements and the released project before
any change was made. Two findings were serious and three minor, and the plan was fixed
as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A late window of 128 rows in one-channel mode and 64 in four-channel mode drops
       records that the released bench offers and expects to be used. In the one-channel
       full-ring run, with row 140 open, records 268 to 395 are dropped. In the
       four-channel ring-of-64 run, records 64 and 65 are dropped, so channel 1's record is
       taken early and ``la_ready`` stays high. ``la_ready`` depends only on the input
       register, so a free-running source would lose records without notice.
     - serious
     - the late range is ``d`` = 128 to 255 in both modes, so four-channel mode keeps its
       ring. One-channel reach falls from 255 to 127 rows, stated as a change at the port
       in the interface and the integration notes, and a record 128 rows ahead is dropped
       with ``la_stale``.
     - ``+test=lookahead``, its full-ring part at 127 rows ahead with a record 128 ahead;
       its ring-of-64 part, unchanged
   * - E2
     - Freeing every entry of a channel when a row opens at other than the open row plus
       one empties the store when a discarded row is sent again (the run that discards
       row 3 and sends it again). The store has no discard input, so the resent row 3
       reads as a jump and row 4 takes the default record. With a source 127 rows ahead,
       one discard would cost up to 127 rows of defaults. Freeing the open row's own entry
       at every open is unsafe too in four-channel mode, where that entry can hold a
       record 64 rows ahead.
     - serious
     - neither rule is part of the ECO. Rows that skip numbers, and the row after a
       discarded row that is not sent again, stay source obligations.
     - ``+test=pairing_reset``, whose discard of row 3 now also checks that row 4 uses its
       record
   * - E3
     - A flush keyed on the open row plus one would also fire on a channel's first row
       after a reset or a mode write, when the store's row register holds 0 (the run whose
       first rows are 10 and 20).
     - minor
     - moot with E2. The late window applies only once a channel has an open row.
     - the four-channel run whose first rows are 10 and 20, unchanged
   * - E4
     - The store's open row changes two edges after a row's first beat is taken, so a
       record for row r + 127 taken at that edge or the next is judged against row r - 1
       and dropped.
     - minor
     - the interface gives the edge at which the window moves, and the bench offers
       records on both sides of it.
     - ``+test=late_records``, its window-edge part
   * - E5
     - The estimate unit at 1.1 GHz is 0.9 ps above its +10 ps bar and lies beside the
       row store, and incremental routing moves neighbouring nets.
     - minor
     - every class of path is read again after the ECO at both grades and must stay above
       the decision rule's bar. The run record gives the class table before and after.
     - slack by class on both ECO databases (run record *ECO 1*)


Review of the release 2.0 plan
------------------------------

The plan for release 2.0 (specification, *Spare cells*) was read against the requirements
and against the project as it stood at release 1.2, before the islands were built. Five
findings were serious and three minor.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 27 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops with a tied clock, scan enable and scan input, kept off the chains,
       break the scan flow. Scan insertion stops on a scan flop that already exists,
       stitching stops on a flop whose clock is neither ``clk`` nor ``hclk``, the
       floorplan check reports a scan enable not on ``scan_en``, and the shift simulation,
       which counts every flop, expects equal chains and fails all sixteen.
     - serious
     - spare flops are live scan flops, inserted after the scan swap: clock from the
       tree, scan enable from ``scan_en``, stitched by location, D from their own inverted
       output. The chains are 865 or 866 flops long.
     - floorplan check (chains within one flop of each other) and scan shift simulation
       at both grades (run records *Release 2.0 sources and spare islands*, *Release 2.0
       closure* and *Interface mends on new layouts*)
   * - S2
     - A tied clock leaves a register unclocked, and its D, scan input and enable pins,
       and the spare clock gate's enable, become unconstrained endpoints. Sign-off's
       ``constrained`` check fails, and the stitching step's own unconstrained-endpoint
       check stops the flow. No timing exception is a sound way out.
     - serious
     - as S1. Every spare pin with a timing check is clocked and timed, and the spare
       gate's enable comes from a spare flop.
     - the stitching step's check at both grades, sign-off ``constrained`` and ``slack``
       (run record *Release 2.0 closure*)
   * - S3
     - A later metal-only ECO that used an unscanned spare flop would leave it off the
       chains, so the block would no longer be full scan. A check that left spares out by
       name would still report every flop on a chain.
     - serious
     - spare flops are on the chains from the start, so an ECO rewires only D and the
       output. The project's checks exclude nothing by name, only by connection.
     - scan shift simulation and spare report at both grades
   * - S4
     - The lock still held the ECO 1 levels' limits, so removing those levels would fail
       the lock check. The plan's "release 1.2's bench" read as the bench patch of
       97bb4e0, which lacks the later checks of the window's edge for rule-2 rows and the
       four-channel part that catches a valid-bit mutant.
     - serious
     - the locked bench is the patched bench of f190765, and the ECO 1 levels' limits left
       the lock. The fold, the new bench and the removal landed in one commit (bfad744).
       Earlier releases are rebuilt from their own commits in a fresh clone.
     - lock check; bench, coverage and mutants at both grades
   * - S5
     - The ECO 1 patch computes the row distance after the channel's open-row select, the
       form that missed setup by 98 ps in ECO 1's first attempt, and the period at
       1.1 GHz is 91 ps shorter.
     - serious
     - the folded RTL computes each channel's late bit from its own open-row flops and
       picks one at the end. It was proved equal to the patched row store, and the
       stale-record paths are a class of the slack table.
     - equivalence of the folded and the patched ``row_store``; slack by class at both
       grades
   * - S6
     - Rows recorded from the release build would come after the release run, which
       compares against the rows already committed.
     - minor
     - the rows are recorded from the closure build and committed before the release run.
     - record check of the release run (run record *Release 2.0*)
   * - S7
     - A 20 um bar needs its distance defined, and a grid point dropped near a macro leaves
       a gap that fails it.
     - minor
     - straight-line distance from a cell's centre to an island centre. Grid points near
       macros move and are not dropped, and the grid has nine columns, since eight left
       the bank corners at the core's south and north edges without margin.
     - spare report at both grades
   * - S8
     - ECO 1's fault entry is built from the patches, which leave ``main``.
     - minor
     - a fault entry plants release 1.1's stale rule in the folded RTL, and the bench must
       fail on it.
     - sign-off ``faults`` at both grades
