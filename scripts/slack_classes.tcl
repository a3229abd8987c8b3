# Worst setup or hold slack by class of path, on one database at one corner, under the
# functional constraints as sign-off reads them (scan_en and test_mode held at 0)
#
#   CLASS_DB      the database, by default the global route's
#   CLASS_CHECK   setup (slow corner) or hold (fast corner); the corner is the one loaded
#   CLASS_IDEAL   1 for ideal clocks (a database from before the tree)
#   CLASS_SPEF    extracted parasitics
#   CLASS_GRT     1 for the estimate from the database's global routes; else the
#                 placement estimate
#   CLASS_PATHS   how many endpoints to classify, worst first
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/5_1_grt.odb
if {[info exists ::env(CLASS_DB)]} {
  set database $::env(CLASS_DB)
}
set check $::env(CLASS_CHECK)
set corner [lindex $::env(CORNERS) 0]
set path_limit 100000
if {[info exists ::env(CLASS_PATHS)]} {
  set path_limit $::env(CLASS_PATHS)
}
set ideal [expr {[info exists ::env(CLASS_IDEAL)] && $::env(CLASS_IDEAL)}]
set delay [dict get {setup max hold min} $check]
set stem [file rootname [file tail $database]]
set report_file [file join $::env(REPORTS_DIR) slack_classes_${stem}_$check.rpt]

read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
  set parasitics "extracted ([file tail $::env(CLASS_SPEF)])"
} elseif {[info exists ::env(CLASS_GRT)] && $::env(CLASS_GRT)} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built [expr {!$ideal}]
source $::env(RCMD_SDC_FILE)

# Loop registers of the lanes, as the loop report names them
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc loop_lane {name} {
  if {[regexp {^g_lane\[(\d+)\]\.u_hist_lane\.(sum_q|write_q1|write_q2|rd_q|select)[_\[$]} $name -> lane]} {
    return $lane
  }
  return ""
}

proc is_macro {cell} {
  return [regexp {^fake} [get_property $cell ref_name]]
}

# Class of a path, by the first rule that holds
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [plain [get_full_name $start]]
  set end_name [plain [get_full_name $end]]
  set start_port [expr {[get_property $start direction] eq "input" && [llength [get_ports -quiet $start_name]] > 0}]
  set end_port [expr {[llength [get_ports -quiet $end_name]] > 0}]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_full_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_full_name $end_clock]}]
  set start_cell [expr {$start_port ? "" : [get_cells -quiet -of_objects $start]}]
  set end_cell [expr {$end_port ? "" : [get_cells -quiet -of_objects $end]}]
  set start_lane [loop_lane $start_name]
  if {!$start_port && !$end_port && $start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossing
  }
  if {$start_lane ne "" && $start_lane eq [loop_lane $end_name] && [regexp {\.sum_q[_\[$]} $end_name]} {
    return loop
  }
  if {([string match u_row_store.g_channel* $start_name] || [string match u_row_store.held_record* $start_name])
      && [string match u_row_store.* $end_name]} {
    return stale_record
  }
  if {[string match */ENA $end_name]} {
    return clock_gate
  }
  if {$start_cell ne "" && [is_macro $start_cell]} {
    return sram_read
  }
  if {$end_cell ne "" && [is_macro $end_cell]} {
    return sram_write
  }
  if {$start_port || $end_port} {
    return port
  }
  if {[string match u_row_search.u_estimate.* $start_name] || [string match u_row_search.u_estimate.* $end_name]} {
    return estimate
  }
  if {[string match u_row_search.* $start_name] || [string match u_row_search.* $end_name]} {
    return row_search
  }
  if {[string match g_lane* $end_name]} {
    return lane
  }
  return "other"
}

set classes {loop stale_record estimate row_search sram_read sram_write port clock_gate crossing lane other}
set paths [find_timing_paths -path_delay $delay -group_path_count $path_limit \
  -endpoint_path_count 1 -sort_by_slack]
set list_limit 25
foreach class $classes {
  dict set listed $class {}
  dict set count $class 0
  dict set failing $class 0
  dict set total $class 0.0
}
set units {}
set worst {}
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  dict incr count $class
  if {$slack < 0} {
    dict incr failing $class
    dict set total $class [expr {[dict get $total $class] + $slack}]
    if {$class eq "other"} {
      set unit [lindex [split [plain [get_full_name [get_property $path endpoint]]] .] 0]
      dict incr units $unit
    }
  }
  if {![dict exists $worst $class]} {
    dict set worst $class $path
  }
  if {$slack < 0 && [llength [dict get $listed $class]] < $list_limit} {
    dict lappend listed $class [format "%10.1f  %s -> %s" $slack \
      [plain [get_full_name [get_property $path startpoint]]] [plain [get_full_name [get_property $path endpoint]]]]
  }
}

set header [format "%s slack by class on %s at %s, %s clocks, %s; %d endpoints read" \
  $check [file tail $database] $corner [expr {$ideal ? "ideal" : "propagated"}] $parasitics [llength $paths]]
puts $header
set stream [open $report_file w]
puts $stream $header
set line [format "%-12s %9s %9s %11s %10s  %s" class endpoints failing tns_ps worst_ps "worst path"]
puts $line
puts $stream $line
foreach class $classes {
  if {![dict exists $worst $class]} {
    set line [format "%-12s %9d %9s %11s %10s  -" $class 0 - - -]
  } else {
    set path [dict get $worst $class]
    set line [format "%-12s %9d %9d %11.1f %10.1f  %s -> %s" $class [dict get $count $class] \
      [dict get $failing $class] [dict get $total $class] [get_property $path slack] \
      [plain [get_full_name [get_property $path startpoint]]] [plain [get_full_name [get_property $path endpoint]]]]
  }
  puts $line
  puts $stream $line
}
if {[dict size $units] > 0} {
  set line "other, failing endpoints by unit: [join [lmap {unit n} $units {format "%s %d" $unit $n}] {, }]"
  puts $line
  puts $stream $line
}
if {[llength $paths] == 0} {
  puts "FAIL no timed paths"
  exit 1
}

# The failing endpoints of each class, worst first, up to the limit
foreach class $classes {
  if {[dict get $failing $class] > 0} {
    puts $stream "\n$class: [dict get $failing $class] failing endpoints, the worst $list_limit at most"
    puts $stream [join [dict get $listed $class] \n]
  }
}

# The worst path of each class, cell by cell
foreach class $classes {
  if {![dict exists $worst $class]} {
    continue
  }
  set path [dict get $worst $class]
  puts $stream "\n=== $class"
  with_output_to_variable text {
    report_checks -path_delay $delay -from [get_property $path startpoint] \
      -to [get_property $path endpoint] -fields {fanout cap slew} -digits 1
  }
  puts $stream $text
}
close $stream
puts "Worst path of each class in $report_file"
