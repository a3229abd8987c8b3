# Setup and hold checks at one input of each SRAM kind, on the final database with its
# extracted parasitics, with and without the constraints' check derate on the SRAMs
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(RCMD_SDC_FILE)
set corner [lindex $::env(CORNERS) 0]
set report_file [file join $::env(REPORTS_DIR) sram_checks_$corner.rpt]
set report [open $report_file w]
puts $report "SRAM checks at the $corner corner"

proc check_line {pin delay} {
  set check [dict get {max setup min hold} $delay]
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $delay -format full -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $text -> margin]} {
    error "no $check check at [get_full_name $pin]"
  }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "no $check slack at [get_full_name $pin]"
  }
  return [format "%-5s %-48s library %s time %7.2f ps, slack %7.2f ps" $check \
    [get_full_name $pin] $check $margin $slack]
}

set pins {}
foreach sram {fakeram_256x64 fakeregfile_128x64} {
  set cells [get_cells -hierarchical -filter "ref_name == $sram"]
  if {[llength $cells] == 0} {
    error "no instance of $sram"
  }
  lappend pins [lindex [get_pins -of_objects [lindex $cells 0] -filter "direction == input && name =~ *addr*"] 0]
}

# As constrained
foreach pin $pins {
  foreach delay {max min} {
    puts $report "constrained    [check_line $pin $delay]"
  }
}

# Without the check derate
foreach sram {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early 1.0 -cell_check [get_lib_cells */$sram]
  set_timing_derate -late 1.0 -cell_check [get_lib_cells */$sram]
}
foreach pin $pins {
  foreach delay {max min} {
    puts $report "without derate [check_line $pin $delay]"
  }
}
close $report
puts [exec cat $report_file]
