# Ports by edge, as the data flows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Port names in bus order, grouped by the given name patterns
proc ports_in_order {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      if {[regexp "^(${pattern})(\\\[(\\d+)\\\])?\$" $name -> base - index]} {
        lappend group [list $base [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $group]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Spread pins evenly over one stretch of an edge
proc spread_pins {names edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west {set location [list 0.0 $position]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
      south {set location [list $position 0.0]}
      north {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: coefficients, lanes 0 to 3 in the north half, descriptors between
set west_north [ports_in_order {coef_data}]
set west_south [lrange $west_north 64 end]
set west_north [lrange $west_north 0 63]
set west_middle [ports_in_order {coef_valid coef_ready coef_last blk_[a-z_]+}]
set west_span [expr {($core_top - $core_bottom) / 3.0}]
spread_pins [lreverse $west_north] west [expr {$core_top - $west_span}] $core_top M4
spread_pins [lreverse $west_middle] west [expr {$core_bottom + $west_span}] [expr {$core_top - $west_span}] M4
spread_pins [lreverse $west_south] west $core_bottom [expr {$core_bottom + $west_span}] M4

# North: lookahead over the row SRAM and the row store beside it
set row_master [[ord::get_db] findMaster fakeram_256x64]
set row_width [expr {double([$row_master getWidth]) / $dbu}]
set row_height [expr {double([$row_master getHeight]) / $dbu}]
spread_pins [ports_in_order {la_valid la_ready la_data}] north \
  [expr {$core_right - 2.0 * $row_width}] $core_right M5

# East: row QP and decisions, below the row SRAM
set east_top [expr {$core_top - $row_height - 2.0}]
set east_middle [expr {($core_bottom + $east_top) / 2.0}]
spread_pins [lreverse [ports_in_order {rq_valid rq_channel rq_row rq_qp}]] east $east_middle $east_top M4
spread_pins [lreverse [ports_in_order {md_valid md_winner md_row_end md_mode md_cost}]] east \
  $core_bottom $east_middle M4

# South: scan west of the centre, clocks and resets in the middle, the bus to the east
set centre [expr {($die_left + $die_right) / 2.0}]
set scan_ports [ports_in_order {scan_en test_mode}]
foreach scan_in [ports_in_order scan_in] scan_out [ports_in_order scan_out] {
  lappend scan_ports $scan_in $scan_out
}
spread_pins $scan_ports south $core_left [expr {$centre - 4.0}] M5
spread_pins {rst_n} south [expr {$centre - 4.0}] [expr {$centre - 1.0}] M5
place_pin -pin_name clk -layer M5 -location [list $centre $die_bottom] -force_to_die_boundary
spread_pins {hresetn hclk} south [expr {$centre + 1.0}] [expr {$centre + 4.0}] M5
spread_pins [ports_in_order {hsel hready htrans hwrite hsize hburst hprot haddr hwdata hrdata hreadyout hresp}] \
  south [expr {$centre + 4.0}] $core_right M5

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 710 "Port [$bterm getName] has no place on the plan's edges"
  }
}
