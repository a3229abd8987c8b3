# Forwarding loops of the histogram lanes at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
set database 3_place.odb
set constraints 3_place.sdc
if {[info exists ::env(LOOP_DB)]} {
  set database $::env(LOOP_DB)
}
if {[info exists ::env(LOOP_SDC)]} {
  set constraints $::env(LOOP_SDC)
}
load_design $database $constraints

# Extracted parasitics on a routed database, else the placement estimate
if {[info exists ::env(LOOP_SPEF)]} {
  read_spef $::env(LOOP_SPEF)
} else {
  estimate_parasitics -placement
}

set corner slow
set lane_count 8
set report_file [file join $::env(REPORTS_DIR) loop_report.rpt]
set failures {}

proc failure {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Loop registers of each lane: the sum, the two write stages, the read data and the
# bypass selects, all of which end at the sum
set groups {sum_q write_q1 write_q2 rd_q select}
set registers {}
foreach cell [get_cells *u_hist_lane*] {
  set name [get_full_name $cell]
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_hist_lane\.(sum_q|write_q1|write_q2|rd_q|select)[_\[$]} $name -> lane group]} {
    dict lappend registers "$lane $group" $cell
  }
}

# Worst path into every sum bit from every register group
set stream [open $report_file w]
puts $stream [format "%-5s %-9s %-60s %-60s %9s" lane from startpoint endpoint slack_ps]
set loop_endpoints {}
set loop_cells {}
set loops 0
set worst ""
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $registers "$lane sum_q"]} {
    failure "lane $lane has no sum_q registers"
    continue
  }
  set endpoints {}
  foreach cell [dict get $registers "$lane sum_q"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */D [get_full_name $pin]]} {
        lappend endpoints $pin
      }
    }
  }
  lappend loop_endpoints {*}$endpoints
  set complete 1
  foreach group $groups {
    if {![dict exists $registers "$lane $group"]} {
      failure "lane $lane has no $group registers"
      set complete 0
      continue
    }
    set starts [dict get $registers "$lane $group"]
    lappend loop_cells {*}$starts
    set paths [find_timing_paths -from $starts -to $endpoints -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -corner $corner]
    if {[llength $paths] == 0} {
      failure "lane $lane: no timed path from $group to sum_q"
      set complete 0
      continue
    }
    set group_worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $stream [format "%-5d %-9s %-60s %-60s %9.1f" $lane $group $start $end $slack]
      if {$group_worst eq "" || $slack < $group_worst} {
        set group_worst $slack
      }
    }
    puts [format "lane %d %-9s %3d paths, worst slack %7.1f ps" $lane $group [llength $paths] $group_worst]
    if {$group_worst < 0} {
      failure "lane $lane: negative slack from $group to sum_q"
    }
    if {$worst eq "" || $group_worst < $worst} {
      set worst $group_worst
    }
  }
  if {$complete} {
    incr loops
  }
}
close $stream
puts "Loops found: $loops of $lane_count, worst slack $worst ps, every path in $report_file"
if {$loops < $lane_count} {
  failure "only $loops forwarding loops found"
}

# Logic of the loops: what the loop registers drive that also feeds the sums
proc full_names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc is_register {cell} {
  return [regexp {^(SDF|DFF|DLL|ICG|fake)} [get_property $cell ref_name]]
}

set feeds_sums {}
set pending $loop_endpoints
while {[llength $pending] > 0} {
  set pin [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $feeds_sums [get_full_name $net]]} {
    continue
  }
  dict set feeds_sums [get_full_name $net] 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set feeds_sums [get_full_name $cell] 1
    if {![is_register $cell]} {
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
}

set loop_logic {}
set pending {}
foreach cell $loop_cells {
  lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
}
while {[llength $pending] > 0} {
  set pin [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![dict exists $feeds_sums [get_full_name $net]] || [dict exists $loop_logic [get_full_name $net]]} {
    continue
  }
  dict set loop_logic [get_full_name $net] 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    dict set loop_logic [get_full_name $load] 1
    set cell [get_cells -of_objects $load]
    if {![is_register $cell] && [dict exists $feeds_sums [get_full_name $cell]]} {
      dict set loop_logic [get_full_name $cell] 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set loop_logic [get_full_name $output] 1
        lappend pending $output
      }
    }
  }
}

# Where a loop path may start and end
set loop_starts {clk 1}
foreach cell $loop_cells {
  dict set loop_starts [get_full_name $cell] 1
  foreach pin [full_names [get_pins -of_objects $cell]] {
    dict set loop_starts $pin 1
  }
}
set loop_ends {clk 1}
foreach pin $loop_endpoints {
  dict set loop_ends [get_full_name $pin] 1
  dict set loop_ends [get_full_name [get_cells -of_objects $pin]] 1
}

# No timing exception may touch that logic. The constraints as loaded are written out,
# and each exception's objects are checked against it.

set written [file join $::env(OBJECTS_DIR) loop_report_constraints.sdc]
write_sdc $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

namespace eval loop_exceptions {
  variable found {}
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
    proc $command {args} "lappend [namespace current]::found \[list $command \$args\]"
  }
}
foreach line [split $text \n] {
  if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\M} $line]} {
    namespace eval loop_exceptions $line
  }
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name [get_name $object]
    }
    lappend names $name
  }
  return $names
}

proc named_in {names set} {
  foreach name $names {
    if {[dict exists $set $name]} {
      return 1
    }
  }
  return 0
}

puts "Timing exceptions checked against the loops: [llength $loop_exceptions::found]"
foreach entry $loop_exceptions::found {
  set command [lindex $entry 0]
  set arguments [lindex $entry 1]
  set touched 1
  set named 0
  if {$command eq "set_disable_timing"} {
    set named 1
    set touched [named_in [object_names [lindex $arguments end]] [dict merge $loop_logic $loop_starts]]
  }
  for {set i 0} {$i < [llength $arguments] && $command ne "set_disable_timing"} {incr i} {
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $arguments $i] -> - kind]} {
      incr i
      set named 1
      set names [object_names [lindex $arguments $i]]
      switch $kind {
        from {set inside [named_in $names $loop_starts]}
        to {set inside [named_in $names $loop_ends]}
        through {set inside [named_in $names [dict merge $loop_logic $loop_starts $loop_ends]]}
      }
      if {!$inside} {
        set touched 0
      }
    }
  }
  if {$named && $touched} {
    failure "timing exception $command touches the forwarding loops"
  }
}

if {[llength $failures] > 0} {
  puts "Loop report: [llength $failures] failures"
  exit 1
}
puts "Loop report: passed"
