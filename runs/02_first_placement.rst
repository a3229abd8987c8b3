First placement at 8 candidates
===============================

The 8-candidate netlist went through floorplan, power grid, scan swap, global placement,
scan stitching and detailed placement in about 1.5 minutes.

.. image:: img/place_01.png
   :width: 480

The outline came out at 186.46 x 133.38 um (core 182.14 x 129.06 um, 1.40:1), with 54.5%
utilization at the floorplan and 56.0% after placement. The 13,608 flops were swapped for
scan flops, the four reset-synchronizer flops got a scan mux, and 16 chains of 850 and
851 flops were stitched with six lockup latches.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
   * - WNS, slow corner
     - -43.6 ps
   * - TNS
     - -923 ps, 63 endpoints
   * - hold, ideal clocks
     - -3.6 ps, 36 endpoints
   * - forwarding loops
     - 8 of 8 found, worst +72.6 ps
   * - global route (trial)
     - no overflow, 21% use
   * - SLVT share
     - 4.7%

61 of the 63 failing endpoints lie in the row search's estimate unit and QP choice; the
worst runs from ``coef_count[0]`` through a fanout of 15 and eleven full adders into a
partial product (-43.6 ps). The other two are in the mode decision's lambda product
(-7.8 ps). The result is within 5% of the period, which the trial asks for; the estimate
unit is the first place to look when the clock tree has been built.

One budget did not hold: the path from ``rst_n`` through the reset synchronizer's
asynchronous reset to ``coef_ready`` and ``la_ready`` missed its 120 ps (450 ps in, 400 ps
out, 30 ps uncertainty) by up to 176 ps, because it crosses from the south centre to the
west edge and the north-east corner. ``rst_n`` is asynchronous, so the constraints now bound
it by the one-period limit of asynchronous inputs, and the output budget then leaves
600 ps; the path meets that with 87 ps to spare.
