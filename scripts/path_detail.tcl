# One setup path in detail on a routed database at the slow corner, under the functional
# constraints as sign-off reads them: the path cell by cell, where each cell stands and
# how far apart the cells of each stage stand, and what else stands in the
# box that the path's cells span (other units' cells, spare cells)
#
#   DETAIL_DB     the database
#   DETAIL_SPEF   its extracted parasitics
#   DETAIL_FROM   the launching register (an instance name)
#   DETAIL_TO     the capturing register's data pin
#
# Fails when a variable is missing or no path joins the two.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {DETAIL_DB DETAIL_SPEF DETAIL_FROM DETAIL_TO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not given"
    exit 1
  }
}
read_db $::env(DETAIL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(DETAIL_SPEF)
set ::clock_tree_built 1
source $::env(RCMD_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set from_cells [get_cells -quiet $::env(DETAIL_FROM)]
set to_pins [get_pins -quiet $::env(DETAIL_TO)]
if {[llength $from_cells] != 1 || [llength $to_pins] != 1} {
  puts "FAIL DETAIL_FROM names [llength $from_cells] cells and DETAIL_TO [llength $to_pins] pins, not one each"
  exit 1
}
set from_clock [get_pins -of_objects $from_cells -filter "direction == input && is_clock"]
set paths [find_timing_paths -path_delay max -from $from_clock -to $to_pins]
if {[llength $paths] == 0} {
  puts "FAIL no setup path from $::env(DETAIL_FROM) to $::env(DETAIL_TO)"
  exit 1
}
set path [lindex $paths 0]
puts [format "PATH %s -> %s slack %.1f ps on %s" $::env(DETAIL_FROM) $::env(DETAIL_TO) \
  [get_property $path slack] [file tail $::env(DETAIL_DB)]]
report_checks -path_delay max -from $from_clock -to $to_pins -fields {fanout cap slew} -digits 1

# The path's cells in order, with their places, and the stage distances between them
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set cells {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    continue
  }
  set name [get_full_name $cell]
  if {[lindex $cells end] ne $name} {
    lappend cells $name
  }
}
set total 0.0
set previous ""
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
puts [format "%-50s %-24s %9s %9s %9s" cell master x_um y_um stage_um]
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL no instance $name in the database"
    exit 1
  }
  lassign [centre $inst] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  set step 0.0
  if {$previous ne ""} {
    set step [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
  }
  set total [expr {$total + $step}]
  set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
  set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  puts [format "%-50s %-24s %9.2f %9.2f %9.2f" $name [[$inst getMaster] getName] $x $y $step]
  set previous [list $x $y]
}
puts [format "STAGES %d cells, %.1f um from cell to cell, box %.1f x %.1f um at (%.1f, %.1f)" \
  [llength $cells] $total [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]

# What stands in the path's box: cells by the first part of their name
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [centre $inst] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set unit spare
  } elseif {[string match *.* $name]} {
    set unit [lindex [split $name .] 0]
  } else {
    set unit top
  }
  dict incr counts $unit
}
foreach {unit n} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "BOX %-28s %6d cells" $unit $n]
}
