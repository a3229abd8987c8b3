Integration notes
=================

``rcmd`` is delivered as a flat hard macro. This page is for the chip team that places it:
what it hands over, what it needs from its neighbours, and what it assumes about the
chip around it.

Views
-----

``make views`` builds every view from a clean checkout, under ``build/flow/pnr/final/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``rcmd.gds``
     - the SRAMs are abstract in the kit and have no layout of their own; merge their
       views at the chip level
   * - abstract
     - ``rcmd.lef``
     - pins and obstructions, supply pins on M9
   * - timing, slow
     - ``rcmd_ss.lib``
     - SS, 0.63 V, 100 C
   * - timing, fast
     - ``rcmd_ff.lib``
     - FF, written in a session of its own so that it carries fast clock-to-output
   * - netlist
     - ``rcmd.v``
     - with scan chains stitched
   * - parasitics
     - ``rcmd.spef``
     - from the routed layout
   * - constraints
     - ``rcmd.sdc``
     - the functional mode as signed off

The two Liberty views are written from constraints without ``set_driving_cell``, so that
the input driver is not counted twice at the chip level.

Pins and budgets
----------------

Pins sit on the edges that face their neighbours: coefficients and descriptors on the
west, lookahead on the north, decisions and row QPs on the east, and AHB-Lite, scan,
clocks and resets on the south, with ``clk`` at the centre of that edge. The port budgets
that the block meets are in the specification, section Timing budget. They count from the
mean clock arrival at the block's registers, so the chip's clock tree must reach ``clk``
with the same insertion as the neighbours' taps.

The block's own insertion delay from ``clk`` to its registers and SRAM clock pins is at
most 350 ps at the slow corner, which matches the transform and entropy-coding
partitions on the same taps.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``hclk`` (500 MHz) are asynchronous to each other. Only the bridge
crosses between them, through its own synchronizers, so the chip needs no constraint
between the two beyond declaring them asynchronous.

``rst_n`` may assert at any time and must be released synchronously to ``clk``.
``hresetn`` may assert at any time and must be released synchronously to ``hclk``, as the
AMBA protocol expects. Each reset acts on its own domain only (see the interface, section
Resets). Software should wait for ``STATUS.ready`` after a core reset before streaming.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Hold ``test_mode`` high and
``scan_en`` high to shift at up to 100 MHz on both clocks; ``test_mode`` bypasses the reset
synchronizers from the pins. In functional operation both are held low.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, on an M8 and M9 mesh whose
M9 straps are the supply pins. The static drop inside the block is held to 3% of the
supply at the workload's power, with 4 mW for each histogram SRAM and 3 mW for the row
SRAM. The chip's own grid drop adds to it, so the chip's budget for the feed to the block
must leave room for that share.
