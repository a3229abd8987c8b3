# Hold slack of the scan shift hops at the fast corner, split by whether the two flops
# share a clock leaf net, with the hold margin that the layout's repair aims at
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(HOPS_DB)]
set ::clock_tree_built 1
read_sdc $::env(RCMD_SHIFT_SDC_FILE)
if {[info exists ::env(HOPS_SPEF)]} {
  read_spef $::env(HOPS_SPEF)
} else {
  estimate_parasitics -placement
}
set margin 15.0

proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction==input&&name==CLK"]
}

# Each scan flop's SI pin, its driver and the two leaf nets
set groups [dict create same {} other {} none {} untimed {}]
set skews {}
foreach scan_in [get_pins -hierarchical */SI] {
  set slack [get_property $scan_in slack_min]
  # The hops out of the lockup latches cross from hclk to clk, whose hold is not timed
  if {$slack eq "INF" || $slack eq ""} {
    dict lappend groups untimed [get_full_name $scan_in]
    continue
  }
  set capture [get_cells -of_objects $scan_in]
  set drivers [get_pins -of_objects [get_nets -of_objects $scan_in] -filter "direction==output"]
  set group none
  if {[llength $drivers] == 1} {
    set launch [get_cells -of_objects $drivers]
    if {[string match SDF* [get_property $launch ref_name]]} {
      set capture_clock [clock_pin $capture]
      set launch_clock [clock_pin $launch]
      set same [expr {[get_full_name [get_nets -of_objects $capture_clock]] eq [get_full_name [get_nets -of_objects $launch_clock]]}]
      set group [expr {$same ? "same" : "other"}]
      lappend skews [expr {[get_property $capture_clock arrival_min_rise] - [get_property $launch_clock arrival_min_rise]}]
    }
  }
  dict lappend groups $group $slack
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts [format "%-26s %6s %8s %10s %8s" hops count median_ps under_margin missed]
dict for {group slacks} $groups {
  if {[llength $slacks] == 0 || $group eq "untimed"} {
    continue
  }
  set label [dict get {same "same leaf" other "other leaf" none "from another cell"} $group]
  set under [llength [lmap slack $slacks {if {$slack < $margin} {set slack} else continue}]]
  set missed [llength [lmap slack $slacks {if {$slack < 0} {set slack} else continue}]]
  puts [format "%-26s %6d %8.1f %10d %8d" $label [llength $slacks] [median $slacks] $under $missed]
}
puts "untimed: [llength [dict get $groups untimed]] ([join [dict get $groups untimed] {, }])"
set sorted [lsort -real $skews]
set count [llength $sorted]
puts [format "capture minus launch arrival: median %.1f ps, 10th %.1f ps, 90th %.1f ps" \
  [median $sorted] [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {9 * $count / 10}]]]
