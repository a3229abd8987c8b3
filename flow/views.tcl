# Hand-off views of the final layout, one kind a session: Liberty for the one corner
# loaded, the abstract, or the constraints of one mode
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set view_dir $::env(VIEW_DIR)
set view_corner [lindex $::env(CORNERS) 0]
set view_kind liberty
if {[info exists ::env(VIEW_KIND)]} {
  set view_kind $::env(VIEW_KIND)
}
set ::clock_tree_built 1

# Abstract, with the clock ports marked as clocks
if {$view_kind eq "abstract"} {
  foreach port {clk hclk} {
    [[ord::get_db_block] findBTerm $port] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/rcmd.lef
  exit
}

# Constraints of one mode as timed on the layout. The written file holds every port
# budget against its reference register, so it needs none of the scripts that the
# source constraints call.
if {$view_kind eq "constraints"} {
  set mode $::env(VIEW_MODE)
  set source_file [dict get [list func $::env(RCMD_SDC_FILE) shift $::env(RCMD_SHIFT_SDC_FILE)] $mode]
  source $source_file
  write_sdc -no_timestamp $view_dir/rcmd_$mode.sdc
  exit
}

# The model would count the neighbours' driving cell into every arc of its ports, so
# the constraints, and any file that they read, are run with set_driving_cell ignored
rename set_driving_cell rcmd_set_driving_cell
proc set_driving_cell {args} {
  puts "Views: set_driving_cell $args left out of the timing model"
}
source $::env(RCMD_SDC_FILE)
rename set_driving_cell {}
rename rcmd_set_driving_cell set_driving_cell

set library [dict get {slow rcmd_ss fast rcmd_ff} $view_corner]
write_timing_model -library_name $library -cell_name rcmd $view_dir/$library.lib

# The port budgets count from one register of each clock, which sign-off times at its
# derated arrival behind the ports' driving cell, late for setup and early for hold. The
# model has no OCV, so the views check needs these arrivals to compare its figures with
# sign-off's.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set reference_file [open $::env(REPORTS_DIR)/view_reference_$view_corner.tsv w]
foreach {clock edge} [list clk $core_edge hclk $fabric_edge] {
  set pin [get_pins [lindex $edge end]]
  with_output_to_variable text {
    report_arrival $pin
  }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  puts $reference_file [join [list $clock [get_full_name $pin] $early $late] \t]
}
close $reference_file

# Sign-off takes back the pessimism of the clock path that a launching register shares
# with the budget register (CRPR). A model has no such credit, so the views check allows
# each output's figure to lie below sign-off's by its worst path's credit, measured here.
set delay [dict get {slow max fast min} $view_corner]
set credits {}
foreach crpr {1 0} {
  sta::set_crpr_enabled $crpr
  foreach port [all_outputs] {
    set path [find_timing_paths -to $port -path_delay $delay]
    if {[llength $path] > 0} {
      dict lappend credits [get_full_name $port] [get_property [lindex $path 0] slack]
    }
  }
}
sta::set_crpr_enabled 1
set credit_file [open $::env(REPORTS_DIR)/view_crpr_$view_corner.tsv w]
dict for {port slacks} $credits {
  if {[llength $slacks] == 2} {
    puts $credit_file [join [list $port [format %.2f [expr {[lindex $slacks 0] - [lindex $slacks 1]}]]] \t]
  }
}
close $credit_file
report_checks -path_delay min_max -format end
