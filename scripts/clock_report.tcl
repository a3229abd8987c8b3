# Clock insertion, skew and port-register spread of a built tree, one corner a session
set database $::env(RESULTS_DIR)/4_cts.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set report_corner [lindex $::env(CORNERS) 0]
set max_insertion 350.0
set max_skew 80.0
set max_port_spread 30.0
foreach {name variable} {CLOCK_MAX_INSERTION max_insertion CLOCK_MAX_SKEW max_skew
                         CLOCK_MAX_PORT_SPREAD max_port_spread} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set report_file [file join $::env(REPORTS_DIR) clock_report_$report_corner.rpt]
set failures {}

proc failure {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Design, parasitics, then the functional constraints of the built tree
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(RCMD_SDC_FILE)

# Sinks by kind. Clock gates are part of the tree, not sinks.
set ::macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend ::macro_masters [$master getName]
    }
  }
}

proc clock_sinks {clock} {
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master ni $::macro_masters && ![string match ICG* $master]} {
      lappend flops $pin
    }
  }
  set macros {}
  foreach master $::macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_clocks -quiet $clock] in [get_property $pin clocks]} {
          lappend macros $pin
        }
      }
    }
  }
  return [list $flops $macros]
}

# Late and nominal arrival, the nominal one midway between early and late
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [list $late [expr {($late + $early) / 2.0}]]
}

set stream [open $report_file w]
puts $stream "# corner $report_corner, database $database"
puts $stream [format "%-6s %-6s %-90s %9s %9s" clock kind pin late_ps nominal_ps]

# Core clock: insertion to every flop and SRAM clock pin, and skew among them
lassign [clock_sinks clk] flops macros
if {[llength $flops] == 0 || [llength $macros] == 0} {
  failure "clk reaches [llength $flops] flops and [llength $macros] SRAM clock pins"
}
set nominal {}
set latest ""
set latest_pin ""
foreach pin [concat $flops $macros] {
  lassign [arrival $pin] late middle
  set kind [expr {$pin in $macros ? "sram" : "flop"}]
  puts $stream [format "%-6s %-6s %-90s %9.1f %9.1f" clk $kind [get_full_name $pin] $late $middle]
  dict set nominal [get_full_name $pin] $middle
  if {$latest eq "" || $late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
}
set values [lsort -real [dict values $nominal]]
set earliest [lindex $values 0]
set skew [expr {[lindex $values end] - $earliest}]
set macro_values [lmap pin $macros {dict get $nominal [get_full_name $pin]}]
set flop_values [lmap pin $flops {dict get $nominal [get_full_name $pin]}]
puts [format "clk at %s: %d flops, %d SRAM clock pins" $report_corner [llength $flops] [llength $macros]]
puts [format "  insertion, late: %.1f ps at %s (limit %.1f)" $latest $latest_pin $max_insertion]
puts [format "  nominal arrivals: flops %.1f to %.1f ps, SRAMs %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$flop_values] [tcl::mathfunc::max {*}$flop_values] \
  [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
puts [format "  skew among all sinks: %.1f ps (limit %.1f)" $skew $max_skew]
if {$latest > $max_insertion} {
  failure [format "clk insertion %.1f ps over %.1f" $latest $max_insertion]
}
if {$skew > $max_skew} {
  failure [format "clk skew %.1f ps over %.1f" $skew $max_skew]
}

# Registers on port paths, against the mean arrival of all flops of their clock
foreach clock {clk hclk} {
  lassign [clock_sinks $clock] flops macros
  set mean 0.0
  set arrivals {}
  foreach pin $flops {
    set middle [lindex [arrival $pin] 1]
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $middle
    set mean [expr {$mean + $middle}]
  }
  set mean [expr {$mean / [llength $flops]}]

  # Only ports with a delay against a clock: the reset's bound ignores clock latency
  set ends {}
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports {clk hclk}]]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $path startpoint_clock] ne ""} {
      dict set ends [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $path endpoint_clock] ne ""} {
      dict set ends [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]] 1
    }
  }
  set worst 0.0
  set worst_register ""
  set count 0
  foreach register [dict keys $ends] {
    if {![dict exists $arrivals $register]} {
      continue
    }
    incr count
    set offset [expr {[dict get $arrivals $register] - $mean}]
    puts $stream [format "%-6s %-6s %-90s %9s %9.1f" $clock port $register "" [dict get $arrivals $register]]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_register $register
    }
  }
  puts [format "%s port registers at %s: %d, mean of all flops %.1f ps, farthest %+.1f ps at %s (limit %.1f)" \
    $clock $report_corner $count $mean $worst $worst_register $max_port_spread]
  if {$count == 0} {
    failure "$clock has no registers on port paths"
  }
  if {abs($worst) > $max_port_spread} {
    failure [format "%s port register %s is %+.1f ps from the mean" $clock $worst_register $worst]
  }
}
close $stream
puts "Every sink in $report_file"

if {[llength $failures] > 0} {
  puts "Clock report: [llength $failures] failures"
  exit 1
}
puts "Clock report: passed"
