# Threshold-voltage mix of a layout, or the utilization that its floorplan starts at
set stage final
if {[info exists ::env(MIX_STAGE)]} {
  set stage $::env(MIX_STAGE)
}
set database [dict get {floorplan 2_floorplan.odb cts 4_cts.odb route 5_route.odb final 6_final.odb} $stage]
set database $::env(RESULTS_DIR)/$database
if {[info exists ::env(MIX_DB)]} {
  set database $::env(MIX_DB)
}
set max_slvt_pct 35.0
if {[info exists ::env(MIX_MAX_SLVT_PCT)]} {
  set max_slvt_pct $::env(MIX_MAX_SLVT_PCT)
}
# Starting utilization: a target for the grade whose synthesis froze the outline, none
# for a grade that takes the outline as it is
set target_utilization $::env(START_UTILIZATION)
set utilization_tolerance 1.0
set failures {}

proc failure {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Cells of each threshold voltage, flops and clock cells included; taps, fill and
# macros are no logic
read_db $database
set block [ord::get_db_block]
set counts {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isPhysicalOnly]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    failure "[$inst getName] ([$master getName]) has no threshold voltage in its name"
    continue
  }
  dict incr counts $flavour
  incr total
}
foreach flavour {R L SL} name {RVT LVT SLVT} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  puts [format "%-4s %7d cells %5.1f%%" $name $count [expr {100.0 * $count / max($total, 1)}]]
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set slvt_pct [expr {100.0 * $slvt / max($total, 1)}]
puts [format "SLVT %.1f%% of %d cells in %s (limit %.1f%%)" $slvt_pct $total [file tail $database] $max_slvt_pct]
if {$total == 0} {
  failure "no cells in $database"
}
if {$stage ne "floorplan" && $slvt_pct > $max_slvt_pct} {
  failure [format "SLVT share %.1f%% over %.1f%%" $slvt_pct $max_slvt_pct]
}

# Utilization: cells and macros over the core, held to the target at the floorplan
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPhysicalOnly] || [$master getType] ni {CORE BLOCK}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
if {$target_utilization eq ""} {
  puts [format "Utilization %.1f%% in %s (no target at this grade)" $utilization [file tail $database]]
} elseif {![string is double -strict $target_utilization]} {
  failure "START_UTILIZATION is no percentage: $target_utilization"
} else {
  puts [format "Utilization %.1f%% in %s (target %.1f%% at the floorplan)" $utilization [file tail $database] $target_utilization]
}
if {$stage eq "floorplan" && [string is double -strict $target_utilization]
    && abs($utilization - $target_utilization) > $utilization_tolerance} {
  failure [format "starting utilization %.1f%%, not %.1f%%" $utilization $target_utilization]
}

# Cells by kind, for the size against the plan
proc cell_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[string match TAPCELL* $master_name]} {
    return tap
  }
  if {[$inst isPhysicalOnly] || [regexp {^(FILLER|DECAP)} $master_name]} {
    return fill
  }
  if {[regexp {^(DFF|SDF|DLL|DHL)} $master_name]} {
    return register
  }
  if {[string match ICG* $master_name]} {
    return clock_gate
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    return tree_buffer
  }
  if {[string match hold* $name]} {
    return hold_buffer
  }
  if {[regexp {^(input|output|port_buffer_)} $name]} {
    return port_buffer
  }
  if {[regexp {^(rebuffer|split|buffer|wire|load_slew|max_|clone|gate_clone)} $name]
      || [regexp {^(BUF|HB)} $master_name]} {
    return repair_buffer
  }
  return logic
}

set microns [[$block getTech] getDbUnitsPerMicron]
set kind_counts [dict create]
set kind_areas [dict create]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  set master [$inst getMaster]
  dict incr kind_counts $kind
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
  dict set kind_areas $kind [expr {([dict exists $kind_areas $kind] ? [dict get $kind_areas $kind] : 0.0) + $cell_area}]
}
set placed 0
set placed_area 0.0
puts [format "%-14s %8s %10s" kind cells area_um2]
foreach kind {logic register clock_gate tree_buffer repair_buffer port_buffer hold_buffer tap fill macro} {
  set count [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
  set kind_area [expr {[dict exists $kind_areas $kind] ? [dict get $kind_areas $kind] : 0.0}]
  puts [format "%-14s %8d %10.1f" $kind $count $kind_area]
  if {$kind ni {fill macro}} {
    incr placed $count
    set placed_area [expr {$placed_area + $kind_area}]
  }
}
puts [format "%-14s %8d %10.1f" placed $placed $placed_area]

if {[llength $failures] > 0} {
  puts "Cell mix: [llength $failures] failures"
  exit 1
}
puts "Cell mix: passed"
