# Outline before the rows exist, macros once they do
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {[llength [$block getRows]] == 0} {

  # Cell area, with every flop counted at the size of its scan twin, over the frozen core
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
      set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  return
}

# Macros by kind
set bank_macros {}
set row_macro {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {![regexp {lane\D{0,3}(\d+)} [$inst getName] -> lane]} {
        utl::error FLW 701 "Histogram bank [$inst getName] names no lane"
      }
      lappend bank_macros [list $lane $inst]
    }
    fakeram_256x64 {
      lappend row_macro $inst
    }
  }
}
if {[llength $bank_macros] != 8 || [llength $row_macro] != 1} {
  utl::error FLW 702 "Expected 8 histogram banks and 1 row SRAM, found [llength $bank_macros] and [llength $row_macro]"
}
set bank_macros [lsort -integer -index 0 $bank_macros]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Row SRAM in the north-east corner, pins facing west into the row store
set row_master [$row_macro getMaster]
set row_width [microns [$row_master getWidth]]
set row_height [microns [$row_master getHeight]]
place_macro -macro_name [$row_macro getName] -orientation R0 \
  -location [list [expr {$core_right - $row_width}] [expr {$core_top - $row_height}]]

# Histogram banks in two rows of four against the north and south edges, clear of the
# row store west of the row SRAM. M4 is horizontal and the pins are on one long edge,
# so the banks stand upright with their pins to the west, where each lane's logic sits.
set row_store_room 20.0
set bank_master [[lindex $bank_macros 0 1] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set slot [expr {($core_right - $row_width - $row_store_room - $core_left) / 4.0}]
foreach entry $bank_macros {
  lassign $entry lane inst
  set column [expr {$lane % 4}]
  set x [expr {$core_left + ($column + 1) * $slot - $bank_width}]
  if {$lane < 4} {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list $x [expr {$core_top - $bank_height}]]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX -location [list $x $core_bottom]
  }
}

# The placer puts pins on tracks, which can push a macro over the core edge: step
# it back by whole track pitches
set macros [concat [lmap entry $bank_macros {lindex $entry 1}] $row_macro]
set tech [$db getTech]
set pitch_y [[$tech findLayer M4] getPitch]
set pitch_x [[$tech findLayer M5] getPitch]
foreach inst $macros {
  set box [$inst getBBox]
  set shift_x [expr {max(0, [$box xMax] - [$core xMax])}]
  set shift_y [expr {max(0, [$box yMax] - [$core yMax])}]
  set shift_x [expr {int(ceil(double($shift_x) / $pitch_x)) * $pitch_x}]
  set shift_y [expr {int(ceil(double($shift_y) / $pitch_y)) * $pitch_y}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift_x}] [expr {$y - $shift_y}]
}

# Macro pins sit on the left edge on M4, 24 nm short of the macros' own supply rails.
# The router reaches them cleanly at one offset from the vertical tracks, which repeat
# every 144 nm (three M5 pitches, four M3 pitches); at other offsets 850 spacing and
# short violations stayed on M4.
set track_period [expr {round(0.144 * $dbu)}]
set pin_offset [expr {round(0.114 * $dbu)}]
foreach inst $macros {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - ($x - $pin_offset) % $track_period}] $y
}

# Legal positions only
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 703 "Macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 704 "Macro [$inst getName] has its pins off a vertical edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 705 "Macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Room for hold buffers in front of the pins: global placement keeps logic out of
# these blockages, and they turn soft after it for the repair buffers
set hold_band 3.0
foreach inst $macros {
  set box [$inst getBBox]
  set band [expr {round($hold_band * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
}

# Channels narrower than this between macros of one row fill with logic that can't
# route out, so they are blocked
set narrowest_channel 12.0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
    set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$gap > 0 && $gap < $narrowest_channel && $overlap > 0} {
      odb::dbBlockage_create $block [$box xMax] \
        [expr {max([$box yMin], [$other_box yMin])}] [$other_box xMin] \
        [expr {min([$box yMax], [$other_box yMax])}]
      puts "Blocked the channel between [$inst getName] and [$other getName]"
    }
  }
}
