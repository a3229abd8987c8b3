Rate control and mode decision: specification
=============================================

``rcmd`` is the rate-control and mode-decision partition of a broadcast HEVC encoder,
built as one flat ASAP7 hard macro on a 1.0 GHz core clock. It takes eight 16-bit
transform coefficients a cycle, keeps a histogram of the lowest QP that quantizes each
one to zero, chooses the cheaper of two candidate modes for every block, and at each CTU
row end turns the histograms into the next row's QP with a leaky-bucket buffer model.
One instance serves an 8Kp60 pipeline or four 4Kp60 channels. Configuration arrives over
32-bit AHB-Lite on a 500 MHz fabric clock.

Ports, registers and the outcome of colliding requests are in :doc:`interface`. The
Python model in ``model/rcmd_model.py`` follows this page bit for bit.

Data flow
---------

.. code-block:: text

   coef_, blk_ --> coef_intake --> zero_qp --+--> hist_lane x8 --> (drain) --+
                                             |                               |
                                             +--> block_count --> mode_decision --> md_
                                                       |              |       |
                                                       +--- totals ---+-------+--> row_search --> rq_
   la_ --> row_store (row SRAM) ----------------------------- record ------------>
   h*  --> ahb_bridge --(hclk to clk)--> config --> tables and constants to every unit

.. list-table:: Units
   :header-rows: 1
   :widths: 18 62 20

   * - unit
     - job
     - cycles
   * - ``coef_intake``
     - skid buffer, descriptor capture, row tracking, magnitudes
     - 2
   * - ``zero_qp``
     - compares each magnitude with 64 thresholds, encodes the zero QP ``z``
     - 2
   * - ``hist_lane``
     - read-modify-write of one bin per beat in the lane's SRAM, with forwarding
     - 4
   * - ``block_count``
     - nonzero count of each block at its row QP, row totals per size class
     - 3
   * - ``mode_decision``
     - cost of each candidate, pairing, winner, header bits of the row
     - 4
   * - ``row_search``
     - bank sweep, drain and clear, candidate sums, estimate, bucket, QP choice
     - 106 at 8 candidates
   * - ``row_store``
     - lookahead input register, row SRAM and its valid bits
     - 1
   * - ``ahb_bridge``
     - AHB-Lite slave on ``hclk``, four-phase handshake into ``clk``
     - 7 to 9 ``hclk``
   * - ``config``
     - registers, status, and the narrow write bus to the tables
     -

The number of candidate QPs, ``NUM_CANDIDATES``, is a parameter of the package
``rcmd_pkg``. It may lie between 4 and 12 and must be even.

Zero QP and bins
----------------

The magnitude of a coefficient ``c`` is ``|c|``, from 0 to 32768, as a 16-bit unsigned
number. Its zero QP ``z`` is the lowest ``q`` in 0 to 63 for which ``THRESHOLD[q] > |c|``,
and 64 when there is none. The table need not be monotonic. A coefficient is nonzero at
QP ``q`` when ``z > q``.

A coefficient with ``z = 0`` is zero at every QP and is not binned. Any other goes to
bin ``z - 1`` of its size class ``s = blk_size[1]``, at SRAM address ``{s, z - 1}`` of its
lane. A bin holds a 24-bit count and a 40-bit sum of magnitudes, as
``{count[23:0], sum[39:0]}``. So bin ``b`` holds the coefficients that QP ``b`` still
codes and QP ``b + 1`` zeroes, and bin 63 also holds those that no QP zeroes (such as
-32768 with a table below 32768). The number of coefficients nonzero at QP ``q`` is the
sum of bins ``q`` to 63.

A row may hold up to 2^24 - 1 beats, so a bin can't overflow: a count is at most
2^24 - 1 and a sum below 2^39. Beats of a row past that number are still decided but
are not binned and not counted in the row totals, and ``STATUS.row_saturated`` is set.
An 8Kp60 row uses 184,320 beats.

Candidate QPs
-------------

Each channel has a row QP ``P``, set by ``INIT_QP`` and then by each row search. A row
takes its channel's row QP when its first beat is taken. Its candidate QPs are

``q[k] = clamp(P + k - NUM_CANDIDATES/2, 0, 63)`` for ``k = 0 .. NUM_CANDIDATES - 1``,

so ``q[NUM_CANDIDATES/2] = P``. Near QP 0 and 63 several candidates share one QP.

Arithmetic
----------

Every narrowing shift rounds half up: ``rnd(x, n) = (x + 2^(n-1)) >> n``. ``sat(x, w)``
limits ``x`` to ``2^w - 1``. Every product that feeds a decision saturates as stated.
Widths below are of unsigned values unless marked.

Mode decision
^^^^^^^^^^^^^

For a block of size class ``s`` with ``n`` coefficients nonzero at its row QP ``P``
(summed over its beats and lanes, saturated to 16 bits):

* ``rate = sat(rnd(n * RATE_NZ[s], 4), 16)``
* ``bits = blk_hdr_bits + rate`` (17 bits)
* ``J = sat(blk_satd + rnd(LAMBDA[P] * bits, 8), 32)``

A block is priced with the tables as they stand when its last beat is taken, and a
waiting candidate 0 block keeps that cost.

The header bits of the row are the sum of ``blk_hdr_bits`` of every block that was
decided as the winner or alone, saturated to 32 bits. The block descriptor carries the
whole ``blk_size``, and a pair whose two sizes differ in either bit sets ``pair_error``,
while the rate and the bins take only the class bit.

Row estimate
^^^^^^^^^^^^

Let ``C[s](q)`` and ``M[s](q)`` be the count and the magnitude sum of the row's
coefficients of size class ``s`` that are nonzero at ``q``, over all eight lanes (27 and
43 bits). For each candidate ``k`` with ``q = q[k]``:

* ``binv[s] = sat(rnd(EST_B[s] * INV_STEP[q], 16), 16)``
* ``raw = EST_A[0] * C[0](q) + EST_A[1] * C[1](q) + binv[0] * M[0](q) + binv[1] * M[1](q)``
  (61 bits)
* ``est[k] = sat(rnd(raw, 8) + H, 32)``, where ``H`` is the row's header bits

Buffer model and QP choice
^^^^^^^^^^^^^^^^^^^^^^^^^^

The record of the next row gives a bit target ``T`` and a ratio ``R`` (Q4.12). Each
channel has a bucket fullness ``F``, 32 bits. With ``S = BUCKET_SIZE`` and
``D = BUCKET_DRAIN``, and signed arithmetic of 35 bits:

* ``pred[k] = sat(rnd(est[k] * R, 12), 32)``, the predicted bits of the next row
* ``F' = clamp(F + est[NUM_CANDIDATES/2] - D, 0, S)``, the fullness after this row
* ``full[k] = F' + pred[k] - D``; candidate ``k`` is eligible when ``full[k] <= S``

The chosen candidate is the eligible one with the least ``|pred[k] - T|``; on a tie the
higher ``k`` wins, which is never a lower QP. When no candidate is eligible, ``k`` is
``NUM_CANDIDATES - 1`` and ``STATUS.bucket_overflow`` is set. The next row's QP is
``q[k]``, and the channel's fullness becomes ``F'``.

Row search
----------

When a row ends, intake stops, and the row search waits until the last beat has left
every lane and ``block_count`` and ``mode_decision`` have their row totals. It then
drains the eight banks in lockstep, one address a cycle, and writes zero behind each
read through the lanes' clear mux. An adder tree sums the eight lanes' counts and sums.

The reads are ordered so that the QP is known long before the drain ends. With ``W`` the
bins from ``q[0]`` to ``q[NUM_CANDIDATES-1]``, ``L`` those below and ``H`` those above, the
count nonzero at a candidate ``q`` is ``sum(W, bin >= q) + sum(H)``, and
``sum(H) = total - sum(W) - sum(L)``, where the row totals come from ``block_count``. So
the drain reads ``W`` for both size classes first, then the smaller of ``L`` and ``H``,
and then the rest, which only clears. The same holds for the magnitude sums.

One estimate unit, with four multipliers and a read of ``INV_STEP``, takes one candidate
a cycle. The lookahead record is looked up in the row SRAM during the drain. The plan
put the QP at about 106 cycles after the row's last beat at 8 candidates (114 at 12) and
the bank clear at about 136. The design waits for the close token to pass the block
counts and the mode decision before it drains, and splits every product of the estimate
unit into its own stage, so the bench's workload run measures 120 cycles to the QP and a
pause of 149 cycles from the last beat until intake restarts. Both are inside the 176
allowed. Intake restarts only once the drain has ended and the QP has left, so a row never
starts on an old QP.

The side read, and with it the time to the QP, depends on the row QP ``P``. At 8
candidates the window is ``P - 4`` to ``P + 3``, so the smaller side is 28 bins in each
size class at ``P = 32`` (the reset value of ``INIT_QP``) and fewer at any other QP. The
bench's runs see 56 to 120 cycles over 572 row QPs, with 120 at ``P = 32``, which is the
worst case.

.. list-table:: Row end at 8 candidates (12), as planned
   :header-rows: 1

   * - step
     - cycle reached
   * - lanes empty
     - 8
   * - window and smaller side read, 16 + 56 (24 + 52)
     - 80 (84)
   * - adder tree, last accumulate
     - 86 (90)
   * - estimates, one candidate a cycle
     - 98 (106)
   * - prediction, bucket, choice, output register
     - 106 (114)
   * - remaining reads, banks clear
     - 136

An 8Kp60 CTU row is 7680 x 64 luma samples plus half as many chroma, with two candidate
residuals per sample: 184,320 beats. Pausing 149 cycles a row gives 1,474,560 /
184,469 = 7.9935 coefficients a cycle, against the 7.9 required. The workload run counts
two rows, each with the pause after it up to the cycle that intake restarts, and reports
7.9936.

Bank sweep
^^^^^^^^^^

After a core reset, and after a write that discards the open row, the row search walks
all 128 addresses of the eight banks through the same drain path and writes zero. Intake
waits for it. A lane's ``idle`` counts only the updates in its pipeline, not the sweep's
drain and clear operations, so the block stays idle during a sweep and protected writes
are not refused. A discard during a sweep sets ``sweep_request`` again, and the next sweep
starts when the running one ends, so two sweeps bound the wait for ``coef_ready``.

Lookahead store
^^^^^^^^^^^^^^^

``row_store`` holds one record per row in the row SRAM, at entry ``row[7:0]`` in
one-channel mode and ``{channel, row[5:0]}`` in four-channel mode, behind a one-entry
input register. Beside it, each channel keeps the number of its last opened row and
whether the search has looked up the row after it. Since release 1.2, once its channel
has opened a row, a record is late when its distance ``d = (row - open row) mod 256`` is 0, or
1 after that lookup, or 128 to 255. A late record is dropped from the input register and
sets ``STATUS.la_stale``. The distance is an 8-bit subtraction in both modes, so
one-channel sources can lead by at most 127 rows, and four-channel sources keep a ring of
64. Release 1.1 dropped only ``d = 0``, and ``d = 1`` after the lookup, so a record two or
more rows late was kept as one up to a ring early and used 256 rows later, and a
one-channel source could lead by 255 rows. The open row moves two edges after a row's
first beat is taken. The interface, *Lookahead record*, gives the rule at the ports with
that edge.

Each channel's late bit is the top bit of ``d`` taken from that channel's own open-row
flops, and the held record's channel picks one of the four at the end. Release 1.2 made
the same rule by ECO with that structure. Taking ``d`` after the channel's select puts a
select and a subtraction in series, which missed setup by 98 ps in ECO 1's first attempt
on release 1.1, and release 2.0's RTL was proved equal to release 1.2's patched row store
(run record *Release 2.0 sources and spare islands*).

The histogram lane
------------------

The lane's update loop closes in one cycle, so it sets the clock. Read data is
registered first (``rd_q``). The sum register ``sum_q`` then closes the loop

``sum_q -> bypass mux -> 40-bit and 24-bit add -> clear mux -> sum_q``

and the SRAM is written from ``sum_q``, three edges after the read. Up to three updates
of one bin can be in flight. The bypass takes, newest first, ``sum_q`` (distance 1),
``write_q1`` (distance 2) and ``write_q2`` (distance 3, where the read meets the write in
the same cycle), else ``rd_q`` (distance 4 and more). The address compares are made a
cycle early and registered, so only the select flops enter the loop. The loop has no
timing exception.

The SRAM model returns X for a read of the address written in the same cycle, so that
simulation shows that the design never uses that value.

Clock gating and resets
-----------------------

Every register and SRAM clock pin sits behind exactly one clock gate (the wrapper
``clock_gate`` around ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``). Tables are gated
per 16-bit word, lane pipelines on their valid, SRAMs on their read and write enables.
Registers that run every cycle are gated by their stage's valid or the domain's run state.

Each domain has a reset synchronizer, ``reset_sync``, of two flops that assert
asynchronously and release on the clock. Every control register takes a synchronous
reset from it, and every clock gate is enabled while its domain's reset is asserted, so
gated registers see the reset. Pipeline data registers that are only read under their
stage's valid flag (the estimate unit's products and the lane adder tree, for example)
have no reset, which the four-state reset check shows to be safe at the outputs. There
are five exceptions in ``ahb_bridge``:

* the address and data registers of the request to the core, and the request level
  itself, keep their values through a fabric reset. Their gate is enabled only by
  registered ``hclk`` state, so that a reset edge cannot load a new bus value into them
  while the core may still sample them. The ``hclk`` copies of the acknowledge and core
  ready levels are not cleared either, so that the first access after the reset does not
  take an old acknowledge as its own;
* the address-phase capture flops and the response flops (``hreadyout``, ``hresp``) take
  a synchronous reset straight from ``hresetn``, which is released on an ``hclk`` edge. An
  address phase in the first cycle after the release is therefore taken, and its data
  phase is held with ``hreadyout`` low until the synchronized reset has released;
* a third synchronizer inside the bridge, not bypassed in test mode, makes ``hreadyout``
  high when ``hresetn`` falls, without a path through the test-mode bypass, unless the
  response flops hold an access taken while that synchronizer was still asserted, or
  have seen no ``hclk`` edge since power-up. From the first ``hclk`` edge of the reset
  the response flops hold ``hreadyout`` high;
* the core's answer (``held_rdata``, ``held_error``) has no reset and is loaded only by
  ``reg_done``. For up to two ``hclk`` edges after a core reset the ``hclk`` half can still
  see the acknowledge and core ready levels high and end the access with the held
  answer, so that answer must stay as the core gave it;
* the core's synchronizer of the request level resets to 1. After a core reset the core
  half waits for the level to fall, which the ``hclk`` half makes once it sees core ready
  low, so a request left high over the reset is never taken.

``coef_ready`` and ``la_ready`` are ANDed with the inverse of the synchronizer's output,
which asserts together with ``rst_n``, so no beat is taken in the cycle that a reset
starts. Single bits cross between the domains through ``sync_2ff``.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - request level
     - ``hclk`` to ``clk``
     - ``sync_2ff``; address, write data and direction held stable from before it rises
   * - acknowledge level
     - ``clk`` to ``hclk``
     - ``sync_2ff``; read data and response held stable from before it rises
   * - core ready (out of reset and swept)
     - ``clk`` to ``hclk``
     - ``sync_2ff``
   * - table address gate enable in ``config``
     - ``hclk`` to ``clk``
     - takes ``reg_addr`` only under the synchronized request level
   * - read-data gate enable in the bridge
     - ``clk`` to ``hclk``
     - takes ``held_error`` only under the synchronized acknowledge level

Timing budget
-------------

Every stage is sized for about 700 ps of logic at the slow corner (SS, 0.63 V, 100 C), and
about 615 ps at the 1.1 GHz grade:

.. list-table:: One cycle, in ps
   :header-rows: 1

   * - item
     - RVT
     - LVT
     - RVT at 909 ps
     - LVT at 909 ps
   * - period
     - 1000
     - 1000
     - 909
     - 909
   * - setup uncertainty
     - 30
     - 30
     - 30
     - 30
   * - OCV on data, 5% of the logic
     - 35
     - 35
     - 31
     - 31
   * - OCV on the unshared clock path, 5% of about 280 ps each side
     - 28
     - 28
     - 28
     - 28
   * - skew between two branches, at most
     - 80
     - 80
     - 80
     - 80
   * - scan flop clock-to-Q and setup
     - 125
     - 90
     - 125
     - 90
   * - left for logic and wire
     - about 700
     - about 735
     - about 615
     - about 650

The forwarding loop of ``hist_lane`` is the one path that can't be cut, so its flops and
adder may use the faster thresholds. The share of SLVT cells stays at or below 35% of all
cells, flops included. The SRAMs' read path (218 ps clock-to-output, 10% derate on their
typical-only view) is registered at once in ``rd_q``. The SRAMs' setup and hold checks
take the same 10%, each in its pessimistic direction, so the 50 ps hold of their inputs
counts as 55 ps.

Ports are timed from the mean clock arrival at the registers, with the specification's
budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay
     - output delay
   * - ``coef_*``, ``blk_*``
     - west
     - clk
     - 450 ps
     - 400 ps (``coef_ready``)
   * - ``la_*``
     - north
     - clk
     - 550 ps
     - 400 ps (``la_ready``)
   * - ``md_*``, ``rq_*``
     - east
     - clk
     -
     - 400 ps
   * - ``h*``
     - south
     - hclk
     - 1000 ps
     - 1000 ps
   * - ``scan_*``, ``test_mode``
     - south
     - both
     - 40% of the period
     - 40% of the period

``rst_n`` is asynchronous and is bounded by one core period. Its path through the reset
synchronizer to ``coef_ready`` and ``la_ready`` then has 600 ps against the 400 ps output
budget. ``hresetn`` is released on an ``hclk`` edge and is timed against ``hclk``. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF, in both modes.

Floorplan
---------

The outline follows from the synthesized area. At 8 candidates the cells take about
9,920 um2 once the flops are scan flops, and the nine SRAMs 2,949 um2. At 54% starting
utilization that is a core of about 23,840 um2, which at 1.4:1 gives 183.55 x 129.87 um,
inside a die of 187.87 x 134.19 um. This outline is frozen with the RTL, and stands in
the layout settings as the die and core areas, so every speed grade keeps it whatever
its synthesis count.

.. code-block:: text

    north: la_ pins over the row store
   +----------------------------------------------------------------+
   | [H0]        [H1]        [H2]        [H3]          [row SRAM]   |
   |                                                     row_store   |
   | coef_intake   zero_qp and thresholds      row_search            |  east:
   | west: coef_, blk_    block_count    mode_decision               |  md_, rq_
   |                                                                  |
   | [H4]        [H5]        [H6]        [H7]          ahb_bridge     |
   +----------------------------------------------------------------+
    south: scan_, test_mode, clk and resets at the centre, h* AHB

The histogram SRAMs (8.36 x 33.6 um, every pin on the west edge on M4) stand upright in
two rows of four against the north and south core edges, the southern row mirrored, each
with its pins facing west into its lane's logic. The row SRAM (16.72 x 42 um) sits in the
north-east corner with its pins facing west into ``row_store`` and ``row_search``. A 3 um
band in front of each macro's pins is kept free of logic during placement and opened
afterwards, for the hold buffers that the SRAMs' 50 ps hold times call for.

Signals route on M2 to M7, and M1 is left to the cells' pins. The grid has M1 and M2
rails, M5 and M6 straps, M7 straps that join M6 to M8, and an M8 and M9 mesh that carries
the block's supply pins. The SRAMs' M4 supply pins are joined from M5.

Size
----

The plan put the block at about 52,000 placed cells, an estimate made before any
synthesis. The first synthesis gave 55,020 cells at 8 candidates, and the count moved
only from 53,659 to 55,477 between 4 and 12 candidates, because the estimate unit takes
one candidate a cycle and only the window sums and the choice grow with the count. So
``NUM_CANDIDATES`` stays at 8 (see the run record on the first synthesis).

The planned size is now that of the signed-off layouts, about 72,000 placed cells with
taps at 1.0 GHz and 74,000 at 1.1 GHz, the 1,056 spare cells among them (*Spare cells*).
Their cells by kind, as the cell-mix report counts them on the final database of the
mended sources' record run (run record *Interface mends on new layouts*), with the spares
in logic, registers and clock gates:

.. list-table:: Final layout by kind
   :header-rows: 1

   * - kind
     - cells, 1.0 GHz
     - area (um2)
     - cells, 1.1 GHz
     - area (um2)
   * - logic
     - 44,195
     - 4,921
     - 43,432
     - 4,932
   * - registers (scan flops and lockup latches)
     - 13,857
     - 5,056
     - 13,857
     - 5,053
   * - clock gates
     - 426
     - 112
     - 426
     - 112
   * - clock tree buffers
     - 1,003
     - 236
     - 1,159
     - 255
   * - timing-repair buffers
     - 4,696
     - 374
     - 6,827
     - 546
   * - port buffers
     - 418
     - 31
     - 414
     - 30
   * - hold buffers
     - 3,235
     - 221
     - 3,258
     - 219
   * - taps
     - 4,386
     - 128
     - 4,386
     - 128
   * - placed, in all
     - 72,216
     - 11,078
     - 73,759
     - 11,275
   * - fill and decap
     - 76,734
     - 9,047
     - 75,647
     - 8,850

Most of the logic is the 512 threshold comparators of ``zero_qp`` and the products of the
row estimate, and most of the register area is the scan flops. Nothing was added to reach
a size or left out to meet the estimate.

Clock
-----

``clk`` enters at the middle of the south edge. The tree builder balances every branch
below the root, with every gated net listed, so that gated and free branches meet at one
depth. Every register and SRAM clock pin is one clock gate deep. Insertion delay to every
flop and SRAM clock pin is at most 350 ps at the slow corner, and the skew among them at
most 80 ps. The farthest sink is about 93 + 129 um from the pin, and a gate adds 35 to
60 ps. Registers on port paths stay within 30 ps of the mean arrival. The project's clock
report measures insertion and skew with the SRAM pins included, which the sign-off
figures leave out.

``hclk`` enters beside it and clocks the bridge's fabric half only.

Scan
----

Every flop is a mux-D scan flop (``SDFH*``), in 16 chains of 865 or 866 flops stitched
by location after global placement, the spare flops among them (*Spare cells*). Once the clock tree is built, each chain is put in
order of its clock leaves, so that neighbours in a chain mostly share a leaf net. A
shift path between two leaves sees the OCV derate on both unshared clock branches, and
had about 11 ps less hold slack than one inside a leaf. A chain that passes from ``hclk`` flops to ``clk`` flops
goes through a lockup latch (``DLLx1``). The four flops of the reset synchronizers, which
have an asynchronous reset, get a scan mux in front of D. Clock gates take ``scan_en`` on
their test enable, so every register shifts in ``shift`` mode, where both clocks run at
100 MHz.

A tester holds ``test_mode`` and ``scan_en`` high and both resets released while it
shifts: a reset held low stops the two chains that pass through the synchronizers. The
two clocks are driven in phase, and the lockup latches cover ``hclk`` arriving up to half
a period early. ASAP7's scan flop has only an inverting output, so a chain of odd length
inverts its data; the project's chain trace reports each chain's length and inversion.

Spare cells
-----------

From release 2.0 the block carries islands of spare cells, so that a later fix can be
made in the metal and via layers alone. There are 48 islands of 22 cells. Forty-five
stand on a grid of 9 columns and 5 rows over the core, 20.4 um apart in x and 26.0 um in
y, and three more stand at the mean place of the row store, the row search and the
configuration registers in release 1.2's placement, the units whose control logic is
the most likely to need a fix. A grid point inside a macro, its halo and the 3 um band
in front of its pins moves to the nearest free place beside it. With eight columns the
corners between the histogram banks and the south and north core edges, where the scan
ports' buffers stand, lay up to 20.2 um from the nearest island, so the grid has nine.
Every placed standard cell then has an island centre within 20 um in a straight line.

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - name
   * - ``NAND2x1``, ``NOR2x1`` (LVT)
     - 3 each
     - ``nand2``, ``nor2``
   * - ``INVx2``, ``BUFx2`` (LVT)
     - 2, 1
     - ``inv``, ``buf``
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
     - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
   * - ``XOR2x1``, ``MAJx2`` (LVT)
     - 1 each
     - ``xor2``, ``maj``
   * - ``SDFHx1`` (RVT), the design's own scan flop
     - 2
     - ``flop``
   * - ``INVx1`` (RVT), one for each spare flop
     - 2
     - ``hold``
   * - ``ICGx1`` (RVT), the design's own clock gate
     - 1
     - ``gate``
   * - ``TIELOx1``, ``TIEHIx1`` (LVT)
     - 1 each
     - ``tielo``, ``tiehi``

An instance is named ``spare_cCrR_`` for the grid island in column C and row R, or
``spare_cCrRx_`` for an extra island whose centre lies in that grid cell, then the
cell's name from the table and its number (``spare_c4r2_nand21``). The combinational
spares are LVT, the fastest threshold that does not count in the SLVT share, since a fix
is most often made on a path that has already lost slack.

The spares are made, placed and fixed before global placement, so the placer plans
around them, and marked don't-touch, so no repair step sizes, moves or removes them. They
come after the floorplan's repair, which times ``scan_en`` on wire-load models and did far
worse with the spares' 144 scan enables on it. ``make spare-netlist`` makes the same
cells with the same script in a copy of the synthesized netlist, which is the reference of
sign-off's equivalence check, since a spare flop has no partner in the synthesized netlist
alone. The nets of a spare flop's output
and scan input are not don't-touch, since the chains pass over them, so repair may put
buffers or inverter pairs on them as on any net. Each island has its own tie cells. The combinational spares have every input on them and
their outputs open. The spare flops are live scan flops. Each takes its clock from the
core clock's tree and its scan enable from ``scan_en`` like any other flop, holds its
own value through its ``hold`` inverter (D from its inverted output), and is stitched
into the chains by location. The spare clock gate takes its clock from the tree, its
test enable from ``scan_en`` and its enable from the island's first spare flop. So every
pin with a timing check is timed, the tree builder balances the spares, and the 16
chains, the clock report and the sign-off checks take them like any other cell. The
project's checks leave nothing out by name. ``make spare-report`` checks the islands
against their plan from placement, their ties, clocks, scan enables and chains, and the
20 um reach, and marks the islands on a picture of the layout.

A metal-only ECO on release 2.0 is a script on the routed database that connects spare
cells in their places, made as ECO 1 was. The change is a set of patches in ``eco/``
that apply to a copy of the sources, and it is signed off as a level of its own with the
grade's locked limits. Its ``[frozen]`` table keeps ports, pins, pin order, outline,
placement and ``base_layers`` (the same cells in the same places, fill too), so only
wires, vias and their fill change. A fix that needs a register rewires a spare flop's D
and output and leaves its clock, scan enable and chain as they are, so the block stays
full scan. A fix that needs another gating moves the flop's clock to its island's spare
gate or to a nearby leaf net, and the clock report judges it.

Power and IR drop
-----------------

The block has one supply, ``VDD``, and one ground, ``VSS``. The static drop must stay
within 3% of the supply on each rail at the workload's power, taking 4 mW for each
histogram SRAM and 3 mW for the row SRAM, so 35 mW for the nine macros. At the typical
corner (0.7 V) that is 21 mV. The M8 and M9 mesh carries the current from the block's
pins on M9 down to the M5 and M6 straps and the rails; the SRAMs, which draw most of it,
are joined from M5 over their M4 supply pins. The chip's grid drop comes on top of the
block's, so the chip budget for the feed to the block must leave room for it.

1.1 GHz speed grade
-------------------

The 1.1 GHz grade is the same block on a 909 ps core clock, for a chip whose transform
and entropy stages run on a faster clock. Its outline, pins and function are the 1.0 GHz
grade's, and so is every other figure of this specification: the port budgets in time
(450 ps in on the west, 550 ps on the north, 400 ps out on the east and on the ready
outputs, 1.0 ns on AHB-Lite), the uncertainty, corners and OCV, ``hclk`` at 500 MHz, scan
at 100 MHz through the same 16 chains, the clock tree's limits, the 3% IR limit, the 35%
SLVT share, M1 to M7, at least 7.9 coefficients a cycle and the next row's QP within
176 cycles, and the eight forwarding loops unpipelined and without timing exceptions.
What follows the clock:

* in functional mode the crossings, in both directions, and ``rst_n`` are bounded at one
  core period, 909 ps. In shift mode the crossings keep the same bound and ``rst_n`` is an
  input at 40% of the 10 ns shift period, as at 1.0 GHz;
* the scan ports' functional budgets are 40% of the core period, 363.6 ps;
* each histogram SRAM is taken at 4.4 mW and the row SRAM at 3.3 mW, the 1.0 GHz figures
  scaled with the clock;
* each stage has about 615 ps for logic in RVT (Timing budget).

Build
^^^^^

Both grades come from one RTL and one flow. ``make GRADE=1100`` builds the grade in
``build/grade_1100`` with its own constraints, which set the core period, read the files
that both grades share and then drop the period again, its own design description, which
passes the fabric period (2.0 ns) to every bench run, and its own sign-off configuration.
The grade's limits are the locked file of the specification. The design description and
the sign-off configuration are written from the 1.0 GHz grade's by a script, and
``make ci`` fails when they differ from what it writes. The floorplan, pins and outline
are shared. With no grade, ``make`` builds the 1.0 GHz grade, and ``make signoff`` builds
and signs off both grades.

Constraints at 909 ps
^^^^^^^^^^^^^^^^^^^^^

At 1000 ps the fabric period is two core periods, so the clocks' edges meet every 2 ns,
and a path between the clocks that no exception names is timed by their relation against
one full core period. At 909 ps the edges drift past each other and come as close as
1 ps (909 x 1,989 = 904 x 2,000 + 1). The first layout at 909 ps, made with the shared
constraints alone, found three such paths:

* words of one clock into the enable of a clock gate of the other: ``reg_addr``
  (``hclk``) into the gate of the table address in ``config``, and ``held_error`` (``clk``)
  into the bridge's read-data gate, -212 ps at placement. Both are qualified crossings
  (Clock domain crossings);
* scan inputs, timed against ``clk``, into the bridge flops that start some of the chains
  (three in that layout, five in the next), -577 ps. In functional mode ``scan_en`` holds
  every flop on its data input;
* in the layout flow, which times ``scan_en`` for its buffer tree and the shift paths'
  hold repair, ``scan_en`` into the fabric flops and the test enables of the fabric gates,
  -868 ps after the tree. The flow's repair spent its effort there (TNS -92 ns at global
  route). No sign-off mode times ``scan_en``: functional mode holds it at 0 and shift
  mode at 1.

The functional constraints bound these paths by one core period, as the crossings are,
at both grades. At 1.0 GHz the clocks' relation had timed their setup with clock latency
and their hold against coincident edges. That is no timing of an asynchronous path, and
it held only because 2,000 is twice 1,000. The two gate enables are named, and the
constraints stop if either is missing, so a new path into another gate's enable from the
other clock fails timing at 909 ps instead of being bounded. Every chain must also end on
a core flop, since a bridge flop driving ``scan_out`` would meet the same 1 ps relation.
The chains today start in the bridge and end in the core. The views check bounds the scan
inputs into ``hclk`` captures of each grade's models in the same way, and so must a top
that times them.

First read
^^^^^^^^^^

The released RTL was laid out again at 909 ps with the constraints above, through to the
final database, and each stage's setup slack was read by class of path at the slow corner
with OCV and uncertainty, under the functional constraints as sign-off reads them
(``make slack-classes``, run record *1.1 GHz grade, first read*). Worst slack in ps, with
the failing endpoints at placement in brackets. Figures on paths through the SRAMs rest on
their typical-only views and are estimates.

.. list-table:: Setup slack by class at 909 ps
   :header-rows: 1
   :widths: 22 20 18 18 22

   * - class
     - placement, ideal clocks
     - global route
     - final, extracted
     - worst path at placement
   * - forwarding loops
     - +61.0
     - +50.2
     - +55.7
     - ``select_read`` to ``sum_q[39]``
   * - estimate unit
     - -96.7 (113)
     - +16.6
     - +25.2
     - ``cfg_est_b`` to ``step_product``
   * - other row search
     - -96.5 (46)
     - +36.9
     - +42.2
     - ``record_ratio`` to the choice's ``product_low``
   * - mode decision and config
     - -56.1 (38)
     - +44.5
     - +52.0
     - ``lambda2`` to ``cost_high3``
   * - ports
     - -11.3 (2)
     - +54.9
     - +60.6
     - ``blk_row[0]`` to ``port_row_open``
   * - clock gate enables
     - -15.6 (1)
     - +37.4
     - +52.4
     - ``blk_row[0]`` to the port row gate
   * - SRAM reads / writes (estimates)
     - +247 / +146
     - +546 / +162
     - +545 / +177
     -
   * - crossings
     - +358
     - +373
     - +384
     -

Hold is met at every stage after the tree (+15.3 ps at global route and +13.0 ps on the
final database at the fast corner). Sign-off's own timing of the final layout gives setup
+29.7 ps at SS (the estimate unit, ``cfg_est_a[8]`` to ``count_high_product[26]``) and
hold +12.4 ps at FF, with every slew, capacitance and fanout limit met. The two timings
of one database differ by 4.5 ps on the estimate unit, so the lower, +25.2 ps, is the
figure that the plan holds to. The cost of the faster clock is in the repair: 10.8% SLVT
cells against 7.0% at 1.0 GHz, and 71,013 placed cells against 70,232. The loops' +55.7 ps
comes from that repair and not from the RTL: with the 1.0 GHz grade's cells they would
miss by about 58 ps.

Plan of the fixes
^^^^^^^^^^^^^^^^^

The read calls for the constraints above and for no change to the RTL. The classes that
missed at placement are products and compares that placement sees with ideal clocks and
before repair, and the repair after the tree closes them with the thresholds and drive
strengths that the 1.0 GHz grade already uses. Keeping the RTL keeps the 1.0 GHz grade's
layout as released. Each class, its cause, the change, and the slack that it is expected
to give:

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - class
     - cause, from the paths
     - change
     - expected slack
   * - crossings, gate enables, scan inputs
     - edges 1 ps apart at 909 ps, and no exception named the paths
     - bounded by one core period (made)
     - +384 ps at the crossings, +450 ps or more at the gate enables and scan inputs
   * - forwarding loops
     - ``select`` and ``sum_q`` through the four-way bypass, the 40-bit add and the clear
     - none
     - +55 ps
   * - estimate unit
     - 16 x 16 partial products of ``EST_A``, ``EST_B`` and the counts, one stage each
     - none
     - +25 ps
   * - other row search
     - ``R x est`` of the choice, the adder tree's last level, the sums above the window
     - none
     - +42 ps
   * - mode decision
     - ``LAMBDA x bits`` in one stage
     - none
     - +52 ps
   * - ports and port gates
     - ``blk_row`` compared with the open row ahead of ``coef_ready`` and its gate
     - none
     - +52 ps
   * - hold
     - SRAM inputs and scan hops at FF, repaired with a 15 ps margin
     - none
     - +12 ps
   * - power and IR
     - the SRAMs' power scaled with the clock
     - none
     - see below

The grade's closure holds these figures to a rule. A class whose final slack, on the lower
of the two timings, is under +20 ps (the loops) or under +10 ps (any other class) gets its
change from the list below, or first a setting of the flow that only the grade reads. The
flow has no such setting yet; the grade's own settings file would be the place for one,
and the 1.0 GHz grade would not read it. Any change to the RTL lays out and signs off the
1.0 GHz grade again, and release 1.1 then hands over its new views with a note of what
moved at its ports.

The SRAMs' setup and hold checks now take the derate of their delays at both grades, and
both grades were closed again by repair (run record *Release 1.1 closure*). The SRAMs'
power at 4.4 and 3.3 mW is an assumption of the specification, so the power and IR figures
of the grade are estimates.

Forwarding loop, restructured
"""""""""""""""""""""""""""""

The loop is ``sum_q -> four-way AND-OR -> 40-bit and 24-bit add -> clear -> sum_q``, and
``select_sum`` fans out to every bit of the word in front of the adder. The bypass can't
be pipelined, because a lane may hit one bin on consecutive cycles. The change moves three
of the four choices a stage earlier, so that only a two-way choice remains in the loop,
and puts it behind the add:

* a new register ``base_q``, loaded at the edge that loads ``rd_q`` (the end of stage 2),
  takes, newest first, ``sum_q`` when the update two ahead has the same bin
  (``addr2 == addr4`` with ``valid4``), else ``write_q1`` when the update three ahead has
  it (``addr2 == addr5`` with ``valid5``), else the SRAM's ``read_data``. At that edge
  ``sum_q`` and ``write_q1`` hold what ``write_q1`` and ``write_q2`` hold in stage 3, so
  ``base_q`` equals what today's mux picks for distances 2, 3 and 4 or more. The compares
  count drain and sweep operations too, since a clear is an update of its bin;
* two adders: ``sum_q + {1, mag3}`` and ``base_q + {1, mag3}``;
* ``sum_q`` takes the first when ``select_sum`` is set (distance 1), else the second, then
  the clear. ``select_sum`` and ``clear3`` are duplicated, one copy for each 16-bit slice;
* the drain, which today takes the bypass's output, takes ``select_sum ? sum_q : base_q``
  through a two-way choice of its own, outside the loop;
* ``rd_q``, ``write_q2`` and the selects ``select_write1``, ``select_write2`` and
  ``select_read`` are removed.

By distance, the value that the update in stage 3 adds to is ``sum_q`` (distance 1),
``write_q1`` (distance 2, through ``base_q`` loaded from ``sum_q``), ``write_q2``
(distance 3, through ``base_q`` loaded from ``write_q1``, so the unknown read of a bin
written at the same edge is never taken), and the SRAM (distance 4 and more, through
``base_q`` loaded from ``read_data``), as today. With a bubble between two updates the
stage registers hold, and ``base_q`` still holds the newest copy. The loop loses the
AND-OR level and the select's fanout, about 50 to 70 ps at the slow corner, to be
measured on the ``sum_q`` endpoints. It costs eight 64-bit registers and eight adders more
and saves the eight ``write_q2`` registers, about 2% of the cell area in all. The path
``base_q -> add -> choice -> clear -> sum_q`` is as deep as the loop, so the loop report
then lists every path into ``sum_q`` from ``sum_q``, ``base_q`` and the copies of
``select_sum`` and ``clear3``. The lane's loop cells may be kept beside its SRAM by a
region, and given SLVT within the 35% share. The cycle counts of the lane and the row end
are unchanged.

Row search and mode decision, one stage more
""""""""""""""""""""""""""""""""""""""""""""

Each product that misses would get a second stage: the partial products are reduced to a
carry-save pair in the first, and added in the second. The worst case QP leaves at cycle
120 (at ``P = 32``) and the drain ends at about cycle 149. Intake waits for both, so the
search has about 28 cycles of room before the pause grows. Beyond that each cycle of the
search lengthens the pause, about 0.00004 coefficients a cycle each, until the 176-cycle
bound. Each change alone, and all together:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - change
     - cycles
     - effect
   * - estimate unit: the three stage-4 products and the stage-6 products in two stages
     - +2 to the search
     - QP at 122, pause unchanged
   * - choice: ``R x est`` in two stages
     - +1 to the search
     - QP at 121, pause unchanged
   * - adder tree: one level more
     - +1 to the search
     - QP at 121, pause unchanged
   * - mode decision: ``LAMBDA x bits`` in two stages
     - +1 to each decision
     - decisions one cycle later, row end unchanged
   * - all four
     - +4 to the search
     - QP at 124, pause 149, lookup unchanged

The row search needs the mode decision's totals only for the row's header bits ``H``,
which enter at the estimate's last add, about 100 cycles after the row end. With the
mode-decision change the drain and the lookahead lookup therefore start once the lanes
and ``block_count`` are done, and ``H`` joins at the estimate, so the lookup stays at 16
cycles after the row's last beat (the interface, Lookahead record) and the interface does
not change.

Closure
^^^^^^^

Both grades were laid out again for release 1.1 with the SRAM check derate and the
crossing bounds at every grade, with the RTL unchanged, and both signed off from a fresh
clone (run record *Release 1.1 closure*). Setup slack at SS by class on the final
databases, on the flow's timing with extracted parasitics, which is the lower of the two
timings at both grades:

.. list-table:: Final setup slack by class, ps
   :header-rows: 1

   * - class
     - bar
     - 1.0 GHz
     - 1.1 GHz
   * - forwarding loops
     - +20
     - +43.7
     - +34.9
   * - estimate unit
     - +10
     - +21.9
     - +10.9
   * - other row search
     - +10
     - +31.3
     - +12.9
   * - mode decision, config, block counts
     - +10
     - +31.4
     - +15.7
   * - ports and clock gate enables
     - +10
     - +62.4
     - +45.1

Every class clears its bar, so the rule called for no change. The estimate unit at
909 ps clears it by 0.9 ps, and it is the first class that a change of the flow or the RTL
would move. Its worst path runs from ``scaled_step`` into ``sum_product``, and sign-off reads
+17.7 ps on the same path. The grade's
settings file and the estimate unit's second stage remain the remedies, in that order.

Power and IR at 909 ps
^^^^^^^^^^^^^^^^^^^^^^

On the workload at 909 ps the grade draws 69.3 mW at the typical corner, 58.2 mW of it
in the SRAMs as the specification takes them, against 62.9 mW and 53.0 mW at 1.0 GHz. The
static drop is 1.88% on VDD and 1.97% on VSS (13.8 mV against the 21 mV that 3% allows),
both at the first histogram bank, against 1.71% and 1.79% at 1.0 GHz (run record
*Release 1.1 closure*). Both figures rest on the SRAMs' assumed power and are estimates.
