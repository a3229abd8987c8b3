Mode decision at 1.0 GHz, traced
================================

Run record *Release 2.0 closure* left one question: at 1.0 GHz the class of the mode
decision, configuration and block counts lost 20 ps from release 1.2 (+31.4 to +11.3 ps
on the flow's timing), and its worst path, ``u_mode_decision.bits2[3]`` to
``u_mode_decision.cost_low3[15]``, is sign-off's worst setup path at that grade
(+20.1 ps). This record reads that path on both layouts. Nothing in the design or the
layout changed.

How it was run
--------------

* Release 2.0: the 1.0 GHz final database of the release run (run record *Release 2.0*,
  a fresh clone of 3d0606e), whose DEF is the closure build's by digest.
* Release 1.1: a fresh clone of 3615c5c, ``make slack-classes-final THREADS=6`` at 1.0
  GHz with this commit's class script copied in. Its final database matched release
  1.1's SHA-256 (``b3383bdbf5cf...``), which ECO 1 checked before it started, and
  release 1.2's ECO did not touch the mode decision, so this is release 1.2's path too.
  Its class table gives the class +31.4 ps, as in run record *Release 2.0 closure*.
* On each, ``make path-detail`` (``scripts/path_detail.tcl``, added with this record)
  with ``DETAIL_FROM='u_mode_decision.bits2[3]$_SDFF_PP0_'`` and
  ``DETAIL_TO='u_mode_decision.cost_low3[15]$_SDFF_PP0_/D'``: the path at SS on the final
  database with its extracted parasitics, where each of its cells stands, and what else
  stands in the box its cells span. The script fails when a name matches no cell or no
  path joins the two; it was seen to fail on a register name that does not exist.

What the path shows
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 and 1.2
     - release 2.0
   * - slack of this path, flow timing, ps
     - +74.4
     - +11.3
   * - data arrival at ``cost_low3[15]/D``, ps
     - 1126.9
     - 1187.3
   * - clock at launch / at capture, ps
     - 295.1 / 248.1
     - 294.8 / 245.8
   * - CRPR credit / setup time, ps
     - 18.7 / 35.5
     - 13.0 / 30.2
   * - cells on the path, register to register
     - 22
     - 21
   * - distance from cell to cell, summed
     - 24.2 um
     - 18.6 um
   * - box of the path's cells
     - 5.3 x 9.7 um, 277 mode-decision cells, no spare
     - 4.1 x 10.5 um, 228 mode-decision cells, no spare
   * - the unit in synthesis: cells, SLVT cells, its worst slack
     - 3,801, 222, -8.8 ps
     - 3,889, 425, +10.5 ps

The loss is the data path's, by 60 ps of arrival; the clocks of the two registers differ
by about the same 47 to 49 ps in both layouts, and the required time by 2.6 ps. The
path is not longer: its cells stand closer together in release 2.0 than in release 1.1,
and no spare cell stands in the box they span, so placement around the islands did not
spread it. Its logic is another: the unit's RTL, the constraints and the synthesis
settings are release 1.1's (between 3615c5c and 3d0606e only the row store's RTL changed
among synthesis's inputs), but
synthesis, given the whole design with the folded row store, made another netlist of
the mode decision (88 cells more, 203 more SLVT cells, its own estimate 19.3 ps better).
Both paths pass three full adders (four of their arcs). In release 2.0 the last of them
is a regular-threshold ``FAx1`` whose sum output drives 2.5 fF at a 123 ps slew and takes
137.6 ps, where release 1.1's slowest full-adder arc took 67.1 ps; the rest is other
gates (a chain of majority gates in release 2.0, and-or gates in release 1.1), and the
register's clock-to-output to data pin sums to 892.5 ps against 831.8 ps. Why synthesis chose
another structure for an unchanged unit was not traced inside synthesis.

The layout then left the path as synthesis made it. The flow's setup repair works to
0 ps of slack under the flow's constraints (no setup margin is set), so a path at
+11.3 ps is not repaired further, and the class's figure in a new build is whatever
synthesis leaves above that point. The decision rule's bar of +10 ps is still met, and
sign-off, with its own extraction, reads the path at +20.1 ps.

What it means
-------------

* The spare islands are not the cause of the 1.0 GHz loss.
* The mode decision's margin at 1.0 GHz depends on synthesis's choices for the unit,
  which moved by about 60 ps of arrival with no change of its RTL. A later layout of
  either grade can move it again either way; the 1.1 GHz grade's class moved the other
  way (+15.7 to +28.2 ps) in the same rebuild.
* A setup margin in the flow's repair would lift such paths above the bar by design
  instead of by chance. It is not tried here, since it needs a new layout of both grades
  and a new release, and every class of release 2.0 meets its bar; it is the first step
  to take if a later build brings the class under the bar.
