Integration notes
=================

``rcmd`` is a flat ASAP7 hard macro of 187.866 x 134.19 um. It takes coefficients and
block descriptors from the transform stage on its west edge and lookahead records on its
north edge, hands decisions and row QPs east, and is configured over AHB-Lite from the
south, where its clocks, resets and scan ports also enter. It comes in two speed grades
from one RTL and one floorplan: 1.0 GHz, and 1.1 GHz (a 909 ps core clock). Everything
here can be read from the views and checked against them. Figures that move when the layout is rebuilt
stand in *Figures* at the end, each with the run that made it.

Views
-----

``make views`` writes the 1.0 GHz grade's set into ``build/flow/pnr/final``, and
``make views GRADE=1100`` the 1.1 GHz grade's into ``build/grade_1100/flow/pnr/final``.
The two abstracts are the same file byte for byte, and so are those of every release
since 1.0 (SHA-256 ``52a2b60c17c1f57c...``, kept in ``views/``), so one LEF serves both
grades and the floorplan of a chip does not change with the grade or the release:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - file
     - view
     - note
   * - ``rcmd.gds``
     - layout
     - the nine SRAMs are empty cells named ``fakeregfile_128x64`` and
       ``fakeram_256x64``, because the kit has no layout for them; merge theirs at the
       chip level
   * - ``rcmd.lef``
     - abstract
     - outline, pins, and an obstruction over the whole outline on every layer up to M9
   * - ``rcmd_ss.lib``
     - timing, SS
     - library ``rcmd_ss``, 0.63 V, 100 C
   * - ``rcmd_ff.lib``
     - timing, FF
     - library ``rcmd_ff``, 0.77 V, 0 C
   * - ``rcmd.v``
     - netlist
     - flat, with the scan chains stitched and the SRAMs as the kit's macros
   * - ``rcmd.spef``
     - parasitics
     - of the routed layout; one set of RC rules serves both corners
   * - ``rcmd_func.sdc``, ``rcmd_shift.sdc``
     - constraints
     - functional and scan-shift modes, as timed on the layout
   * - ``rcmd.def``
     - layout database
     - kept for the block's sign-off configuration

Each Liberty model is written in a session that loads its own corner only, from the
functional constraints of its grade. The model's tables carry no OCV derate. The input driver
is left out, so that the chip's driver is not counted twice. The arcs are measured
from the clock pins and include the block's clock tree. The tree also appears by itself,
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and ``hclk``.

The two constraint files source nothing and read no other file. Each port budget in
them counts from a register near the mean clock arrival (``-reference_pin``), and the
SRAM derates name the kit's SRAM libraries. They serve timing of ``rcmd.v`` with
``rcmd.spef`` inside the chip. A chip that times the block through its Liberty models
uses the budgets of *Ports and timing* instead.

Placement
---------

The block is placed unrotated (R0). A mirrored or rotated block would put its pins on
edges that face the wrong neighbours. The outline is 3,479 sites of 0.054 um by 497 rows
of 0.27 um, so it sits on the chip's row grid.

.. list-table:: Pins, from the die's lower-left corner
   :header-rows: 1
   :widths: 10 60 10 20

   * - edge
     - ports, in order along the edge
     - layer
     - span, um
   * - west
     - ``coef_data[127:64]`` (lanes 7 to 4), then ``blk_size``, ``blk_satd``,
       ``blk_row_end``, ``blk_row``, ``blk_mode``, ``blk_hdr_bits``, ``blk_channel``,
       ``blk_cand``, ``coef_last``, ``coef_ready``, ``coef_valid``, then
       ``coef_data[63:0]`` (lanes 3 to 0), south to north
     - M4
     - y 2.51 to 131.68
   * - north
     - ``la_valid``, ``la_ready``, ``la_data[0]`` to ``la_data[63]``, west to east,
       over the row SRAM
     - M5
     - x 152.51 to 185.44
   * - east
     - ``md_cost[31:0]``, ``md_mode``, ``md_row_end``, ``md_winner``, ``md_valid``, then
       ``rq_qp``, ``rq_row``, ``rq_channel``, ``rq_valid``, south to north
     - M4
     - y 2.70 to 86.75
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[i]`` and ``scan_out[i]`` in pairs, ``rst_n``,
       ``clk`` at the centre (x 93.948), ``hresetn``, ``hclk``, then the AHB-Lite ports
       from ``hsel`` to ``hresp``, west to east
     - M5
     - x 3.47 to 185.24

Every signal pin is 0.024 um wide and 0.084 um deep, on M4 or M5, so the chip reaches
them with M7 or below. The supply pins are described under *Power*. The block needs no
halo of its own. It keeps its rows 2.16 um inside the die, and we suggest that the chip
keeps its cells the same 2.16 um outside, which leaves room for the neighbours' port
buffers and the pin escapes.

Nothing of the chip may route over the block on M1 to M9. Signals inside use M2 to M7
(the clock tree M4 to M7), and the supply grid has M1 and M2 rails, straps on M5, M6
and M7, and a mesh on M8 and M9. The abstract therefore blocks every layer up to M9. The
top layer, Pad, is free over the block, and reaches the supply pins through V9.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the M9 straps
of its mesh, vertical, 1.6 um wide, each net every 21.6 um, from y 2.151 to y 132.039:

.. list-table::
   :header-rows: 1

   * - net
     - strap centres, x in um
   * - ``VSS``
     - 4.16 + 21.6 k, k = 0 to 8 (4.16 to 176.96, nine straps)
   * - ``VDD``
     - 14.96 + 21.6 k, k = 0 to 7 (14.96 to 166.16, eight straps)

The chip joins them from Pad straps through V9. The block's M8 straps lie at the same
offsets in y (``VSS`` at 4.16 + 21.6 k, ``VDD`` at 14.96 + 21.6 k, k = 0 to 5), and Pad
straps of each net over those, or denser, feed every M9 strap along its length. That
matters because the block's static drop was measured with the whole of every M9 pin held
at the ideal supply.

The specification allows a static drop of 3% on each rail at the workload's power. The
block's drop from its pins to its cells is in *Figures*. Drops of the levels add, so
if the chip holds the whole path from its bumps to the block's cells to the same 3%, its
feed to these pins gets what is left, about 1.3% on ``VDD`` and 1.2% on ``VSS`` (9.1 and
8.6 mV at the typical 0.7 V).

Ports and timing
----------------

The specification's budgets hold at the ports in the functional mode, at SS with 5% OCV
for setup and at FF for hold. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``coef_*``, ``blk_*`` (west)
     - clk
     - 450 ps
     - 400 ps (``coef_ready``)
   * - ``la_*`` (north)
     - clk
     - 550 ps
     - 400 ps (``la_ready``)
   * - ``md_*``, ``rq_*`` (east)
     - clk
     -
     - 400 ps
   * - AHB-Lite, with ``hresetn`` (south)
     - hclk
     - 1000 ps
     - 1000 ps
   * - ``scan_in``, ``scan_out`` (south)
     - clk
     - 40% of the period: 400 ps, 363.6 ps at 909 ps
     - the same
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     -
   * - ``rst_n``
     -
     - bounded at one core period
     -

The budgets count from the mean clock arrival at the block's registers, which is where
the neighbours on the same clock taps have their registers too. The Liberty models fold
the block's insertion delay into their arcs instead, measured from the ``clk`` and
``hclk`` pins. At the chip level the two agree when the tree reaches the block's clock
pins earlier than the neighbours' registers by the block's insertion delay. A tree
builder that takes the models' clock tree arcs as the pins' insertion delay balances
them that way. A tree that reaches the block's pins at the same time as the neighbours'
registers loses the insertion delay on the outputs for setup and on the inputs for hold,
and the ports then fail (*Figures*).

``make check-views`` times the delivered models of a grade this way. It builds a bare top with one
``rcmd`` and every port on a top port of the same name, puts the budgets on virtual
clocks of the neighbours, and gives those clocks as source latency the midpoint of the
earliest and latest register arrival that the model reports behind a ``BUFx2`` driver on
the clock pin. Setup is timed at SS with ``rcmd_ss.lib`` and hold at FF with
``rcmd_ff.lib``, each in its own scene. Where the sign-off report names an output, the
figure at that port is compared with the block's sign-off, timed as sign-off times it.
Sign-off counts the budget from one register near the mean arrival, at that register's
late arrival for setup and its early one for hold, both with 5% OCV, and applies the
same OCV to the launch path. The comparison therefore puts the block's OCV on the
model's arcs and gives the neighbours' clocks that register's derated arrival, which
the sessions that write the models record beside them (``view_reference_slow.tsv`` and
``view_reference_fast.tsv`` in the flow's reports). Without that, the check compared a
model without OCV, counted from the midpoint, with the derated sign-off, and at
``la_ready`` the two differences (32 ps on the launch, 26 ps on the capture) left the
model 5.6 ps above sign-off. With it the model reads 2.7 ps below (*Figures*).

The inputs' setup and hold arcs in the model take no derate, so inputs are compared as
before, without OCV and from the midpoint. The recovery and removal checks of
``hresetn`` become plain setup and hold arcs in the model, beside that port's other
checks, so there the model's figure can only be compared as a bound. The sign-off
counts them from the register pin nearest the mean arrival, with that pin's early or
late arrival as the check needs, and this pin can stand anywhere in the model's range
of register arrivals. In release 1.0 the sign-off's removal of ``hresetn`` at FF counted
from an arrival of 85.4 ps, 8.0 ps before the model's midpoint of 93.4 ps, and read
18.2 ps where the model read 28.1 ps. The check therefore allows the model's figure to
stand above the sign-off's by 5 ps plus half the model's spread (5.8 to 14.3 ps at FF,
by clock and grade). An integrator who wants the block's own margin on ``hresetn`` takes
the sign-off's figure.

``rst_n`` has a bound of one core period (1000 ps, or 909 ps at the 1.1 GHz grade), not a
budget. Its figure from the model counts the insertion delay of the registers behind
it, which the block's bound leaves out, so it overstates the margin by about that delay.

Clocks
------

``clk`` (1.0 GHz, or 1.1 GHz at that grade) enters at the centre of the south edge and
``hclk`` (500 MHz at both grades) beside it. The clocks are asynchronous to each other
and only the bridge crosses between them, through its synchronizers, so the chip
declares them asynchronous. The block's constraints bound those crossings at one core
period, and so the two clock gates whose enables take a qualified word of the other
clock (``reg_addr`` into the table-address gate, ``held_error`` into the bridge's
read-data gate) and ``scan_in`` into the ``hclk`` flops that start some chains. A top
that times the models bounds ``scan_in`` into ``hclk`` captures the same way.

The specification caps the core clock's insertion delay at 350 ps to every flop and SRAM
clock pin at SS, with skew within 80 ps, so that the block matches the transform and
entropy-coding partitions on the same taps. The port budgets rest on that sharing. The
block's ``clk`` pin is driven from the same tap as those neighbours, and their registers
see the clock at the block's mean register arrival, give or take the spread of its port
registers. Insertion delays as the models give them, the sign-off means and the skews
are in *Figures*.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - ``rst_n``
     - asynchronous, at any time; ``coef_ready`` and ``la_ready`` fall in the same cycle
     - synchronously to ``clk``, through the block's two-flop synchronizer in the
       functional mode; the pin is bounded at 1000 ps
   * - ``hresetn``
     - asynchronous, at any time; ``hreadyout`` is high while it is low, at the latest
       from the first ``hclk`` edge of the reset
     - synchronously to ``hclk``, as AMBA expects; timed as an AHB-Lite input against
       ``hclk`` with the 1000 ps budget

Each reset acts on its own domain only (the interface, *Resets*). After a core reset the
block sweeps its banks for 128 cycles, and software waits for ``STATUS.ready`` before
streaming coefficients.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, 13,851 flops in all, the 96
spare flops among them: chains 0 to 10 hold 866 flops and chains 11 to 15 hold 865.
Chains 10 to 15 hold the ``hclk`` flops, which come first in a chain, and pass to ``clk``
flops through one lockup latch (``DLLx1``) each. The chains are put in clock-leaf order
after the tree, so the share of ``hclk`` flops differs between the grades:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - of them on ``hclk``, 1.0 GHz
     - of them on ``hclk``, 1.1 GHz
     - lockup latches
     - inversion
   * - 0 to 9
     - 866
     - 0
     - 0
     - 0
     - no
   * - 10
     - 866
     - 45
     - 18
     - 1
     - no
   * - 11 to 15
     - 865
     - 19, 14, 7, 2, 15
     - 27, 12, 23, 13, 9
     - 1 each
     - yes

ASAP7's scan flop has only an inverting output, so a chain of odd length inverts. After
865 shifts ``scan_out[11]`` to ``scan_out[15]`` show the complement of the bit that
entered at ``scan_in``, and after 866 shifts ``scan_out[0]`` to ``scan_out[10]`` show the
bit itself. Release 2.0's chains were 865 flops each and all inverted. The eleven flops
more are the size bits that the beat and block descriptors now carry (*Interface mends*).
The lengths and inversions come from tracing the netlist (``scripts/scan_chains.py``,
which ``make scan-sim`` runs).

A tester shifts at up to 100 MHz on both clocks with ``test_mode`` and ``scan_en`` high
and both resets held released; a reset held low stops the two chains that pass through
the synchronizers. The clocks are driven in phase, and the lockup latches cover ``hclk``
arriving up to half a period early. The scan-shift constraints give every port 40% of
the 10 ns period, in and out. In the functional mode ``test_mode`` and ``scan_en`` are
held low.

Lookahead row numbers
---------------------

Row numbers on ``blk_row``, ``la_data[55:48]`` and ``rq_row`` run modulo 256, and a
channel's rows must be numbered without gaps. The row store is a ring of 256 rows in
one-channel mode and four rings of 64 in four-channel mode. From release 1.2 on, a record
is judged by its distance ``d = (record row - open row) mod 256`` from its channel's open
row: with ``d`` from 128 to 255 it is late, is dropped and sets ``STATUS.la_stale``, as a
record for the open row always was. So the lookahead source may run up to 127 rows ahead
in one-channel mode (about two 8Kp60 frames of 68 CTU rows) and up to a ring of 64 in
four-channel mode, and no further. A one-channel source must count its own lead, because
a record 128 to 255 rows ahead is dropped and not held back. Release 1.1 allowed 255 rows
in one-channel mode, and kept a record two or more rows late as the record of a row up to
a ring ahead, to be used 256 rows later. The record of row r + 1 must be taken at the
latest 15 cycles after the last beat of row r, when the row search of row r looks it up.
If row r ends by rule 2, the limit is 14 cycles after the first beat of the next row is
taken. The window moves two clock edges after a row's first beat is taken (the interface,
*Lookahead record*). In four-channel mode the source also sends records in the order in
which the rows will be searched. Rows that skip numbers, and the row after a discarded
row that is not sent again, remain the source's to avoid.

Speed grades
------------

The two grades share the RTL, the outline, the pins, the power grid, the abstract, the
port budgets in time, ``hclk`` at 500 MHz and the scan chains' structure. They differ in
the core period and what follows it:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk`` period
     - 1000 ps
     - 909 ps
   * - crossings, the two gate enables, ``scan_in`` into ``hclk`` flops, ``rst_n``
     - bounded at 1000 ps
     - bounded at 909 ps
   * - scan ports' functional budget (40% of the period)
     - 400 ps
     - 363.6 ps
   * - views
     - ``build/flow/pnr/final``
     - ``build/grade_1100/flow/pnr/final``
   * - insertion delay, power, port timing of the models
     - see *Figures*
     - see *Figures*

Each grade's Liberty models, netlist, SPEF, GDS and constraints come from its own layout
and must be used together. The LEF is one file for both. A chip that changes grade
changes its views and its timing constraints on the block, and keeps its floorplan.

Since release 1.0 the 1.0 GHz grade was laid out again (run record *Release 1.1
closure*), because the SRAMs' setup and hold checks now carry their derate and the paths
into the two gate enables and from ``scan_in`` into ``hclk`` flops are bounded at every
grade. Its abstract is unchanged. At the ports, through the models, the worst setup at SS
and hold at FF moved as follows (ps, release 1.0 then release 1.1):

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at FF
   * - coefficients
     - 115.8 to 111.6
     - 42.8 to 46.3
   * - descriptors
     - 81.4 to 89.5
     - 44.8 to 38.5
   * - ``coef_ready``
     - 172.2 to 208.1
     - 110.7 to 122.4
   * - lookahead
     - 133.0 to 156.9
     - 42.0 to 49.8
   * - ``la_ready``
     - 242.2 to 180.7
     - 120.0 to 128.7
   * - decisions
     - 288.6 to 315.7
     - 70.3 to 65.8
   * - row QP
     - 328.2 to 325.2
     - 66.7 to 48.8
   * - AHB-Lite inputs
     - 582.2 to 586.2
     - 28.1 to 25.8
   * - AHB-Lite outputs
     - 635.7 to 596.9
     - 54.6 to 53.0
   * - scan inputs
     - 268.4 to 312.3 (bounded now)
     - 35.3 to 34.4
   * - scan outputs
     - 261.5 to 268.4
     - 57.2 to 57.0

``la_ready`` lost 61.5 ps of setup, because the core reset's branch to its output gate now
passes a delay cell that repair placed (``HB1xp67``, 105 ps at SS), but it keeps 180.7 ps.
Through the models every port meets its budget at both grades, with at least 70 ps of
setup and 24 ps of hold.

Release 2.0
-----------

Release 2.0 takes the place of release 1.2 at both grades, with nothing to change on the
chip's side. Its function, registers, workload rate and lookahead rules are release
1.2's, and its abstract is release 1.2's file byte for byte, so the floorplan, the pins,
their order and the supply straps stay. Its layouts are new: both grades were laid out
again from sources that hold ECO 1's rule, with 48 islands of spare cells over the core
(*Spare cells*). The Liberty models therefore moved at nearly every pin, as a new layout's
do. ``make compare-views`` lists them against release 1.2's table in ``views/``. Of the
884 pin and corner pairs, 845 moved by more than 0.5 ps at 1.0 GHz (201 by more than
20 ps, 22 by more than 50 ps) and 848 at 1.1 GHz (179 and 15), in the closure build (run
record *Release 2.0 closure*). The worst setup at SS and hold at FF of each port group through the models moved as
follows (ps, release 1.2 then release 2.0):

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS, 1.0 GHz
     - hold at FF, 1.0 GHz
     - setup at SS, 1.1 GHz
     - hold at FF, 1.1 GHz
   * - coefficients
     - 111.6 to 97.3
     - 46.3 to 34.7
     - 78.0 to 59.8
     - 37.6 to 38.8
   * - descriptors
     - 89.5 to 91.2
     - 38.5 to 34.0
     - 70.7 to 70.2
     - 34.1 to 36.4
   * - ``coef_ready``
     - 208.1 to 219.5
     - 122.4 to 119.2
     - 167.0 to 159.2
     - 101.9 to 127.1
   * - lookahead
     - 156.9 to 154.0
     - 49.7 to 40.4
     - 81.9 to 71.6
     - 41.2 to 34.4
   * - ``la_ready``
     - 180.7 to 130.6
     - 128.6 to 114.8
     - 173.5 to 195.4
     - 67.4 to 65.1
   * - decisions
     - 315.7 to 324.2
     - 65.8 to 54.0
     - 165.6 to 174.2
     - 65.3 to 50.0
   * - row QP
     - 325.2 to 330.0
     - 48.8 to 53.3
     - 252.3 to 239.0
     - 54.1 to 65.5
   * - AHB-Lite inputs
     - 586.2 to 596.0
     - 25.8 to 27.2
     - 600.5 to 596.1
     - 24.2 to 24.0
   * - AHB-Lite outputs
     - 596.9 to 669.8
     - 53.0 to 52.0
     - 677.8 to 628.0
     - 56.0 to 54.6
   * - scan inputs
     - 312.3 to 332.3
     - 34.4 to 27.8
     - 268.9 to 276.7
     - 35.4 to 36.7
   * - scan outputs
     - 268.4 to 283.8
     - 57.0 to 56.3
     - 218.7 to 258.2
     - 57.8 to 60.3

Through the models every port meets its budget at both grades, with at least 59.8 ps of
setup and 24.0 ps of hold. The largest loss is ``la_ready``'s setup at 1.0 GHz, 50.1 ps,
which keeps 130.6 ps of its 400 ps budget.

At 1.0 GHz release 2.0 timed ``scan_in[14]`` against ``clk``, because its chain 14 held
no ``hclk`` flop. The netlist, SPEF, GDS and constraints of a grade replace release 1.2's
together with its models.

Interface mends
---------------

The current layouts take the place of release 2.0's at both grades, again with nothing to
change on the chip's side: the abstract is release 1.2's file byte for byte, and the die,
pins, pin order and supply straps stay. Three rules of the interface that release 2.0
broke hold now, and a driver that worked around them can stop doing so:

* an access that a core reset meets ends with ERROR, or with OKAY and the register's
  value if the core had completed it first (release 2.0 could return 0, and a refused
  write could end OKAY);
* a bank sweep leaves ``STATUS.idle`` at 1, so protected writes after a discarding write
  are accepted at once. ``coef_ready`` is high again at most 270 ``clk`` cycles after the
  last discarding write, with ``enable`` 1 (the interface, *Configuration writes*);
* ``STATUS.pair_error`` is set for a pair whose sizes differ within one size class, a
  4x4 with an 8x8 or a 16x16 with a 32x32.

The block and beat descriptors now carry the whole ``blk_size``, so the block holds 11
flops more and the scan chains changed length and inversion (*Scan*). A tester's shift
patterns must follow the new chain table. Both grades were laid out again from the
mended sources with the same floorplan, grid, spare islands and clock settings, so the
Liberty models, netlist, SPEF and GDS are new. The worst setup at SS and hold at FF of
each port group through the models, release 2.0 then now (ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS, 1.0 GHz
     - hold at FF, 1.0 GHz
     - setup at SS, 1.1 GHz
     - hold at FF, 1.1 GHz
   * - coefficients
     - 97.3 to 95.1
     - 34.7 to 39.9
     - 59.8 to 101.4
     - 38.8 to 40.1
   * - descriptors
     - 91.2 to 87.0
     - 34.0 to 38.0
     - 70.2 to 83.4
     - 36.4 to 36.3
   * - ``coef_ready``
     - 219.5 to 295.5
     - 119.2 to 100.5
     - 159.2 to 180.3
     - 127.1 to 104.6
   * - lookahead
     - 154.0 to 163.5
     - 40.4 to 37.4
     - 71.6 to 80.0
     - 34.4 to 45.2
   * - ``la_ready``
     - 130.6 to 210.3
     - 114.8 to 57.3
     - 195.4 to 200.7
     - 65.1 to 92.3
   * - decisions
     - 324.2 to 225.0
     - 54.0 to 59.2
     - 174.2 to 237.0
     - 50.0 to 62.9
   * - row QP
     - 330.0 to 322.1
     - 53.3 to 54.0
     - 239.0 to 222.2
     - 65.5 to 52.0
   * - AHB-Lite inputs
     - 596.0 to 540.6
     - 27.2 to 22.6
     - 596.1 to 596.0
     - 24.0 to 24.6
   * - AHB-Lite outputs
     - 669.8 to 636.0
     - 52.0 to 52.3
     - 628.0 to 651.6
     - 54.6 to 53.6
   * - scan inputs
     - 332.3 to 323.1
     - 27.8 to 29.1
     - 276.7 to 266.7
     - 36.7 to 32.8
   * - scan outputs
     - 283.8 to 254.9
     - 56.3 to 57.0
     - 258.2 to 268.9
     - 60.3 to 57.2

Through the models every port meets its budget at both grades, with at least 80.0 ps
of setup and 22.6 ps of hold. The 1.0 GHz setup figure of the AHB-Lite inputs is now
``hresetn``'s recovery through the models, a bound. ``make compare-views`` lists 847 pin
and corner pairs that moved by more than 0.5 ps against release 1.2's table at 1.0 GHz and
850 at 1.1 GHz.

Spare cells
-----------

The block holds 48 islands of 22 spare cells (1,056 cells), named ``spare_`` with the
island's column and row, for later fixes in the metal and via layers. They sit inside the
block's own rows and are in its GDS, netlist and SPEF. Their spare flops are on the scan
chains and the clock tree, so they count in the chain lengths, the insertion delay and
the power, and their clock gates have open outputs. A later metal-only ECO release keeps
the abstract, every cell and its place and the fill, and changes only wires and vias, so
the chip takes it as new views and a new GDS of the block with the same floorplan.

Estimates
---------

The SRAMs' timing and power views are typical only. Every figure on a path through an
SRAM is therefore an estimate, though no port path passes through one. The power on the
workload, most of it the SRAMs', and so the static IR drop are estimates too, as is the
share of the IR budget left for the feed. The SRAMs are also black boxes in the block's
DRC and LVS.

Figures
-------

The layouts are those of the mended sources' record run, whose sign-off figures are the
recorded rows and which the release run rebuilt from a fresh clone (run records
*Interface mends on new layouts* and *Interface mends, release run*). The views check
figures come from the same build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - die
     - 187.866 x 134.19 um
     - the same
   * - static IR drop, ``VDD`` / ``VSS``, typical corner, pins ideal (estimate)
     - 1.68% (11.8 mV) / 1.76% (12.3 mV)
     - 1.86% (13.0 mV) / 1.95% (13.6 mV)
   * - power on the workload, typical corner (estimate)
     - 63.4 mW, 52.7 mW of it in the SRAMs
     - 69.8 mW, 57.8 mW of it in the SRAMs
   * - ``clk`` register arrival in the models behind a ``BUFx2`` driver, SS / FF
     - 246.0 to 289.3 ps / 138.2 to 168.9 ps
     - 250.6 to 295.2 ps / 142.8 to 173.6 ps
   * - ``hclk`` register arrival in the models, SS / FF
     - 170.8 to 188.7 ps / 94.0 to 104.7 ps
     - 159.5 to 177.3 ps / 87.0 to 100.7 ps
   * - mean register arrival in sign-off, ``clk`` SS / FF
     - 268.0 / 154.0 ps
     - 273.5 / 156.6 ps
   * - mean register arrival in sign-off, ``hclk`` SS / FF
     - 179.5 / 99.1 ps
     - 168.4 / 92.9 ps
   * - latest ``clk`` insertion with SRAM clock pins, SS, limit 350 ps
     - 304.0 ps
     - 310.3 ps
   * - skew among all ``clk`` sinks with SRAM pins, SS, limit 80 ps
     - 25.1 ps (sign-off, flops only: 24.4 ps)
     - 26.7 ps (27.8 ps)
   * - farthest port register from the mean arrival, SS, ``clk`` / ``hclk``
     - -10.2 / -2.6 ps
     - -8.9 / +4.6 ps
   * - outputs compared with sign-off, sign-off / models
     - ``la_ready`` setup 208.6 / 201.9 ps (CRPR credit 12.7 ps), ``hrdata[20]`` hold
       52.1 / 52.7 ps
     - ``coef_ready`` setup 181.5 / 175.2 ps (CRPR credit 14.1 ps), ``hrdata[2]`` hold
       53.8 / 54.4 ps
   * - ``hresetn`` removal at FF, sign-off / models (a bound)
     - 17.1 / 27.2 ps
     - 19.6 / 30.3 ps
   * - ports counted from the clock pins instead of the register arrival
     - setup -57.4 ps (``la_ready``) at SS, hold -124.5 ps (``scan_in[7]``) at FF
     - setup -92.6 ps (``coef_ready``) at SS, hold -125.4 ps (``scan_in[6]``) at FF

An output's figure through the models may lie below sign-off's by its worst path's CRPR
credit, since a model cannot carry the credit that sign-off takes for the clock path that
the launching register shares with the budget register. The chip's own timing of the
block through its models is therefore pessimistic by up to that credit at an output.

.. list-table:: Slack at the ports through the models, in ps (views check)
   :header-rows: 1

   * - group
     - edge
     - budget
     - 1.0 GHz setup at SS
     - 1.0 GHz hold at FF
     - 1.1 GHz setup at SS
     - 1.1 GHz hold at FF
   * - coefficients
     - west
     - 450
     - 95.1 (``coef_valid``)
     - 39.9 (``coef_valid``)
     - 101.4 (``coef_valid``)
     - 40.1 (``coef_data[81]``)
   * - descriptors
     - west
     - 450
     - 87.0 (``blk_row[6]``)
     - 38.0 (``blk_satd[7]``)
     - 83.4 (``blk_row[4]``)
     - 36.3 (``blk_hdr_bits[2]``)
   * - ``coef_ready``
     - west
     - 400
     - 295.5
     - 100.5
     - 180.3
     - 104.6
   * - lookahead
     - north
     - 550
     - 163.5 (``la_data[55]``)
     - 37.4 (``la_data[57]``)
     - 80.0 (``la_data[14]``)
     - 45.2 (``la_data[52]``)
   * - ``la_ready``
     - north
     - 400
     - 210.3
     - 57.3
     - 200.7
     - 92.3
   * - decisions
     - east
     - 400
     - 225.0 (``md_cost[2]``)
     - 59.2 (``md_cost[26]``)
     - 237.0 (``md_valid``)
     - 62.9 (``md_cost[26]``)
   * - row QP
     - east
     - 400
     - 322.1 (``rq_qp[3]``)
     - 54.0 (``rq_channel[1]``)
     - 222.2 (``rq_valid``)
     - 52.0 (``rq_row[0]``)
   * - AHB-Lite inputs
     - south
     - 1000
     - 540.6 (``hresetn``, recovery)
     - 22.6 (``hwdata[17]``)
     - 596.0 (``hsize[1]``)
     - 24.6 (``hwdata[16]``)
   * - AHB-Lite outputs
     - south
     - 1000
     - 636.0 (``hreadyout``)
     - 52.3 (``hrdata[17]``)
     - 651.6 (``hreadyout``)
     - 53.6 (``hrdata[2]``)
   * - scan inputs
     - south
     - 400 / 363.6
     - 323.1 (``scan_in[3]``)
     - 29.1 (``scan_in[7]``)
     - 266.7 (``scan_in[7]``)
     - 32.8 (``scan_in[6]``)
   * - scan outputs
     - south
     - 400 / 363.6
     - 254.9 (``scan_out[13]``)
     - 57.0 (``scan_out[0]``)
     - 268.9 (``scan_out[15]``)
     - 57.2 (``scan_out[1]``)
   * - ``rst_n``
     - south
     - bound 1000 / 909
     - 1016.0 (overstated, see *Ports and timing*)
     -
     - 887.1 (overstated)
     -
