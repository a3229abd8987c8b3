Hand-off views: the budgets through the models
==============================================

The exit criteria want the delivered views to meet the specification's budgets
unchanged. We rebuilt the views of the :doc:`05_second_full_pass` layout with
``make views`` (about a minute on 3 threads, no layout stage rerun) and ran
``make check-views`` on them against ``build/signoff/full6`` (about 80 s, most of it the
views again). The check passed:

.. code-block:: text

   LEF size 187.866 x 134.190 um, GDS die 187.866 x 134.190 um at (0.000, 0.000)
   LEF: 442 signal pins, 0 off their edge
   Register arrival of clk at SS in the model: 247.3 to 289.8 ps, midpoint 268.6 ps
   Register arrival of clk at FF in the model: 139.7 to 167.1 ps, midpoint 153.4 ps
   group         edge  budget  setup SS, ps             hold FF, ps               sign-off path at a port            sign-off    views  result
   descriptors   west     450     84.1 blk_row[3]          36.7 blk_hdr_bits[9]
   coef_ready    west     400    189.4 coef_ready         109.8 coef_ready        output_setup coef_ready               187.5    189.4  agrees
   bus_inputs    south   1000    587.2 hsize[2]            23.0 hresetn           recovery hresetn                      758.9    675.6  bound
                                                                                  removal hresetn                        19.1     23.0  bound
   bus_outputs   south   1000    645.9 hreadyout           51.8 hrdata[17]        output_hold hrdata[17]                 52.0     51.8  agrees
   Counted from the clock pins, not the register arrival: setup at SS -79.2 ps (coef_ready), hold at FF -119.3 ps (scan_in[6])
   View check: passed

The figure that decided how the check counts is the last line. The models fold the
block's insertion delay into their arcs, while the budgets count from the mean register
arrival. With the neighbours' registers clocked at the same time as the block's ``clk``
pin, the outputs lose about 270 ps of setup at SS and the inputs about 155 ps of hold at
FF, and both fail. With the neighbours at the register arrival that the model itself
gives (the midpoint of its earliest and latest, within 2 ps of the sign-off's mean), the
ports agree with the sign-off within 2 ps where the report names them.

.. list-table::
   :header-rows: 1

   * - figure
     - budgets from the clock pin
     - budgets from the register arrival
     - sign-off
   * - ``coef_ready`` setup at SS
     - -79.2 ps
     - +189.4 ps
     - +187.5 ps
   * - worst input hold at FF
     - -119.3 ps (``scan_in[6]``)
     - +23.0 ps (``hresetn``)
     - +19.1 ps (``hresetn`` removal)

So the integration notes ask the chip's tree to reach the block's clock pins early by
the models' insertion delay, as it would for any block whose tree the chip does not see,
and the check holds the views to the budgets counted that way.

The check was seen to fail with the row QP outputs' budget raised to 750 ps (setup
-20.9 ps at ``rq_valid``) and with ``coef_valid`` moved to the east edge in a copy of the
abstract. The recovery and removal of ``hresetn`` could only be compared as bounds,
because the model merges them with that port's other checks.
