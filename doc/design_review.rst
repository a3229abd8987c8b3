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
