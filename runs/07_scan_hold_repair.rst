Scan hold repair: chains in clock-leaf order
===========================================

Hold repair on the layout of :doc:`05_second_full_pass` added 8,781 buffers at global
route (8,818 in the final database), about one placed cell in eight. We sorted them by
the pin that each chain of buffers ends at, on that final database:

.. list-table::
   :header-rows: 1

   * - endpoint
     - endpoints
     - buffers
     - one buffer
     - two or more
   * - scan input (``SI`` of a scan flop)
     - 5,055
     - 5,606
     - 4,512
     - 543
   * - SRAM inputs and the rest
     - 828
     - 2,335
     - 43
     - 785
   * - functional ``D``
     - 701
     - 877
     - 571
     - 130

Most were on shift paths between neighbouring scan flops, each with a single buffer.
``make scan-hops`` reports the hold slack of every shift hop at the fast corner in shift
mode, on the tree's database before hold repair (``HOPS_DB=4_cts.odb``). On that layout:

.. code-block:: text

   hops                        count median_ps under_margin   missed
   same leaf                    4766     25.5         81        0
   other leaf                   8848     14.0       4903      264
   from another cell             119     40.1         17       10
   capture minus launch arrival: median 0.0 ps, 10th -2.0 ps, 90th 1.9 ps

So the order of the chain against clock arrival is not the cause: neighbours in a chain
see almost no skew. What matters is whether two neighbours share a leaf net. A hop across
leaves sees the 5% OCV derate on both unshared clock branches, and had 11 ps less slack
than a hop inside one leaf. The chains were stitched by location after global
placement, before the tree existed, and two hops in three crossed leaves. With the
repair's 15 ps hold margin and the 10 ps uncertainty, 4,903 of those hops took a buffer.
The margin stays: it covers the placement estimate and the sign-off's one corner a
session, and the final hold slack of :doc:`05_second_full_pass` (+9.0 ps) used 6 ps of
it. On shift hops alone the estimate came within 5 ps of the extracted figure.

The SRAM inputs need about 50 ps of hold at FF, and with ``BUFx2`` at about 10 ps a stage
they took three buffers each. The platform bars every ``*xp*`` cell, and with them the
delay cells ``HB1xp67`` to ``HB4xp67``.

Fix
---

* After the tree, ``flow/scan_order.tcl`` puts each chain's cells in order of their
  clock leaf net (leaves in the west half of the chain's strip going north, the rest
  coming back south), keeping every chain's cells, its lockup latch and both ends. Leaf
  changes along the chains fall from 8,921 to 1,539.
* From the tree on, the flow bars the other ``*xp*`` cells by name and frees the delay
  cells for hold repair.

On the tree's database of the new layout:

.. code-block:: text

   hops                        count median_ps under_margin   missed
   same leaf                   12042     26.1        136        0
   other leaf                   1509     16.8        614       19
   from another cell             182     62.0         13       10

Hold repair now adds 2,936 cells at global route (2,955 in the final database), of
which 1,901 are ``HB1xp67``, 421 ``HB2xp67``, 322 ``HB3xp67`` and 311 ``HB4xp67``: 917 on
844 scan inputs, 962 on SRAM inputs and the rest, 1,076 on 953 functional endpoints.

Before and after
----------------

The "before" column is the sign-off of :doc:`05_second_full_pass` (``build/signoff/full6``);
the "after" column is the clean-checkout ``make signoff`` of :doc:`08_clean_signoff`.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers (final database)
     - 8,818
     - 2,955
   * - placed cells, with taps (cell mix)
     - 76,352
     - 70,232
   * - cell area, macros excluded (cell mix)
     - 11,419 um2
     - 10,830 um2
   * - power on the workload
     - 63.4 mW
     - 63.1 mW
   * - setup, func, SS
     - +29.5 ps
     - +17.8 ps
   * - setup, func, FF
     - +255.7 ps
     - +259.7 ps
   * - setup, shift, SS
     - +561.7 ps
     - +534.6 ps
   * - setup, shift, FF
     - +790.9 ps
     - +784.9 ps
   * - hold, func, SS
     - +31.8 ps
     - +36.8 ps
   * - hold, func, FF
     - +9.0 ps
     - +12.3 ps
   * - hold, shift, SS
     - +31.8 ps
     - +36.8 ps
   * - hold, shift, FF
     - +9.0 ps
     - +12.3 ps
   * - ``make scan-sim``
     - 16 chains, 13,744 flops, pass
     - 16 chains, 13,744 flops, pass

Hold stays positive in every mode at both corners, with the uncertainty, derates and
repair margin unchanged, and is 3.3 ps better at FF. Power hardly moves, since the SRAMs
draw 53.0 of the 63.1 mW. Setup at SS is 11.7 ps lower than before, on the same path
inside the estimate unit (``scaled_step`` to ``sum_product``), which the scan order does
not touch; why the repair after the tree left it 11.7 ps lower was not traced. The loop report's
worst slack fell from +44.7 to +33.0 ps, and the SLVT share rose from 5.4% to 7.0%.

What was not tried: stitching the chains after the tree from the start, which would also
let a chain's cells follow whole leaves across strips (about 890 leaf changes in place of
1,539), at the cost of moving the stitch and its checks out of placement.
