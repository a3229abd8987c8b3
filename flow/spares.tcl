# Spare islands made, put in their places, fixed and marked don't-touch before global
# placement, so that the placer plans around them and no repair step sizes, moves or
# removes them. They come after the floorplan's repair, whose timing of scan_en on
# wire-load models grew much worse with the spares' scan enables on it. Names:
# spare_cCrR_ for the grid island in column C and row R, spare_cCrRx_ for an extra island
# whose centre lies in that grid cell, then the cell's function and its number.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The flow sources this file inside a procedure, and the procedures below share these
global keepouts free_x0 free_y0 free_x1 free_y1 segments occupied rows row_height

source [file join [file dirname [info script]] spare_cells.tcl]

# Keep-outs: a macro's halo, with the hold-buffer band before its pins, and the strips of
# port buffers along the core's edges
set macro_keepout 3.0
set edge_keepout 4.0

# Rows an island spans, centred on its centre
set island_rows 4

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Keep-out boxes: macros with their halo, and the hard blockages of the floorplan
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set halo [um $macro_keepout]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set edge [um $edge_keepout]
set free_x0 [expr {$core_x0 + $edge}]
set free_y0 [expr {$core_y0 + $edge}]
set free_x1 [expr {$core_x1 - $edge}]
set free_y1 [expr {$core_y1 - $edge}]

proc inside_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# A centre inside a keep-out moves to the nearest free point, out of the box's nearest
# side; a centre in an edge strip moves inwards
proc free_centre {x y} {
  for {set tries 0} {$tries < 8} {incr tries} {
    set x [expr {max($::free_x0, min($::free_x1, $x))}]
    set y [expr {max($::free_y0, min($::free_y1, $y))}]
    set box [inside_keepout $x $y]
    if {$box eq ""} {
      return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set margin [um 0.5]
    set moves {}
    lappend moves [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y]
    lappend moves [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y]
    lappend moves [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]]
    lappend moves [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]
    set best ""
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x >= $::free_x0 && $new_x <= $::free_x1 && $new_y >= $::free_y0 && $new_y <= $::free_y1} {
        set best [list $new_x $new_y]
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 760 "No free place for a spare island near ($x, $y)"
    }
    lassign $best x y
  }
  utl::error FLW 761 "No free place for a spare island near ($x, $y)"
}

# Centres
set islands {}
set column_pitch [expr {double($core_x1 - $core_x0) / $spare_grid_columns}]
set row_pitch [expr {double($core_y1 - $core_y0) / $spare_grid_rows}]
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    set x [expr {round($core_x0 + ($column + 0.5) * $column_pitch)}]
    set y [expr {round($core_y0 + ($row + 0.5) * $row_pitch)}]
    lassign [free_centre $x $y] x y
    lappend islands [list "c${column}r${row}" $x $y grid]
  }
}
foreach extra $spare_extra_islands {
  lassign $extra id unit x_um y_um
  lassign [free_centre [um $x_um] [um $y_um]] x y
  lappend islands [list $id $x $y $unit]
}

# Rows by their origin's y: a row is cut into segments at macros, each with its stretch
set site_width 0
set row_height 0
set segments [dict create]
set row_orient [dict create]
foreach db_row [$block getRows] {
  lassign [$db_row getOrigin] row_x row_y
  set site_width [[$db_row getSite] getWidth]
  set row_height [[$db_row getSite] getHeight]
  dict lappend segments $row_y [list $row_x [expr {$row_x + [$db_row getSiteCount] * [$db_row getSpacing]}]]
  dict set row_orient $row_y [$db_row getOrient]
}
set rows [lsort -integer [dict keys $segments]]

proc in_segment {row_y x0 x1} {
  foreach segment [dict get $::segments $row_y] {
    lassign $segment a b
    if {$x0 >= $a && $x1 <= $b} {
      return 1
    }
  }
  return 0
}

# Occupied stretches of each row: fixed cells (taps, macros) and hard blockages
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  foreach row_y $::rows {
    if {$row_y + $::row_height > $y0 && $row_y < $y1} {
      dict lappend ::occupied $row_y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER PLACED}} {
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc free_at {row_y x0 x1} {
  if {![dict exists $::occupied $row_y]} {
    return 1
  }
  foreach span [dict get $::occupied $row_y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

set placed 0
foreach island $islands {
  lassign $island id centre_x centre_y kind
  set prefix "spare_${id}"

  # Cells of the island and their widths
  set cells {}
  foreach entry $spare_island_cells {
    lassign $entry function master_name count
    for {set i 0} {$i < $count} {incr i} {
      set inst [$block findInst "${prefix}_${function}${i}"]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        utl::error FLW 763 "Spare ${prefix}_${function}${i} ($master_name) was not made"
      }
      lappend cells [list $inst $function [$inst getMaster]]
    }
  }

  # Rows nearest the centre, and a share of the cells each, laid from the centre outwards
  set nearest [lsort -integer -index 1 [lmap row_y $rows {list $row_y [expr {abs($row_y + $row_height / 2 - $centre_y)}]}]]
  set island_row_list [lsort -integer [lmap pair [lrange $nearest 0 [expr {$island_rows - 1}]] {lindex $pair 0}]]
  set per_row [expr {int(ceil(double([llength $cells]) / $island_rows))}]
  set index 0
  foreach row_y $island_row_list {
    set orient [dict get $row_orient $row_y]
    set row_cells [lrange $cells $index [expr {$index + $per_row - 1}]]
    incr index $per_row
    set width 0
    foreach cell $row_cells {
      incr width [[lindex $cell 2] getWidth]
    }
    # First free stretch for the row's cells, searched outwards from the centre
    set start [expr {$centre_x - $width / 2}]
    set row_x0 [lindex [lindex [dict get $segments $row_y] 0] 0]
    set start [expr {$row_x0 + (($start - $row_x0) / $site_width) * $site_width}]
    set placed_at ""
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$start + $sign * $step * $site_width}]
        if {![in_segment $row_y $x [expr {$x + $width}]]} {
          continue
        }
        if {[free_at $row_y $x [expr {$x + $width}]]} {
          set placed_at $x
          break
        }
      }
      if {$placed_at ne ""} {
        break
      }
    }
    if {$placed_at eq ""} {
      utl::error FLW 764 "No free stretch for island $id in the row at y [expr {double($row_y) / $dbu}]"
    }
    set x $placed_at
    foreach cell $row_cells {
      lassign $cell inst function master
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr x [$master getWidth]
      incr placed
    }
    dict lappend occupied $row_y [list $placed_at $x]
  }

  puts [format "Spare island %s (%s) at (%.2f, %.2f) um" $id $kind \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}
puts "Spares: [llength $islands] islands, $placed cells placed"

# Ties and hold loops are kept from repair too
foreach net [$block getNets] {
  if {[regexp {^spare_\w+_(zero|one|flop\d+_d)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# The plan, for the spare report: each island's centre, and each cell's master and place
set plan [open $::env(RESULTS_DIR)/spares_plan.tsv w]
foreach island $islands {
  lassign $island id centre_x centre_y kind
  puts $plan [join [list island "spare_${id}" $kind $centre_x $centre_y] \t]
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $plan [join [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
  }
}
close $plan
