# ECO 1, routing: the nets that the edits touched lose their wires and are routed again;
# the rest keep theirs
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_place.odb eco1_0_start.sdc
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/eco1_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO 1: [llength $names] nets to route"

set_propagated_clock [all_clocks]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
write_db $::env(RESULTS_DIR)/eco1_3_grt.odb

detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
  error "ECO 1: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/eco1_4_route.odb
