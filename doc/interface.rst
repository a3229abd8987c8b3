Interface
=========

This page gives what is seen at the ports and registers of ``rcmd``, fully enough to
verify the block from. The arithmetic behind the results is in the specification
(:doc:`spec`), sections *Arithmetic* and *Row search*.

Ports
-----

All signal ports are synchronous to the clock named in the table. Reset inputs are
active low.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, asserted asynchronously, released synchronously to ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``clk``; may stop between accesses, and the
       core does not need it
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, asserted asynchronously, released synchronously to ``hclk``
   * - ``coef_valid``
     - in
     - 1
     - clk
     - a beat of eight coefficients is offered
   * - ``coef_ready``
     - out
     - 1
     - clk
     - the beat is taken at this edge when both are high
   * - ``coef_data``
     - in
     - 128
     - clk
     - lane ``i`` in bits ``16i+15:16i``, two's complement
   * - ``coef_last``
     - in
     - 1
     - clk
     - last beat of a block
   * - ``blk_cand``
     - in
     - 1
     - clk
     - candidate of the block (0 or 1), sampled with its first beat
   * - ``blk_size``
     - in
     - 2
     - clk
     - 0 to 3 for 4x4 to 32x32; size class is ``blk_size[1]``
   * - ``blk_mode``
     - in
     - 6
     - clk
     - candidate mode, returned for the winner
   * - ``blk_hdr_bits``
     - in
     - 12
     - clk
     - header bits of the candidate
   * - ``blk_satd``
     - in
     - 24
     - clk
     - SATD distortion of the candidate
   * - ``blk_channel``
     - in
     - 2
     - clk
     - channel, taken as 0 in one-channel mode
   * - ``blk_row``
     - in
     - 8
     - clk
     - running row number of the channel, modulo 256
   * - ``blk_row_end``
     - in
     - 1
     - clk
     - the block belongs to the last pair of its row
   * - ``la_valid``
     - in
     - 1
     - clk
     - a lookahead record is offered
   * - ``la_ready``
     - out
     - 1
     - clk
     - the record is taken at this edge when both are high; driven from a register
   * - ``la_data``
     - in
     - 64
     - clk
     - lookahead record, see *Lookahead record*
   * - ``md_valid``
     - out
     - 1
     - clk
     - one-cycle pulse with each decision
   * - ``md_winner``
     - out
     - 1
     - clk
     - candidate that won
   * - ``md_mode``
     - out
     - 6
     - clk
     - ``blk_mode`` of the winner
   * - ``md_cost``
     - out
     - 32
     - clk
     - cost ``J`` of the winner
   * - ``md_row_end``
     - out
     - 1
     - clk
     - the decision is the last of its row
   * - ``rq_valid``
     - out
     - 1
     - clk
     - one-cycle pulse with each row QP
   * - ``rq_qp``
     - out
     - 6
     - clk
     - QP of the next row
   * - ``rq_channel``
     - out
     - 2
     - clk
     - channel of that row
   * - ``rq_row``
     - out
     - 8
     - clk
     - running number of that row
   * - ``hsel`` ... ``hresp``
     - 
     - 
     - hclk
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready`` in; ``hrdata[31:0]``,
       ``hreadyout``, ``hresp`` out
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - scan chains; ``scan_out`` is driven low in the RTL and stitched after placement
   * - ``test_mode``
     - in
     - 1
     - both
     - bypasses the reset synchronizers from the pins

Decisions and row QPs have no ready. ``hburst`` and ``hprot`` are not decoded.

Coefficient stream
------------------

A beat is taken at a rising edge of ``clk`` where ``coef_valid`` and ``coef_ready`` are
both high. The source must hold a beat and its descriptor stable while ``coef_valid``
is high and ``coef_ready`` is low. A block is the run of beats up to and including a
beat with ``coef_last`` high. A block has at least two beats. The descriptor (``blk_*``)
is sampled with the first beat of a block and ignored on the others.

``coef_ready`` is low while the core is in reset, during a bank sweep, while
``CTRL.enable`` is 0, and from the last beat of a row until the banks are clear after
its row search. Otherwise it is high, so a steady source gets one beat a cycle.

Blocks come in pairs: candidate 0, then candidate 1 of the same size. ``blk_row_end``
is set on both blocks of the last pair of a row. A row ends:

1. after the last beat of a candidate 1 block whose descriptor has ``blk_row_end`` set;
2. before a first beat whose channel or row number differs from the open row. That
   beat waits until the banks are clear and then opens the next row. ``STATUS.pair_error``
   is set, because the row had no proper last pair;
3. when software discards it (see *Configuration writes*). No search runs and no QP is
   issued for it.

Decisions
---------

One decision is made for each pair, when its candidate 1 block has been received.
The winner is the candidate with the lower cost ``J``; on equal costs candidate 0 wins.
``md_valid`` pulses for one cycle with the winner's mode and cost. Decisions leave in the
order of the blocks.

A pair that breaks the rule is decided as it stands, and ``STATUS.pair_error`` is set:

* a candidate 0 block followed by another candidate 0 block: the first is decided alone
  (``md_winner`` 0, its own cost) once the second has been received;
* a candidate 1 block with no candidate 0 before it: decided alone (``md_winner`` 1);
* a candidate 1 block of another ``blk_size`` than its candidate 0: compared as a pair;
* a candidate 0 block still waiting when its row ends by rule 2: decided alone, with
  ``md_row_end`` set.

``md_row_end`` is set on the decision of the pair that ends a row by rule 1, and on the
lone decision of the last point above. A row that ends by rule 2 after a complete pair
has no decision with ``md_row_end`` set. A ``blk_row_end`` on only one block of the last
pair does not by itself set ``pair_error``.

Row QP
------

Each row that ends by rule 1 or 2 gets a row search. It issues the QP of the next row of
the same channel on ``rq_*``: ``rq_row`` is the ended row's number plus one (modulo 256)
and ``rq_channel`` its channel (0 in one-channel mode). ``rq_valid`` rises at most 176
cycles after the row's last beat was taken. For a row that ends by rule 2 the count starts
at the edge at which the beat that ends it is taken. The QP is also the row QP that the
channel's next row uses (see the specification, *Candidate QPs*). Row QPs leave in the
order in which the rows ended.

Lookahead record
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``ratio``
     - complexity of the row relative to the row before it, unsigned Q4.12
   * - 47:16
     - ``target``
     - bit target of the row
   * - 55:48
     - ``row``
     - running row number, modulo 256
   * - 57:56
     - ``channel``
     - channel; ignored in one-channel mode
   * - 63:58
     -
     - ignored

A record is taken into a one-entry input register when ``la_valid`` and ``la_ready`` are
high at an edge. ``la_ready`` is the inverse of that register's occupancy, ANDed with the
inverse of the core reset. From the register the record is written to its entry of the
row SRAM when that entry is free and the row search is not using the SRAM, unless it is
late (see below). The entry is ``row[7:0]`` in one-channel mode and
``{channel, row[5:0]}`` in four-channel mode, so the store is a ring of 256 rows, or
four rings of 64. A record that waits for its entry holds back every later record, of
every channel.

In one-channel mode the source can run up to 127 rows ahead of the open row. A record 128
to 255 rows ahead reads as 128 to 1 rows behind it and is late. It is taken and dropped,
not held back by ``la_ready``, so the source must count its own lead. Release 1.1 kept
such a record and allowed a lead of 255 rows. In four-channel mode the source can run up
to a ring of 64 rows ahead of the rows being searched, as in release 1.1. It must also
send the records in the order in which the rows will be searched, since a record waiting
for one channel's entry stops the records of the others.

The row search of row ``r`` of channel ``c`` looks up row ``r+1`` of ``c``:

* the entry is valid and holds row ``r+1``: the record is used and the entry freed;
* the entry is free and the input register holds row ``r+1`` of ``c`` at the edge that
  ends the lookup's request cycle: the record is used from the register, which empties,
  and it is never written. The lookup is made 16 cycles after the row's last beat is
  taken, so a record taken up to 15 cycles after that beat is still used. For a row that
  ends by rule 2 the count starts at the beat that ends it. The lookup is made 15 cycles
  after that beat is taken, however long after the row's last beat it came, so a record
  taken up to 14 cycles after that beat is still used;
* otherwise the record ``DEFAULT_TARGET``, ``DEFAULT_RATIO`` is used and
  ``STATUS.la_missing`` is set. A valid entry that holds another row is left as it is.

Once a channel has opened a row, each record of that channel is judged by its distance
from the channel's open row, ``d = (row - open row) mod 256``, taken on the full 8-bit
row number in both modes. The open row is the channel's last opened row, as the store
holds it. A late record is taken and dropped, and ``STATUS.la_stale`` is set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``d``
     - record
   * - 0
     - late, because the open row already has its QP
   * - 1
     - kept until the open row's search has looked this row up, late after that
   * - 2 to 127
     - kept
   * - 128 to 255
     - late, because the row lies 1 to 128 rows behind the open row

Release 1.1 dropped only ``d = 0``, and ``d = 1`` after the lookup. It kept a record two
or more rows late as one up to a ring early, and used it 256 rows later.

The rule is applied to the record in the input register in every cycle, so a record that
waits there can become late as rows open. Before a channel's first row opens after a core
reset or a channel mode write, records of that channel are kept whatever their row. When
the first row opens, the entry of that row is freed without a flag, because no search
consumes it. If that row's record is still in the input register in the cycle before the
store's open row changes, or arrives later, it is late.

The store's open row changes two edges after the edge at which the row's first beat is
taken, and the window of kept rows moves with it. Intake asserts the row's opening to the
store in the second cycle after that edge, and the store's row register takes it at the
end of that cycle. So a record taken at the same edge as the first beat of row ``r``, or
one cycle later, is first judged against the channel's previous row, and a record taken
two or more cycles later against row ``r``. With a channel's rows in sequence, only the
record of row ``r + 127`` has a different outcome on the two sides of that edge. Counting
from edge 0, at which the first beat of row ``r`` is taken:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - record of row ``r + 127`` taken at
     - judged against
     - outcome
   * - edge 0 or 1, or earlier
     - row ``r - 1``, ``d = 128``
     - late
   * - edge 2 or later
     - row ``r``, ``d = 127``
     - kept

A first beat that ends the open row by rule 2 waits in intake until the banks are clear.
Its row then opens once the banks are clear, whether or not ``CTRL.enable`` is 1, as if
the beat had been taken one edge before the first edge at which ``coef_ready`` is, or
with enable 1 would be, high again, so the store's open row changes at the edge after
that first edge.

Rows of a channel must be numbered without gaps. An entry of a row number that the
channel skips is never looked up, so it stays valid until a core reset or a channel mode
write, and a record waiting for it stops the stream. The same holds for the row after a
discarded row that is not sent again, since no search looks that row up. Both remain
obligations of the source, as in release 1.1.

Row numbers are modulo 256, so the store cannot tell a record 128 rows late from one 128
rows ahead, and takes it as late. A record that comes after the search of the row before
it is therefore dropped with ``STATUS.la_stale`` while its row is no more than 128 rows
behind the open row, and that search has used the default record. Release 1.1 flagged
only a record for the open row or for the row just looked up, and read a record two or
more rows late as one up to a ring early. Sources must deliver each record before the row
search of the row ahead of it.

AHB-Lite slave
--------------

The slave decodes an address phase at a rising ``hclk`` edge where ``hsel``, ``hready`` and
``htrans[1]`` are high. Only word accesses (``hsize`` 2) to word-aligned addresses are
accepted. Each accepted access is passed to the core clock domain by a four-phase
request and acknowledge, and ``hreadyout`` is held low until it completes, 7 to 9
``hclk`` cycles. Write data is taken from ``hwdata`` in the first cycle of the data
phase.

An access ends with ERROR (``hresp`` high for two cycles, ``hreadyout`` low in the first)
and changes nothing when:

* ``hsize`` is not 2, ``haddr[1:0]`` is not 0, or the address is not mapped;
* the core is in reset or sweeping its banks after a core reset;
* it writes a protected register (marked P below; ``CTRL`` only when the write changes
  ``four_channel``) while ``CTRL.enable`` is 1 or ``STATUS.idle`` is 0.

IDLE and BUSY transfers get a zero-wait OKAY response. Outside its own data phases the
slave drives ``hreadyout`` high and ``hresp`` low.

Registers
---------

Addresses are byte offsets. Fields not listed read 0 and ignore writes, and a write to a
read-only register ends OKAY and changes nothing. A bank sweep does not clear ``idle``,
because it touches only the banks, so protected writes can follow each other without a
wait. Every register
and table resets to the value shown on a core reset. Access: RW read and write, RO read
only, W1C write 1 to clear, P protected.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 12 8 38

   * - offset
     - register
     - field
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - 0 ``enable``
     - RW
     - 0
     - intake runs
   * -
     -
     - 1 ``four_channel``
     - RW, P
     - 0
     - four channels, rings of 64
   * - 0x004
     - ``STATUS``
     - 0 ``idle``
     - RO
     - 1
     - no beat in the pipeline and no row search running
   * -
     -
     - 1 ``ready``
     - RO
     - 0
     - the banks are clear after reset, and stays 1 until the next core reset
   * -
     -
     - 8 ``pair_error``
     - W1C
     - 0
     - a pair or a row end broke the rules
   * -
     -
     - 9 ``la_missing``
     - W1C
     - 0
     - a row search used the default record
   * -
     -
     - 10 ``bucket_overflow``
     - W1C
     - 0
     - no candidate kept the bucket within its size
   * -
     -
     - 11 ``row_saturated``
     - W1C
     - 0
     - a row held more than 2^24 - 1 beats
   * -
     -
     - 12 ``la_stale``
     - W1C
     - 0
     - a late lookahead record was dropped
   * - 0x008
     - ``INIT_QP``
     - 5:0
     - RW, P
     - 32
     - a write sets the row QP of every channel
   * - 0x00C
     - ``BUCKET_SIZE``
     - 31:0
     - RW, P
     - 0
     - bucket size in bits
   * - 0x010
     - ``BUCKET_DRAIN``
     - 31:0
     - RW, P
     - 0
     - bits drained from the bucket per row
   * - 0x014
     - ``RATE_NZ``
     - 7:0, 15:8
     - RW, P
     - 0
     - bits per nonzero coefficient, Q4.4, size class 0 and 1
   * - 0x018
     - ``EST_A``
     - 15:0, 31:16
     - RW, P
     - 0
     - bits per nonzero coefficient of the row estimate, Q8.8, class 0 and 1
   * - 0x01C
     - ``EST_B``
     - 15:0, 31:16
     - RW, P
     - 0
     - bits per unit of magnitude over step, Q8.8, class 0 and 1
   * - 0x020
     - ``DEFAULT_TARGET``
     - 31:0
     - RW, P
     - 0
     - bit target used when a record is missing
   * - 0x024
     - ``DEFAULT_RATIO``
     - 15:0
     - RW, P
     - 0x1000
     - ratio used when a record is missing, Q4.12
   * - 0x040 + 4c
     - ``ROW_QP[c]``
     - 5:0
     - RO
     - 32
     - row QP of channel ``c``
   * - 0x050 + 4c
     - ``FULLNESS[c]``
     - 31:0
     - RO
     - 0
     - bucket fullness of channel ``c``
   * - 0x100 + 4q
     - ``THRESHOLD[q]``
     - 15:0
     - RW, P
     - 0
     - quantization threshold of QP ``q``
   * - 0x200 + 4q
     - ``LAMBDA[q]``
     - 15:0
     - RW, P
     - 0
     - Lagrange multiplier of QP ``q``, Q8.8
   * - 0x300 + 4q
     - ``INV_STEP[q]``
     - 15:0
     - RW, P
     - 0
     - inverse quantizer step of QP ``q``, Q0.16

Configuration writes
^^^^^^^^^^^^^^^^^^^^

A write of ``CTRL`` that changes ``four_channel``, or of any ``THRESHOLD`` entry,
discards the open row: its beats, totals, header bits and every candidate 0 block not yet
decided are dropped without a decision, ``pair_error`` or a search (a block received in
part, a first beat held by rule 2 among them, is dropped too, and the next beat taken is
a first beat), and the banks are swept to zero before
``coef_ready`` rises again. A write that changes ``four_channel`` also frees every row
SRAM entry, empties the input register, clears every bucket and sets every channel's
row QP to ``INIT_QP``. A ``CTRL`` write that sets ``enable`` and changes ``four_channel``
together is accepted when it is allowed, and intake starts after the sweep.

A sweep takes 128 cycles, and ``STATUS.idle`` stays 1 through it, so further protected
writes, discarding ones among them, are accepted at once. A discarding write that comes
during a sweep starts a sweep of its own when the running one ends. With ``enable`` 1,
``coef_ready`` is therefore high again at most 270 ``clk`` cycles after the data phase of
the last discarding write ends (128 cycles after a lone one).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests on one resource
     - outcome
   * - updates to one bin, one to four cycles apart
     - every update lands; the bin holds the sum of all of them
   * - row search and a lookahead write on the row SRAM
     - the search goes first: the write is held back in the lookup's request cycle and
       the cycle after it, and in a cycle in which a row opens in the store, so with the
       input register full ``la_ready`` can stay low two cycles past a lookup and one
       past a row opening; the write follows
   * - a lookahead record for the row being looked up, in the input register
     - forwarded to the search, see *Lookahead record*
   * - a lookahead record and a ``CTRL`` write that changes ``four_channel``
     - a record taken from the write's address phase to its response is either emptied
       with the input register and the row SRAM's entries, or kept in the new mode
   * - a table write against a reader
     - cannot occur: the write is refused with ERROR unless ``enable`` is 0 and ``idle`` is 1
   * - a W1C write and a new event on one status bit in the same cycle
     - the bit is set
   * - a core reset during an AHB access
     - the access ends with ERROR, or with OKAY if the core had completed it first;
       either way the reset then clears the configuration
   * - a fabric reset during an AHB write
     - the write to the core happens whole or not at all; the address and data
       registers keep their values through the reset
   * - an address phase in the first ``hclk`` cycle after ``hresetn`` rises
     - taken, and its data phase is stretched until the bridge leaves reset

Resets
------

A core reset (``rst_n`` low) clears every ``clk`` register, the configuration and tables,
the bucket state, the row QPs and every row SRAM entry's valid bit. After release the
eight banks are swept to zero, 128 cycles, and ``STATUS.ready`` then rises. Until then
``coef_ready`` is low and a core access over AHB ends with ERROR. ``la_ready`` rises a few
cycles after the reset ends, since records go to the row SRAM and not to the banks, and
in ``test_mode``, where the pin resets the logic directly, in the first cycle after
``rst_n`` rises. The
fabric side keeps running and answers every access.

A fabric reset (``hresetn`` low) clears the bridge's control state. The core keeps its
configuration and keeps processing. An access pending at the reset completes whole or
not at all. ``hreadyout`` is high while ``hresetn`` is low, at the latest from the first
``hclk`` edge of the reset.

No port takes a transfer while the logic behind it is in reset. ``coef_ready`` and
``la_ready`` fall in the same cycle that ``rst_n`` falls.

In ``test_mode`` both reset synchronizers are bypassed, so the pins reset the logic
directly.
