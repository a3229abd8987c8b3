# ECO 1, fill: the start's fillers go back where no new cell stands, and new ones fill
# what is left
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_4_route.odb eco1_0_start.sdc
set block [ord::get_db_block]

# Sites taken by the new cells, by row
set taken {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set stream [open $::env(RESULTS_DIR)/eco1_fillers.txt]
set kept 0
set dropped {}
foreach line [split [string trim [read $stream]] \n] {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $taken {
    lassign $box left bottom box_right box_top
    if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $stream
puts "ECO 1: $kept fillers kept, [llength $dropped] under new cells: [lsort $dropped]"

filler_placement -prefix FILLER_eco1_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
