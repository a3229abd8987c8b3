# Final timing on the extracted parasitics, read for each corner

# The flow reads the SPEF once, which leaves the fast corner's hold a few ps off
# sign-off's
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
