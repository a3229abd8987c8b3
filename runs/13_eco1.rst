ECO 1 on both grades
====================

ECO 1 drops a lookahead record that comes up to 128 rows behind its channel's open row
(specification and interface, *Lookahead record*). It was made on the routed databases of
release 1.1 at both grades, with ``make ECO=1 views`` and then ``GRADE=1100``. The start is
each grade's ``6_final.odb`` as ``make`` rebuilds it from the released RTL and scripts.
Both rebuilt databases had the digests of the release 1.1 run (``eco/release_1_1.sha256``,
checked by the ``eco-base`` step), so the ECO stands on release 1.1's layout byte for
byte.

How the change was put in
-------------------------

The patched copy was synthesized with the released settings. Synthesis chose another
effort level for it and rebuilt every unit, so its netlist is the reference for
equivalence and not a source of cells. The change itself is a new term of one signal, the
stale rule of ``row_store``. ``scripts/eco1_patch.py`` evaluates every net of the
released netlist over 4,096 random register states from the cells' Liberty functions. It
finds the nets that carry the released rule, the open flag of the held record's channel
and the four channel selects, each in one net at both grades. It then writes the new
cells as router commands and checks their output against the patched rule on the same
states. ``flow/eco1`` holds the four stages: netlist (the start's fillers set aside),
placement of the new cells with every start cell locked, routing of the touched nets
with the rest of the wires kept, and fill. The flow's last stage then extracts the
layout and writes the final database and the GDS.

First attempt: a borrow chain on the open row
---------------------------------------------

The first edit took ``held row - open row`` as a ripple of seven majority gates from the
open row that the released rule already selects, 18 cells in all. At 1.0 GHz the flow's
final report read setup -98.2 ps (TNS -9,087 ps). The selected open row arrives late,
because the channel select runs from ``cfg_four_channel`` through two gates, and the
chain added ten gates after it before the write enable of the row store's valid bits:

.. code-block:: text

   u_config.cfg_four_channel/QN      395.4   (clock 290.8)
   u_row_store._0866_ (open row 0)   625.7   the selected open row
   eco1_borrow_2 .. eco1_borrow_7    933.3   six majority gates
   eco1_stale_n                     1015.2
   g_valid[15].u_word_gate ENA      1201.9   required 1103.7, slack -98.2

Second attempt: a term for each channel
---------------------------------------

The top bit of the distance is now computed for each channel from its own row flops, which
switch early, through a prefix tree of three levels over bits 0 to 6, and the held
record's channel picks one of the four terms at the end (two OAI22 and a NOR2). The new
term joins the released rule in one OA21 (1.0 GHz, where the rule's net is inverted) or
AO21 (1.1 GHz). This is 111 cells at 1.0 GHz and 113 at 1.1 GHz, about the 115 that the
structure predicts and under the goal of 130. No start cell became dead, so none was
removed. The new cells stand beside the row store's SRAM, between the held record and the
channel rows (yellow):

.. image:: img/final_eco1.png
   :width: 400

.. image:: img/final_eco1_1100.png
   :width: 400

Placement moved the new cells at most 2.5 um from their starting places. The router
reached no violation after its first pass at either grade, and the antenna check found
none.

.. list-table::
   :header-rows: 1

   * - ``[frozen]`` figure (goal)
     - 1.0 GHz
     - 1.1 GHz
   * - cells added (at most 130)
     - 111
     - 113
   * - cells removed (0)
     - 0
     - 0
   * - cells resized (0)
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted (at most 180)
     - 157
     - 167
   * - start fillers under new cells, refilled
     - 135
     - 107

At 1.1 GHz ten nets more than the 157 touched were rerouted, wires that the router moved to
make way. The sign-off ``frozen`` check passed at both grades (6 of 6 items: ports, pins,
pin order, outline, placement and clock tree), and so did ``equiv`` against the patched
copy's synthesis and ``rtl`` against the patched RTL (``--only`` runs on this build).

Slack by class, before and after
--------------------------------

``make slack-classes-final`` on the released and the ECO databases, the flow's timing with
extracted parasitics, setup at SS and hold at FF in ps. Sign-off's worst setup is the
same or better at both grades (+29.5 and +17.7 ps), so these are the lower figures. The
decision rule's bar is +20 ps for the loops and +10 ps for every other class.

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 GHz before
     - 1.0 GHz after
     - 1.1 GHz before
     - 1.1 GHz after
   * - forwarding loops
     - +43.7
     - +43.7
     - +34.9
     - +34.9
   * - estimate unit
     - +21.9
     - +21.9
     - +10.9
     - +10.9
   * - other row search
     - +31.3
     - +31.3
     - +12.9
     - +12.9
   * - mode decision, config, block counts
     - +31.4
     - +31.4
     - +15.7
     - +15.7
   * - ports
     - +118.0
     - +117.2
     - +54.2
     - +52.9
   * - clock gate enables
     - +62.4
     - +43.3
     - +45.1
     - +21.3
   * - SRAM writes (estimates)
     - +200.4
     - +165.9
     - +153.0
     - +117.7
   * - crossings
     - +464.3
     - +464.3
     - +379.2
     - +379.2
   * - hold at FF, worst class
     - +13.4
     - +13.4
     - +14.1
     - +14.1

The ECO's paths end at the gate enables of the valid bits and at the row SRAM's enable,
and those two classes lost 19 to 35 ps. The clock gate enables at 1.1 GHz keep +21.3 ps
(``held_record[49]`` through the new tree to ``g_valid[8]``'s gate). The estimate unit,
which lies beside the row store, did not move at either grade, and every class stays
above its bar (E5). The ports lost up to 1.3 ps, where the rerouted nets pass the
lookahead register.

Worst paths by mode and corner
------------------------------

From the sign-off ``slack`` check on the ECO databases, in ps. Each is the same path as
in release 1.1's run, within 2.0 ps (``la_valid`` at 1.1 GHz, TT), and no ECO cell is on
any of them.

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 GHz
     - 1.1 GHz
   * - setup, func, SS
     - +29.5 ``scaled_step[35]`` to ``sum_product[80]``
     - +17.7 ``scaled_step[82]`` to ``sum_product[161]``
   * - setup, func, TT
     - +206.4 ``blk_row[5]`` to ``u_port_row_gate``
     - +143.9 ``la_valid`` to ``u_record_gate``
   * - setup, func, FF
     - +275.3 ``la_valid`` to ``held_valid``
     - +194.2 ``la_valid`` to ``u_record_gate``
   * - setup, shift, SS / TT / FF
     - +475.7 / +658.9 / +761.5
     - +405.8 / +574.7 / +666.7
   * - hold, func and shift, SS / TT / FF
     - +38.5 / +24.4 / +12.7
     - +35.6 / +22.6 / +13.2

The views
---------

``make compare-views ECO=1`` finds each ECO level's LEF equal to release 1.1's, and
Liberty timing that moved by more than 0.5 ps on one pin at 1.0 GHz (``la_data[25]``,
0.6 ps at SS) and on four at 1.1 GHz (``la_ready`` 2.2 ps and ``la_valid`` 1.7 ps at SS,
``clk`` 0.8 ps at FF, and ``la_ready``'s FF table with other breakpoints). The integration
notes give them.

Not checked here
----------------

The whole sign-off of the ECO levels is in the release run (run record *Release 1.2*).
The edit's search for nets rests on random states. A net found that way is proved only by
the equivalence of the final netlist with the patched synthesis, which passed.
