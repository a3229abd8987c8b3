# Global route; sourced before the routes and their repair, and again after them

# Before the routes. Repair sees the shift mode beside the functional one: functional
# constraints leave the reset's removal at its synchronizers untimed, and in shift
# mode the pin reaches them directly, so only the shift mode pads that path. Naming
# the first mode drops the constraints that the flow read, so they are read again.
if {![info exists ::global_route_hook_seen]} {
  set ::global_route_hook_seen 1
  set ::clock_tree_built 1
  set_mode func
  read_sdc -mode func $::env(RESULTS_DIR)/4_cts.sdc
  read_sdc -mode shift $::env(RCMD_SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  return
}
unset ::global_route_hook_seen

# After the routes: both modes at both corners
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scenes $scene -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
