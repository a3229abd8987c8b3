Integration notes
=================

``rcmd`` is a flat ASAP7 hard macro of 187.866 x 134.19 um. It takes coefficients and
block descriptors from the transform stage on its west edge and lookahead records on its
north edge, hands decisions and row QPs east, and is configured over AHB-Lite from the
south, where its clocks, resets and scan ports also enter. Everything here can be read
from the views and checked against them. Figures that move when the layout is rebuilt
stand in *Figures* at the end, each with the run that made it.

Views
-----

``make views`` writes the set into ``build/flow/pnr/final``:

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
functional constraints with 5% OCV and the doubled derate on the SRAMs. The input driver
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
     - 400 ps
     - 400 ps
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     -
   * - ``rst_n``
     -
     - bounded at 1000 ps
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

``make check-views`` times the delivered models this way. It builds a bare top with one
``rcmd`` and every port on a top port of the same name, puts the budgets on virtual
clocks of the neighbours, and gives those clocks as source latency the midpoint of the
earliest and latest register arrival that the model reports behind a ``BUFx2`` driver on
the clock pin. Setup is timed at SS with ``rcmd_ss.lib`` and hold at FF with
``rcmd_ff.lib``, each in its own scene. Where the sign-off report names a port, the
figure at that port is compared with the block's sign-off, which counts from the
mean arrival of its registers in the routed layout. In the release run the figures for
``coef_ready`` (output setup) and ``hrdata[26]`` (output hold) agree within 4 ps. The recovery and removal checks of ``hresetn`` become
plain setup and hold arcs in the model, beside that port's other checks, so there the
model's figure can only be compared as a bound. The sign-off counts them from the
register pin nearest the mean arrival, with that pin's early or late arrival as the
check needs, and this pin can stand anywhere in the model's range of register
arrivals. In the release run the sign-off's removal of ``hresetn``
at FF counted from an arrival of 85.4 ps, 8.0 ps before the model's midpoint of
93.4 ps, and read 18.2 ps where the model reads 28.1 ps. The check therefore allows the
model's figure to stand above the sign-off's by 5 ps plus half the model's spread (10.6 ps
for ``hclk`` at FF). An integrator who wants the block's own margin on ``hresetn`` takes
the sign-off's figure.

``rst_n`` has a bound of one core period, not a budget. Its figure from the model counts
the insertion delay of the registers behind it, which the block's bound leaves out,
so it overstates the margin by about that delay.

Clocks
------

``clk`` (1.0 GHz) enters at the centre of the south edge and ``hclk`` (500 MHz) beside
it. The clocks are asynchronous to each other and only the bridge crosses between them,
through its synchronizers, so the chip declares them asynchronous. The block's
constraints bound those crossings at one core period.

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
     - asynchronous, at any time; ``hreadyout`` is high while it is low
     - synchronously to ``hclk``, as AMBA expects; timed as an AHB-Lite input against
       ``hclk`` with the 1000 ps budget

Each reset acts on its own domain only (the interface, *Resets*). After a core reset the
block sweeps its banks for 128 cycles, and software waits for ``STATUS.ready`` before
streaming coefficients.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, each of 859 flops, 13,744 in
all. Five of them pass from ``hclk`` flops to ``clk`` flops through one lockup latch
(``DLLx1``) each:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - of them on ``hclk``
     - lockup latches
     - inversion
   * - 0 to 9, 14
     - 859
     - 0
     - 0
     - yes
   * - 10, 11, 12, 13, 15
     - 859
     - 3, 38, 11, 34, 16
     - 1 each
     - yes

Every chain inverts, because ASAP7's scan flop has only an inverting output and 859 is
odd. After 859 shifts ``scan_out`` shows the complement of the bit that entered at
``scan_in``.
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
one-channel mode and four rings of 64 in four-channel mode, so the lookahead source may
run up to a ring ahead of the rows being searched (255 rows in one-channel mode), and no
further. The record of row r + 1 must be taken at the latest 15 cycles after the last
beat of row r, when the row search of row r looks it up. Because of the wrap, a record
more than one row late reads as the record of a row up to a ring ahead, and waits in its
entry to be used for that row. In four-channel mode the source also sends records in
the order in which the rows will be searched (the interface, *Lookahead record*).

Speed grades
------------

These notes are for the 1.0 GHz grade, whose views are those of release 1.0. The 1.1 GHz
grade (909 ps) keeps the outline, pins and budgets, and is not handed off yet. At 909 ps
the two clocks' edges come as close as 1 ps, so a top that times the grade's models
bounds ``scan_in`` into ``hclk`` captures by one core period, as the block's own
constraints do. Some chains start in ``hclk`` flops, and their scan inputs are otherwise
timed against that picosecond. The views check does the same at the grade
(specification, *1.1 GHz speed grade*).

Estimates
---------

The SRAMs' timing and power views are typical only. Every figure on a path through an
SRAM is therefore an estimate, though no port path passes through one. The power on the
workload, most of it the SRAMs', and so the static IR drop are estimates too, as is the
share of the IR budget left for the feed. The SRAMs are also black boxes in the block's
DRC and LVS.

Figures
-------

The layout is that of the release run (``build/signoff/rcmd`` of a fresh clone of
commit 78abe75, SIGNOFF PASS with the release bars, run record *Release 1.0*). In the
same ``make signoff``, ``make views`` wrote the set from that routed database, and
``make check-views`` timed it and compared it with the run ("views check" below).

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - figure
     - value
     - run
   * - die
     - 187.866 x 134.19 um
     - release
   * - static IR drop, ``VDD`` / ``VSS``, typical corner, pins ideal
     - 1.69% (11.8 mV) / 1.77% (12.4 mV), limit 3%
     - release (estimate)
   * - power on the workload, typical corner
     - 63.1 mW, 53.0 mW of it in the SRAMs
     - release (estimate)
   * - ``clk`` insertion in the models, at 40 ps input transition, SS / FF
     - 219.4 to 259.5 ps / 130.9 to 156.3 ps
     - release, Liberty tables
   * - ``hclk`` insertion in the models, at 40 ps input transition, SS / FF
     - 131.5 to 150.5 ps / 79.1 to 89.1 ps
     - release, Liberty tables
   * - register arrival behind a ``BUFx2`` driver, models, midpoint of earliest and
       latest, ``clk`` SS / FF
     - 267.2 / 153.0 ps
     - views check
   * - mean register arrival in sign-off, ``clk`` SS / FF
     - 269.3 / 154.0 ps
     - release
   * - register arrival, models, midpoint, ``hclk`` SS / FF
     - 168.6 / 93.4 ps
     - views check
   * - mean register arrival in sign-off, ``hclk`` SS / FF
     - 169.4 / 93.0 ps
     - release
   * - latest ``clk`` insertion with SRAM clock pins, SS
     - 303.3 ps, limit 350
     - clock report on the release build
   * - skew among all ``clk`` sinks with SRAM pins, SS
     - 22.5 ps, limit 80 (sign-off, flops only: 22.3 ps)
     - the same, and release
   * - port registers from the mean arrival, SS
     - 9.9 ps (``clk``), 2.6 ps (``hclk``)
     - release
   * - ``coef_ready`` output setup at SS, sign-off / models
     - 168.3 / 172.2 ps
     - release / views check
   * - ``hrdata[26]`` output hold at FF, sign-off / models
     - 54.5 / 55.0 ps
     - release / views check
   * - ``hresetn`` removal at FF, sign-off / models (a bound)
     - 18.2 / 28.1 ps
     - release / views check
   * - ports counted from the clock pins instead of the register arrival
     - setup -95.0 ps (``coef_ready``) at SS, hold -117.7 ps (``scan_in[9]``) at FF
     - views check

.. list-table:: Slack at the ports through the models, in ps (views check)
   :header-rows: 1

   * - group
     - edge
     - budget
     - setup at SS
     - hold at FF
   * - coefficients
     - west
     - 450
     - 115.8 (``coef_valid``)
     - 42.8 (``coef_data[86]``)
   * - descriptors
     - west
     - 450
     - 81.4 (``blk_row[1]``)
     - 44.8 (``blk_hdr_bits[10]``)
   * - ``coef_ready``
     - west
     - 400
     - 172.2
     - 110.7
   * - lookahead
     - north
     - 550
     - 133.0 (``la_valid``)
     - 42.0 (``la_data[25]``)
   * - ``la_ready``
     - north
     - 400
     - 242.2
     - 120.0
   * - decisions
     - east
     - 400
     - 288.6 (``md_valid``)
     - 70.3 (``md_cost[28]``)
   * - row QP
     - east
     - 400
     - 328.2 (``rq_row[4]``)
     - 66.7 (``rq_qp[2]``)
   * - AHB-Lite inputs
     - south
     - 1000
     - 582.2 (``hsize[1]``)
     - 28.1 (``hresetn``)
   * - AHB-Lite outputs
     - south
     - 1000
     - 635.7 (``hreadyout``)
     - 54.6 (``hrdata[27]``)
   * - scan inputs
     - south
     - 400
     - 268.4 (``scan_in[15]``)
     - 35.3 (``scan_in[9]``)
   * - scan outputs
     - south
     - 400
     - 261.5 (``scan_out[11]``)
     - 57.2 (``scan_out[1]``)
   * - ``rst_n``
     - south
     - bound 1000
     - 958.0 (overstated, see *Ports and timing*)
     -
