Runs
====

One line for each run that decided something. Slack is at the slow corner with OCV and
uncertainty, in ps; hold is the worst hold slack at the fast corner once the tree is
built. Area is standard-cell area in um2, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`01_first_synthesis`
     - 0518fc2
     - synthesis
     - -87
     - -7261
     -
     -
     -
     - 8692
   * - :doc:`02_first_placement`
     - 0518fc2
     - global placement, scan stitched
     - -43.6
     - -923
     - -3.6 (ideal clocks)
     - 0
     -
     - 10220
   * - :doc:`03_first_full_pass`
     - b6bd94b
     - GDS, whole sign-off (FAIL, 6 checks)
     - +22.0
     - 0
     - +10.4
     - 0
     - 0
     - 11020
   * - :doc:`04_scan_ports_and_estimate`
     - 00d2bb0
     - GDS, sign-off in part
     - -8.8 placed, +20.6 routed
     - -17 placed, 0 routed
     - +6.8
     - 0
     - 0
     - 11419
   * - :doc:`05_second_full_pass`
     - c6e8569
     - GDS, whole sign-off: SIGNOFF PASS
     - +29.5
     - 0
     - +9.0
     - 0
     - 0
     - 11291
   * - :doc:`06_hand_off_views`
     - 33ddbe5
     - hand-off views of the layout of 05, and their check
     - +84.1 at the ports, through the models
     -
     - +23.0 at the ports
     -
     -
     - 11291
   * - :doc:`07_scan_hold_repair`
     - 3b34c3e
     - GDS, sign-off slack and electrical checks
     - +17.8
     - 0
     - +12.3
     - 0
     - 0
     - 10702
   * - :doc:`08_clean_signoff`
     - da9ed6f
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS
     - +17.8
     - 0
     - +12.3
     - 0
     - 0
     - 10702
   * - :doc:`09_release`
     - 78abe75
     - clean checkout to GDS, views and their check, sign-off with the release bars: SIGNOFF PASS
     - +17.8
     - 0
     - +12.3
     - 0
     - 0
     - 10702
   * - :doc:`10_grade_1100_first_read`
     - 9d64ce7
     - the 1.1 GHz grade (909 ps) to GDS, whole sign-off: all pass but record, and power
       and IR until their workload was named right
     - +29.7
     - 0
     - +12.4
     - 0
     - 0
     - 10859
   * - :doc:`11_release_1_1_closure`
     - not kept (see the record)
     - both grades from a clean checkout to GDS, whole sign-off with --record: SIGNOFF PASS
       at both; the views check mended after it failed on la_ready at 1.0 GHz
     - +29.5 / +17.7
     - 0
     - +12.7 / +13.2
     - 0
     - 0
     - 10647 / 10813
   * - :doc:`12_release_1_1`
     - 3615c5c
     - both grades from a clean checkout, views and their check, sign-off with the release
       bars: SIGNOFF PASS at both, 14 of 14 own checks
     - +29.5 / +17.7
     - 0
     - +12.7 / +13.2
     - 0
     - 0
     - 10647 / 10813
   * - :doc:`13_eco1`
     - 7881719
     - ECO 1 on both grades' released layouts to GDS and views; frozen, equiv, rtl, slack
       and electrical checks: a borrow chain on the selected open row missed setup by
       98 ps, a term for each channel met it
     - +29.5 / +17.7
     - 0
     - +12.7 / +13.2
     - 0
     - 0
     - 10660 / 10826
   * - :doc:`14_release_1_2`
     - 97bb4e0
     - both grades and their ECO levels from a clean checkout, views and their check,
       sign-off with the release bars: SIGNOFF PASS at all four levels, 28 of 28 own checks
     - +29.5 / +17.7
     - 0
     - +12.7 / +13.2
     - 0
     - 0
     - 10660 / 10826
   * - :doc:`15_release_2_0_sources`
     - bfad744, 22baa03
     - ECO 1 folded into the sources, the row store proved equal to release 1.2's; spare
       islands placed at both grades; the spares' equivalence reference
     - -
     - -
     - -
     - 0
     -
     -
   * - :doc:`16_release_2_0_closure`
     - 22baa03, 3d0606e
     - both grades with spare islands to GDS, three record runs: SIGNOFF PASS at both
       grades, every own check passing; rows recorded
     - +20.1 / +19.3
     - 0
     - +12.9 / +12.1
     - 0
     - 0
     - 10976 / 10949
   * - :doc:`17_release_2_0`
     - 3d0606e
     - both grades from a clean checkout, views, their check and the comparison with
       release 1.2's, sign-off with the release bars: SIGNOFF PASS at both grades, 18 of
       18 steps
     - +20.1 / +19.3
     - 0
     - +12.9 / +12.1
     - 0
     - 0
     - 10976 / 10949
   * - :doc:`18_mode_decision_trace`
     - 3d0606e, 3615c5c
     - the mode decision's worst path at 1.0 GHz read on release 2.0's and release 1.1's
       final databases: another netlist of the unchanged unit from synthesis, not the
       spare islands
     - +20.1
     -
     -
     -
     -
     -
   * - :doc:`19_interface_mends`
     - 5c67faf
     - the three interface mends laid out afresh at both grades, two scan-script faults
       mended on the way, sign-off with ``--record`` from a clean checkout: SIGNOFF PASS
       at both grades, 18 of 18 steps; rows recorded
     - +24.1 / +32.4
     - 0
     - +10.7 / +11.0
     - 0
     - 0
     - 10950 / 11147
   * - :doc:`20_interface_mends_release`
     - abeba0c
     - both grades from a clean checkout, views, their check and the comparison with
       release 1.2's, sign-off with the release bars: SIGNOFF PASS at both grades, 18 of
       18 steps
     - +24.1 / +32.4
     - 0
     - +10.7 / +11.0
     - 0
     - 0
     - 10950 / 11147
