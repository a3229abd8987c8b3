# Spare islands against the plan that their insertion wrote
if {[info exists ::env(SPARE_DB)]} {
  set database $::env(SPARE_DB)
} else {
  set database ""
  foreach path [list $::env(RESULTS_DIR)/3_place.odb $::env(RESULTS_DIR)/6_final.odb] {
    if {[file exists $path] && ($database eq "" || [file mtime $path] > [file mtime $database])} {
      set database $path
    }
  }
}
if {[info exists ::env(SPARE_PLAN)]} {
  set plan_file $::env(SPARE_PLAN)
} else {
  set plan_file $::env(RESULTS_DIR)/spares_plan.tsv
}
set bar 20.0
if {[info exists ::env(SPARE_BAR_UM)]} {
  set bar $::env(SPARE_BAR_UM)
}
if {[info exists ::env(SPARE_REPORT)]} {
  set report_file $::env(SPARE_REPORT)
} else {
  set report_file [file join $::env(REPORTS_DIR) spare_report.rpt]
}
if {[info exists ::env(SPARE_BOXES)]} {
  set boxes_file $::env(SPARE_BOXES)
} else {
  set boxes_file [file join $::env(REPORTS_DIR) spare_islands.txt]
}
foreach path [list $database $plan_file] {
  if {$path eq "" || ![file readable $path]} {
    utl::error FLW 770 "No database or plan to read: \"$path\""
  }
}
if {![string is double -strict $bar] || $bar <= 0} {
  utl::error FLW 771 "SPARE_BAR_UM is no distance: $bar"
}
file delete $boxes_file

# Island contents: function, master, count, tie of the inputs
set functions {
  nand2 NAND2x1_ASAP7_75t_L 3 high
  nor2  NOR2x1_ASAP7_75t_L  3 low
  inv   INVx2_ASAP7_75t_L   2 low
  buf   BUFx2_ASAP7_75t_L   1 low
  aoi21 AOI21x1_ASAP7_75t_L 1 high
  oai21 OAI21x1_ASAP7_75t_L 1 low
  aoi22 AOI22x1_ASAP7_75t_L 1 high
  oai22 OAI22x1_ASAP7_75t_L 1 low
  xor2  XOR2x1_ASAP7_75t_L  1 low
  maj   MAJx2_ASAP7_75t_L   1 low
  flop  SDFHx1_ASAP7_75t_R  2 -
  hold  INVx1_ASAP7_75t_R   2 -
  gate  ICGx1_ASAP7_75t_R   1 -
  tielo TIELOx1_ASAP7_75t_L 1 -
  tiehi TIEHIx1_ASAP7_75t_L 1 -
}
set function_names {}
foreach {function master count tie} $functions {
  lappend function_names $function
  dict set expected $function [list $master $count $tie]
}
set chain_count 16

# Plan, where a line of any other form stops the report
set stream [open $plan_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set islands {}
set island_order {}
set plan_cells {}
set unparsed {}
set number 0
foreach line $lines {
  incr number
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if {$kind eq "island" && [llength $fields] == 5
      && [regexp {^spare_(c\d+r\d+x?)$} [lindex $fields 1] -> id]
      && [string is integer -strict [lindex $fields 3]] && [string is integer -strict [lindex $fields 4]]
      && ![dict exists $islands $id]} {
    dict set islands $id [list [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
    lappend island_order $id
  } elseif {$kind eq "cell" && [llength $fields] == 6
      && [regexp {^spare_(c\d+r\d+x?)_([a-z0-9]+)$} [lindex $fields 1] -> id tail]
      && [string is integer -strict [lindex $fields 3]] && [string is integer -strict [lindex $fields 4]]
      && ![dict exists $plan_cells [lindex $fields 1]]} {
    set function ""
    foreach candidate $function_names {
      if {[regexp "^${candidate}(\\d+)\$" $tail -> index]} {
        set function $candidate
      }
    }
    if {$function eq ""} {
      lappend unparsed "$number: $line"
      continue
    }
    dict set plan_cells [lindex $fields 1] [list $id $function $index {*}[lrange $fields 2 5]]
  } else {
    lappend unparsed "$number: $line"
  }
}
foreach name [dict keys $plan_cells] {
  if {![dict exists $islands [lindex [dict get $plan_cells $name] 0]]} {
    lappend unparsed "cell $name belongs to no island of the plan"
  }
}
if {[llength $unparsed] > 0} {
  puts [join [lrange $unparsed 0 19] \n]
  utl::error FLW 772 "[llength $unparsed] lines of $plan_file are not understood"
}
if {[llength $island_order] == 0} {
  utl::error FLW 773 "No island in $plan_file"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bar_dbu [expr {$bar * $dbu}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# The log takes the first 40 findings, the report all of them
set findings {}
set island_findings [dict create]
set cell_findings [dict create]
proc finding {island cell text} {
  lappend ::findings $text
  if {$island ne ""} {
    dict incr ::island_findings $island
  }
  if {$cell ne ""} {
    dict lappend ::cell_findings $cell $text
  }
  if {[llength $::findings] <= 40} {
    puts "FAIL $text"
  }
}

# Netlist walks
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_of {iterm} {
  return [[$iterm getMTerm] getName]
}

# Clock port behind a net
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $driver]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [master_of $driver]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan enable behind a net
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en" && !$inverted}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [master_of $driver]
    if {[regexp {^(INV|CKINV)} $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Driver behind buffers and inverters, and whether an odd number of inverters lies between.
# Repair may put inverter pairs on a spare flop's output.
proc source_pin {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list NULL $inverted]
    }
    set master_name [master_of $driver]
    if {[regexp {^(INV|CKINV)} $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return [list $driver $inverted]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list NULL $inverted]
}

# Open output
proc alone_on {net iterm} {
  return [expr {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [$net getITerms] eq [list $iterm])}]
}

# Next scan stops from a net, through repair buffers
proc scan_loads {net {depth 0}} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [master_of $iterm]
    set pin [pin_of $iterm]
    if {[string match SDF* $master_name] && $pin eq "SI"} {
      lappend found [list cell $inst]
    } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "A2"} {
      lappend found [list cell [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]]
    } elseif {[string match DLL* $master_name] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Chains from their scan inputs
set scan_cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name] || [string match DFFASRHQN* $master_name]} {
    dict set scan_cells [$inst getName] 1
  }
}
set on_chain [dict create]
set chain_state [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    dict set chain_state $i "has no scan_in\[$i\] net"
    continue
  }
  set net [$port getNet]
  set length 0
  set state ""
  while {$state eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set state "forks or breaks after $length cells"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set state [expr {[$object getName] eq "scan_out\[$i\]" ? "ok" : "ends on [$object getName]"}]
    } elseif {$kind eq "lockup"} {
      set net [[$object findITerm Q] getNet]
    } else {
      set name [$object getName]
      if {![dict exists $scan_cells $name] || [dict exists $on_chain $name]} {
        set state "meets $name, which is no scan cell or was met before"
        break
      }
      incr length
      dict set on_chain $name [list $i $length]
      set net [[$object findITerm QN] getNet]
    }
    if {$state eq "" && $net eq "NULL"} {
      set state "stops after $length cells"
    }
  }
  dict set chain_state $i $state
}

# Planned cells in place
set island_cells [dict create]
foreach id $island_order {
  dict set island_cells $id {}
}
dict for {name entry} $plan_cells {
  lassign $entry id function index master x y orient
  dict lappend island_cells $id $name
  lassign [dict get $expected $function] expected_master count
  if {$master ne $expected_master || $index >= $count} {
    finding $id $name "$name: the plan gives $master as $function $index, not one of $count $expected_master"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    finding $id $name "$name is missing"
    continue
  }
  set actual [[$inst getMaster] getName]
  if {$actual ne $master} {
    finding $id $name "$name is $actual, planned $master"
  }
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED FIXED}} {
    finding $id $name "$name is $status, not fixed"
  }
  if {![$inst isDoNotTouch]} {
    finding $id $name "$name is not don't-touch"
  }
  lassign [$inst getLocation] actual_x actual_y
  if {$actual_x != $x || $actual_y != $y || [$inst getOrient] ne $orient} {
    finding $id $name [format "%s is at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" $name \
      [microns $actual_x] [microns $actual_y] [$inst getOrient] [microns $x] [microns $y] $orient]
  }
}

# Island contents
foreach id $island_order {
  set present {}
  foreach name [dict get $island_cells $id] {
    dict incr present [lindex [dict get $plan_cells $name] 1]
  }
  foreach function $function_names {
    set count [expr {[dict exists $present $function] ? [dict get $present $function] : 0}]
    set wanted [lindex [dict get $expected $function] 1]
    if {$count != $wanted} {
      finding $id "" "spare_$id plans $count $function cells, not $wanted"
    }
  }
}

# Island connections
proc island_inst {id function index} {
  return [[ord::get_db_block] findInst "spare_${id}_${function}${index}"]
}

foreach id $island_order {
  set prefix spare_$id
  set ties {}
  foreach {function pin} {tielo L tiehi H} {
    set inst [island_inst $id $function 0]
    set net "NULL"
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
      set net [[$inst findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
      finding $id ${prefix}_${function}0 "${prefix}_${function}0 drives no net"
    }
    lappend ties $net
  }
  lassign $ties low high

  # Combinational spares
  foreach {function master count tie} $functions {
    if {$tie eq "-"} {
      continue
    }
    set tie_net [expr {$tie eq "high" ? $high : $low}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [island_inst $id $function $index]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL" || $net ne $tie_net} {
            finding $id $name "$name/[pin_of $iterm] is on $net_name, not the island's tie $tie"
          }
        } elseif {![alone_on $net $iterm]} {
          finding $id $name "$name/[pin_of $iterm] drives $net_name"
        }
      }
    }
  }

  # Tie nets
  foreach net $ties function {tielo tiehi} {
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      finding $id "" "[$net getName], a tie of spare_$id, reaches a port"
    }
    foreach iterm [$net getITerms] {
      set other [[$iterm getInst] getName]
      if {$other eq "${prefix}_${function}0"} {
        continue
      }
      if {![dict exists $plan_cells $other] || [lindex [dict get $plan_cells $other] 0] ne $id
          || [lindex [dict get $expected [lindex [dict get $plan_cells $other] 1]] 3] eq "-"
          || ![$iterm isInputSignal]} {
        finding $id "" "[$net getName], a tie of spare_$id, reaches $other/[pin_of $iterm]"
      }
    }
  }

  # Spare flops
  for {set index 0} {$index < 2} {incr index} {
    set flop [island_inst $id flop $index]
    set hold [island_inst $id hold $index]
    if {$flop eq "NULL" || $hold eq "NULL"} {
      continue
    }
    set name [$flop getName]
    if {[clock_root [[$flop findITerm CLK] getNet]] ne "clk"} {
      finding $id $name "$name/CLK is not on the clock tree of clk"
    }
    if {![from_scan_enable [[$flop findITerm SE] getNet]]} {
      finding $id $name "$name/SE is not driven by scan_en"
    }
    set d_net [[$flop findITerm D] getNet]
    if {$d_net eq "NULL" || $d_net ne [[$hold findITerm Y] getNet] || [llength [$d_net getITerms]] != 2
        || [llength [$d_net getBTerms]] != 0} {
      finding $id $name "$name/D is not driven by [$hold getName] alone"
    }
    lassign [source_pin [[$hold findITerm A] getNet]] source inverted
    if {$source eq "NULL" || $inverted || [$source getInst] ne $flop || [pin_of $source] ne "QN"} {
      finding $id [$hold getName] "[$hold getName]/A is not driven by $name/QN"
    }
    if {![dict exists $on_chain $name]} {
      finding $id $name "$name is on no scan chain"
    } else {
      lassign [dict get $on_chain $name] chain position
      if {[dict get $chain_state $chain] ne "ok"} {
        finding $id $name "$name is cell $position of chain $chain, which [dict get $chain_state $chain]"
      }
    }
  }

  # Spare clock gate
  set gate [island_inst $id gate 0]
  set flop [island_inst $id flop 0]
  if {$gate ne "NULL"} {
    set name [$gate getName]
    if {[clock_root [[$gate findITerm CLK] getNet]] ne "clk"} {
      finding $id $name "$name/CLK is not on the clock tree of clk"
    }
    if {![from_scan_enable [[$gate findITerm SE] getNet]]} {
      finding $id $name "$name/SE is not driven by scan_en"
    }
    lassign [source_pin [[$gate findITerm ENA] getNet]] source inverted
    if {$source eq "NULL" || $inverted || $flop eq "NULL" || [$source getInst] ne $flop || [pin_of $source] ne "QN"} {
      finding $id $name "$name/ENA is not driven by ${prefix}_flop0/QN"
    }
    set output [$gate findITerm GCLK]
    if {![alone_on [$output getNet] $output]} {
      finding $id $name "$name/GCLK drives [[$output getNet] getName]"
    }
  }
}

# Reach of the placed standard cells. A cell counts when a signal pin of it is connected,
# which leaves out taps and fillers.
set centres {}
foreach id $island_order {
  lassign [dict get $islands $id] kind x y
  lappend centres [list $id $x $y]
}
set reach {}
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set connected 1
      break
    }
  }
  if {!$connected} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set best 0.0
  foreach centre $centres {
    lassign $centre id centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $id
      set best $distance
    }
  }
  lappend reach [list [$inst getName] [$master getName] $x $y $nearest $best]
  if {$best > $bar_dbu} {
    lappend far [$inst getName]
    finding "" "" [format "%s (%s) at (%.2f, %.2f) is %.2f um from the nearest island centre, spare_%s" \
      [$inst getName] [$master getName] [microns $x] [microns $y] [microns $best] $nearest]
  }
}
if {[llength $reach] == 0} {
  utl::error FLW 774 "No placed standard cell in $database"
}
set reach [lsort -real -decreasing -index 5 $reach]
set farthest [lindex $reach 0]

# Report
set stream [open $report_file w]
puts $stream "# database $database"
puts $stream "# plan $plan_file"
puts $stream [format "# bar %.1f um, straight line from a cell's centre to the nearest planned island centre" $bar]
puts $stream ""
puts $stream "Islands (cells found of the planned master, by function)"
set header [format "%-13s %-10s %-16s %-16s %6s" island kind centre_um cells_centre offset]
foreach function $function_names {
  append header [format " %5s" $function]
}
puts $stream "$header  status"
set boxes {}
foreach id $island_order {
  lassign [dict get $islands $id] kind centre_x centre_y
  set counts [dict create]
  set x0 ""
  foreach name [dict get $island_cells $id] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [dict get $plan_cells $name] - function - master
    if {[[$inst getMaster] getName] eq $master} {
      dict incr counts $function
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set planned [format "%.2f,%.2f" [microns $centre_x] [microns $centre_y]]
  if {$x0 eq ""} {
    set cells_centre -
    set offset -
  } else {
    set middle_x [expr {($x0 + $x1) / 2.0}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    set cells_centre [format "%.2f,%.2f" [microns $middle_x] [microns $middle_y]]
    set offset [format "%.2f" [microns [expr {hypot($middle_x - $centre_x, $middle_y - $centre_y)}]]]
    lappend boxes [format "island %.3f %.3f %.3f %.3f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
  lappend boxes [format "centre %.3f %.3f" [microns $centre_x] [microns $centre_y]]
  set line [format "%-13s %-10s %-16s %-16s %6s" spare_$id $kind $planned $cells_centre $offset]
  foreach function $function_names {
    set count [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    append line [format " %5s" $count]
  }
  set count [expr {[dict exists $island_findings $id] ? [dict get $island_findings $id] : 0}]
  puts $stream "$line  [expr {$count == 0 ? "ok" : $count == 1 ? "1 finding" : "$count findings"}]"
}

puts $stream ""
puts $stream "Cells"
puts $stream [format "%-13s %-6s %-22s %-20s %16s %6s  %s" island function cell master planned_um orient status]
foreach id $island_order {
  foreach name [lsort -dictionary [dict get $island_cells $id]] {
    lassign [dict get $plan_cells $name] - function - master x y orient
    set status ok
    if {[dict exists $cell_findings $name]} {
      set status [join [dict get $cell_findings $name] "; "]
    }
    puts $stream [format "%-13s %-6s %-22s %-20s %16s %6s  %s" spare_$id $function $name $master \
      [format "%.3f,%.3f" [microns $x] [microns $y]] $orient $status]
  }
}

puts $stream ""
puts $stream "Chains"
for {set i 0} {$i < $chain_count} {incr i} {
  set spares 0
  dict for {name place} $on_chain {
    if {[lindex $place 0] == $i && [string match spare_* $name]} {
      incr spares
    }
  }
  puts $stream [format "chain %2d: %s, %d spare flops" $i [dict get $chain_state $i] $spares]
}

puts $stream ""
puts $stream [format "Reach: %d placed standard cells, %d beyond %.1f um; the farthest" [llength $reach] [llength $far] $bar]
puts $stream [format "%-60s %-22s %18s %-13s %8s" cell master centre_um nearest distance]
foreach entry [lrange $reach 0 19] {
  lassign $entry name master x y nearest distance
  puts $stream [format "%-60s %-22s %18s %-13s %8.2f" $name $master \
    [format "%.2f,%.2f" [microns $x] [microns $y]] spare_$nearest [microns $distance]]
}

puts $stream ""
puts $stream "Findings: [llength $findings]"
foreach text $findings {
  puts $stream $text
}
close $stream

# Boxes for the picture
foreach name [concat [dict keys $cell_findings] $far] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend boxes [format "cell %.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set stream [open $boxes_file w]
puts $stream [join $boxes \n]
close $stream

lassign $farthest name master x y nearest distance
set cell_count [dict size $plan_cells]
puts [format "Spares: %d islands, %d cells planned, %d spare flops on chains" [llength $island_order] \
  $cell_count [llength [lsearch -all [dict keys $on_chain] spare_*]]]
puts [format "Reach: %d placed standard cells, %d beyond %.1f um, farthest %.2f um from an island centre: %s (%s) to spare_%s" \
  [llength $reach] [llength $far] $bar [microns $distance] $name $master $nearest]
puts "Report in $report_file"
if {[llength $findings] > 0} {
  puts "SPARE FAIL [llength $findings] findings"
  exit 1
}
puts [format "SPARE PASS %d islands, %d cells, every cell within %.1f um of an island centre (farthest %.2f um)" \
  [llength $island_order] $cell_count $bar [microns $distance]]
