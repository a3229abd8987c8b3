# ECO 1, placement: the new cells go to free sites, and every start cell stays
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_netlist.odb eco1_0_start.sdc
set block [ord::get_db_block]

set status {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  } else {
    lassign [$inst getLocation] x y
    puts "placed $name [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco1_2_place.odb
