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
set target_utilization 54.0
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
puts [format "Utilization %.1f%% in %s (target %.1f%% at the floorplan)" $utilization [file tail $database] $target_utilization]
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_tolerance} {
  failure [format "starting utilization %.1f%%, not %.1f%%" $utilization $target_utilization]
}

if {[llength $failures] > 0} {
  puts "Cell mix: [llength $failures] failures"
  exit 1
}
puts "Cell mix: passed"
