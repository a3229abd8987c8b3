# Floorplan and scan targets, held to a layout database and the flow's settings
set stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} elseif {$stage eq "floorplan"} {
  set database $::env(RESULTS_DIR)/2_floorplan.odb
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
read_db $database

# Targets of the specification. The starting utilization is held for the grade whose
# synthesis count froze the outline; the make include of the grades names it, and gives
# no target to a grade that takes the outline as it is.
set target_die {187.87 134.19}
set die_tolerance 0.005
set target_utilization $::env(START_UTILIZATION)
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.02
set top_signal_layer M7
set chain_count 16
set hold_band 3.0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set violations {}

proc violation {text} {
  lappend ::violations $text
  puts "FAIL $text"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Settings of the flow
if {[routing_level $::env(MAX_ROUTING_LAYER)] > [routing_level $top_signal_layer]} {
  violation "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), above $top_signal_layer"
}
if {[info exists ::env(MAX_CLK_ROUTING_LAYER)]
    && [routing_level $::env(MAX_CLK_ROUTING_LAYER)] > [routing_level $top_signal_layer]} {
  violation "MAX_CLK_ROUTING_LAYER is $::env(MAX_CLK_ROUTING_LAYER), above $top_signal_layer"
}

# Outline
foreach size [list [microns [$die dx]] [microns [$die dy]]] target $target_die {
  if {abs($size - $target) > $die_tolerance} {
    violation [format "die is %.3f x %.3f um, not %.2f x %.2f" [microns [$die dx]] [microns [$die dy]] {*}$target_die]
    break
  }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  violation [format "die is %.2f to 1, not %.1f" $aspect $target_aspect]
}

# Starting utilization, from the floorplan: cells and macros over the core
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$inst isPhysicalOnly]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "Utilization %.1f%%, die %.2f x %.2f um" $utilization [microns [$die dx]] [microns [$die dy]]]
if {$target_utilization eq ""} {
  puts "Starting utilization: reported, with no target at this grade"
} elseif {![string is double -strict $target_utilization]} {
  violation "START_UTILIZATION is no percentage: $target_utilization"
} elseif {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_tolerance} {
  violation [format "starting utilization %.1f%%, target %.0f%%" $utilization $target_utilization]
}

# Macros: against their edge, pins on a vertical edge facing the logic, keep-outs
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band [expr {round($hold_band * $dbu)}]
set banks 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master_name [[$inst getMaster] getName]

  # Edge that carries the signal pins
  set left 0
  set right 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr left
    } elseif {[$pin xMax] == [$box xMax]} {
      incr right
    } else {
      incr other
    }
  }
  if {$master_name eq "fakeregfile_128x64"} {
    incr banks
  }
  if {$other > 0 || ($left > 0 && $right > 0)} {
    violation "$name ([$inst getOrient]) has pins off one vertical edge, which M4 can't reach"
    continue
  }
  set pins_west [expr {$left > 0}]

  # Place by kind
  set touches_north [expr {abs([$box yMax] - [$core yMax]) < $dbu}]
  set touches_south [expr {abs([$box yMin] - [$core yMin]) < $dbu}]
  if {$master_name eq "fakeregfile_128x64"} {
    if {![regexp {lane\D{0,3}(\d+)} $name -> lane]} {
      violation "$name names no lane"
    } elseif {$lane < 4 && !$touches_north} {
      violation "$name is not against the north edge"
    } elseif {$lane >= 4 && !$touches_south} {
      violation "$name is not against the south edge"
    }
  } elseif {$master_name eq "fakeram_256x64"} {
    if {!$touches_north || abs([$box xMax] - [$core xMax]) >= $dbu || !$pins_west} {
      violation "$name is not in the north-east corner with its pins to the west"
    }
  }

  # Room for logic in front of the pins
  set room [expr {$pins_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {$room < 10 * $dbu} {
    violation "$name faces a core edge [microns $room] um away"
  }

  # Rows kept clear around the macro
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
        && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      violation "row [$row getName] enters the keep-out of $name"
      break
    }
  }

  # Blockage over the band in front of the pins, for hold buffers
  set band_low [expr {$pins_west ? [$box xMin] - $band : [$box xMax]}]
  set band_high [expr {$pins_west ? [$box xMin] : [$box xMax] + $band}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= $band_low && [$blocked xMax] >= $band_high
        && [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    violation "$name has no blockage over the $hold_band um in front of its pins"
  }
}
if {$banks != 8 || [llength $macros] != 9} {
  violation "[llength $macros] macros with $banks histogram banks, not 9 with 8"
}

# Standard cells outside the macros and their keep-outs
if {$stage eq "place"} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMin] < [$box xMax] + $halo_x && [$cell xMax] > [$box xMin] - $halo_x
          && [$cell yMin] < [$box yMax] + $halo_y && [$cell yMax] > [$box yMin] - $halo_y} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    violation "$intruders cells inside macro keep-outs"
  }
}

# Ports on their edges, clk at the south centre, no pin above the signal layers
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^(coef_|blk_)} {set edge west}
    {^la_} {set edge north}
    {^(md_|rq_)} {set edge east}
    default {set edge south}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    violation "port $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach pin_box [$bpin getBoxes] {
      switch $edge {
        west {set on_edge [expr {[$pin_box xMin] == [$die xMin]}]}
        east {set on_edge [expr {[$pin_box xMax] == [$die xMax]}]}
        north {set on_edge [expr {[$pin_box yMax] == [$die yMax]}]}
        south {set on_edge [expr {[$pin_box yMin] == [$die yMin]}]}
      }
      if {!$on_edge} {
        violation "port $name is not on the $edge edge"
      }
      if {[[$pin_box getTechLayer] getRoutingLevel] > [routing_level $top_signal_layer]} {
        violation "port $name is on [[$pin_box getTechLayer] getName], above $top_signal_layer"
      }
      if {$name eq "clk" && abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $centre) > 2 * $dbu} {
        violation "clk is not at the centre of the south edge"
      }
    }
  }
}

# Scan chains, after placement
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master_name] && $pin eq "SI"} {
      lappend found [list cell $inst]
    } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "A2"} {
      set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
      lappend found [list cell $flop]
    } elseif {[string match DLL* $master_name] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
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

if {$stage eq "place"} {
  set scan_cells {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || [string match DFFASRHQN* $master_name]} {
      dict set scan_cells [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL)} $master_name]} {
      violation "[$inst getName] ($master_name) is no scan cell"
    }
  }

  # Scan enable to every SE, through buffers and pairs of inverters
  set scan_enable_port [$block findBTerm scan_en]
  foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se eq "NULL"} {
      continue
    }
    set net [$se getNet]
    set inverted 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set net "NULL"
        break
      }
      set master_name [[[$driver getInst] getMaster] getName]
      # Repair may also use the kit's clock inverters (CKINVDC) on the enable's tree
      if {[string match INV* $master_name] || [string match CKINV* $master_name]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match BUF* $master_name]} {
        set net "NULL"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $inverted || [lsearch [$net getBTerms] $scan_enable_port] < 0} {
      violation "SE of [$inst getName] is not driven by scan_en"
    }
  }

  # Walk each chain from its input port
  set lengths {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set domain ""
    set pending_lockup ""
    set last ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        violation "chain $i forks or breaks after $length cells ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$i\]"} {
          violation "chain $i ends on [$object getName]"
        }
        break
      }
      if {$kind eq "lockup"} {
        set pending_lockup [clock_root [[$object findITerm CLK] getNet]]
        set net [[$object findITerm Q] getNet]
        continue
      }
      set name [$object getName]
      if {![dict exists $scan_cells $name]} {
        violation "chain $i passes through $name, which is no scan cell"
        break
      }
      if {[dict get $scan_cells $name]} {
        violation "chain $i meets $name a second time"
        break
      }
      dict set scan_cells $name 1
      set cell_domain [clock_root [[$object findITerm CLK] getNet]]
      if {$domain ne "" && $cell_domain ne $domain} {
        if {$pending_lockup ne $domain} {
          violation "chain $i passes from $domain to $cell_domain at $name without a lockup latch on $domain"
        }
      } elseif {$pending_lockup ne ""} {
        violation "chain $i has a lockup latch inside one clock at $name"
      }
      set pending_lockup ""
      set domain $cell_domain
      set last $name
      incr length
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        violation "chain $i stops at $name"
        break
      }
    }
    if {[regexp {\.first_stage\M} $last]} {
      violation "chain $i ends on the synchronizer stage $last"
    }
    lappend lengths $length
  }
  puts "Chain lengths: $lengths"
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    violation "chain lengths differ by more than one: [lindex $lengths 0] to [lindex $lengths end]"
  }
  set missed [llength [dict keys [dict filter $scan_cells value 0]]]
  if {$missed > 0} {
    violation "$missed scan cells are on no chain"
  }
}

if {[llength $violations] > 0} {
  puts "Floorplan check ($stage): [llength $violations] violations"
  exit 1
}
puts "Floorplan check ($stage): passed"
