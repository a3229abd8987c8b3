Release 2.0 sources and spare islands
=====================================

Release 2.0 takes release 1.2's function into the sources and adds islands of spare
cells. This record covers the fold of ECO 1 into the RTL, model and bench (commit
bfad744), the islands (750f375), and the first trial placements with them at both
grades. The closure of both grades follows in run record *Release 2.0 closure*.

The fold
--------

ECO 1 made release 1.2 by patches and a netlist edit on release 1.1's layout, because
release 1.1's row store kept a lookahead record that came two or more rows late and used
it a ring later. The late-record runs of the bench (``+test=late_records`` and the
lookahead run's stale record 128 rows ahead) fail on release 1.1's RTL. That is the RTL
change's reason, and the frozen RTL changes for it alone.

The RTL does not take the patch's form. The patch computes ``held row - open row`` after
the held record's channel has selected the open row, which puts a select and a subtraction
in series, the structure that missed setup by 98 ps in ECO 1's first attempt. The folded
``row_store`` computes each channel's late bit from its own open-row flops, and the held
record's channel picks one of the four at the end, as the ECO's netlist edit did. The
equivalence check proved it equal to release 1.2's patched row store (``f190765`` with
its ``eco/rtl.patch``), and failed against release 1.1's, as it must:

.. code-block:: text

   python3 tools/equiv_rtl.py --top row_store --golden ROW_STORE_1_2.sv ... --revised rtl/row_store.sv ...
   eqcheck against the golden RTL, exit 0: equivalent
   eqcheck against the revised RTL, exit 0: equivalent

   (golden: release 1.1's row store)
   eqcheck against the golden RTL, exit 1: NOT PROVED

The model takes ECO 1's model patch (25 tests pass, and the cases check passes, so the
case files stay as they were). ``tb/`` is the locked bench, which equals the ECO 1 bench
patch as it stood at f190765. The ECO 1 levels, their patches, the release 1.1 digests,
the netlist edit's script and stages, and their CI steps left ``main``, and their limits
left the lock.

``signoff run signoff/rcmd.toml --only lock,design,bench,faults`` on the fold:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        16 of 16 items passed, 133 s
   PASS  faults       1 of 1 items passed, 266 s
   figures: bench_coef_per_cycle=7.9936 bench_rowqp_latency_cycles=120

The fault plants release 1.1's stale rule (``tests/faults/stale_rule_1_1.patch``) and was
caught by the lookahead run: ``record 128 rows ahead of open row 140 not dropped with
la_stale``.

Spare islands
-------------

In the first trials ``flow/spares.tcl`` made the spares before the first global placement.
It laid each island's 22 cells in the four rows nearest its centre, on free sites clear
of taps, macros and the floorplan's hard blockages, fixed them, marked them don't-touch,
tied the combinational spares' inputs to the island's own tie cells, and wired the spare
flops and the clock gate (specification, *Spare cells*). The cells are now made in the
netlist, as the last section gives, and the step only places them. The stitching, the scan order after the tree and the
port buffering lift a spare flop's don't-touch mark for the one edit that rewires its
scan input, and set it again.

The first trial had a grid of 8 by 5 (22.9 by 26.0 um, 43 islands with the three extra
ones). Its placements passed the spare report at both grades, with the farthest cell
19.65 um from an island centre: an input buffer of the AHB port at (113.5, 2.3) um. The
same centres put release 1.2's final port buffer of ``scan_in[5]`` 20.11 um away, so the
corners between the histogram banks and the south and north core edges, where the scan
ports' buffers stand, had no margin. A sweep of the grid over the free area of the
floorplan (points every 0.5 um outside the macros' halos) gave these worst distances:

.. list-table::
   :header-rows: 1

   * - grid
     - islands
     - worst distance on the free area, um
   * - 8 x 5, keep-out 4.5 um around a macro
     - 43
     - 19.87
   * - 8 x 5, keep-out 3.0 um
     - 43
     - 19.19
   * - 9 x 5, keep-out 3.0 um
     - 48
     - 18.31
   * - 8 x 6
     - 51
     - 17.80

The grid is 9 by 5 (20.4 by 26.0 um), with a grid point that falls in a macro's keep-out
moved 0.5 um beyond its nearest side. That gives 48 islands and 1,056 cells, 1.6% of the
placed cells, against the plan's 40 and 1.3%. The layout's figures with it:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - spare report, placed
     - pass, farthest 16.75 um
     - pass
   * - spare report, final
     - pass, farthest 18.24 um (``port_buffer_scan_in_6_``)
     - pass, farthest 17.81 um (``port_buffer_scan_in_11_``)
   * - scan cells in 16 chains
     - 13,840 (865 each, 96 spare flops), 5 lockups
     - 13,840 (865 each), 6 lockups
   * - placed standard cells with a signal pin, final
     - 67,305
     - 67,554

Every chain has 865 flops, one more than the plan's "about 864" because the ninth column
adds five islands. ``make spare-report`` failed as it should on a copy of the placed
database with one spare moved by 2.16 um and one spare input moved onto ``scan_en``
(``SPARE FAIL 2 findings``), and with a 5 um bar.

Logic checks on the trial placement
-----------------------------------

``signoff run --only structure,equiv,rtl,crossings`` on the first placed DEF at 1.1 GHz
passed crossings and failed the rest on one net. The port ``scan_out[0]`` is driven by
the last flop of chain 0, but the placed database still holds a net of that name, which a
tie cell drives and the scan mux of ``u_core_reset.first_stage`` reads. Read flat, the two
join (``fail drivers: scan_out[0]``). In the same run the next states of 21 registers of
lane 4 and of ``u_core_reset.first_stage`` differed; that they differ through this net was
not traced. The clock tree's hook renames such a net off the port's name, as it did in
every earlier release, and the checks that count are those on the final layout. The same run on the first final layout, with the spares made by the placement step,
passed structure, crossings, rtl and constrained, and failed equiv:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 470 s
           error registers: 94 of 13857 registers' next states are undecided:
           spare_c0r1_flop0, spare_c0r1_flop1, spare_c0r2_flop0, spare_c0r2_flop1, ...

The equivalence check compares the final netlist with the synthesized one, where the
spare flops have no partner, and an undecided point fails it. The rtl check, which rests
such points on random runs, passed. A ``[[retimed]]`` entry for ``spare_*`` left the same
94 undecided. With a reference netlist that holds the spares under their final names (the
flow's database just after they were made, written out), equiv passed 6 of 6 in 90 s.
Our own equivalence check of the placed, stitched netlist with the RTL
(``make equiv-placed``) proved it equal with the spare flops in it.

So ``make spare-netlist`` now writes ``rcmd_spares.v``, the synthesized ``rcmd.v`` with
the islands' cells and their connections made by the same script that the layout uses
(``flow/spare_cells.tcl``, with the island table in ``flow/spare_islands.tcl``), and that
netlist is ``files.synth`` of both sign-off configurations. No entry of the sign-off
configurations names the spares.

For one round the layout started from that netlist, with the floorplan marking the spares
don't-touch and the placement step only placing them. The floorplan's own timing repair
then saw the spares' 144 scan enables on ``scan_en``, which it times on wire-load models:
its worst slack at the start was -818.6 ps against -354.0 ps with the spares' scan
enables left open, its worst path ran from ``scan_en`` to ``spare_c0r0_flop0/SE``, and it
ended with 343,185 ps of TNS on 526 endpoints against 1,012 ps on 66 with them open. The placed forwarding loops then read
-151.4 ps (``make loop-report`` at placement, in CI), and the floorplan check read 55.3%
starting utilization against 54 +/- 1%. With the scan enables left open until the scan
swap, the loops at placement still read -3.3 ps in lane 7. So the layout makes the spares
again before global placement, after the floorplan and the scan swap, as in the first
trials, and the reference netlist is the only place where they join the synthesized
netlist.
