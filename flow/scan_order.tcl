# Scan chains reordered by clock leaf once the tree is built
#
# The chains were stitched by location before the tree existed, so two neighbours in a
# chain sat on different leaf nets about two times in three. Such a shift path sees the
# OCV derate on both unshared clock branches and had about 11 ps less hold slack than a
# path inside one leaf, which cost a hold buffer on most of them. Each chain keeps its
# cells, its lockup latch and its ends; only the order inside each clock domain changes,
# so that every leaf's cells follow each other.
set block [ord::get_db_block]

# A scan input of a don't-touch cell (a spare flop) is rewired with the mark lifted for
# that one edit; a chain's last stop may be a port
proc connect_scan_input {iterm net} {
  set held 0
  if {[$iterm getTypeName] eq "dbITerm"} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
  }
  if {$held} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$held} {
    $inst setDoNotTouch 1
  }
}

# Scan input of a scan cell: SI of a scan flop, or the scan mux's A2 for a flop with
# asynchronous set and reset
proc scan_input {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    return [$inst findITerm SI]
  }
  if {[string match DFFASRHQN* $master_name]} {
    set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
    if {$mux ne "NULL"} {
      return [$mux findITerm A2]
    }
  }
  return "NULL"
}

# Scan cell behind a scan input pin, or NULL for a lockup latch or a port
proc scan_cell_of {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
    return $inst
  }
  if {$pin eq "A2" && [regexp {^(.*)_scan_mux$} [$inst getName] -> flop_name]} {
    return [[ord::get_db_block] findInst $flop_name]
  }
  return "NULL"
}

# Next stop of a chain from a net: a scan input, a lockup latch's D or a scan output
# port, reached directly or through the buffers and inverters of earlier repairs.
# Returns {kind pin path}, path being those cells' inputs. Only a scan output counts as a
# port: the last flop of a chain may also drive a functional output through an inverter,
# and taking that port as the chain's end once rewired md_cost[31] onto the chain.
proc chain_next {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_cell_of $iterm] ne "NULL"} {
      return [list cell $iterm {}]
    }
    if {[[$iterm getMTerm] getName] eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list lockup $iterm {}]
    }
    if {[string match port_buffer_scan_out* [$inst getName]]} {
      return [list port $iterm {}]
    }
  }
  if {$depth >= 4} {
    return [list none "" {}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [chain_next $output [expr {$depth + 1}]] kind stop path
    if {$kind ne "none"} {
      return [list $kind $stop [linsert $path 0 $iterm]]
    }
  }
  return [list none "" {}]
}

# Net that an output pin drives, made if the pin has none
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# A buffer or inverter whose output drives nothing is removed, with its input net if
# that is left without loads
proc remove_if_unloaded {inst} {
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
    return 0
  }
  set in [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
  return 1
}

proc first_stage {inst} {
  return [regexp {\.first_stage\M} [$inst getName]]
}

# Order of one domain's cells: leaves whose cells lie mostly in the west half of the
# chain's strip go north, the others come back south, and each leaf's cells follow each
# other in the direction of travel
proc leaf_order {cells middle} {
  set leaves [dict create]
  foreach inst $cells {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
  }
  set north {}
  set south {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set entry [list [expr {$sum_y / $count}] $members]
    if {$sum_x / $count < $middle} {
      lappend north $entry
    } else {
      lappend south $entry
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $north] {
    set members [lmap inst [lindex $entry 1] {list $inst [lindex [$inst getLocation] 1]}]
    foreach pair [lsort -integer -index 1 $members] {
      lappend ordered [lindex $pair 0]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $south] {
    set members [lmap inst [lindex $entry 1] {list $inst [lindex [$inst getLocation] 1]}]
    foreach pair [lsort -integer -decreasing -index 1 $members] {
      lappend ordered [lindex $pair 0]
    }
  }
  return [list $ordered [dict size $leaves]]
}

# Walk each chain from its port, then reorder its segments
set chain_count 16
set hops_before 0
set hops_after 0
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 750 "No port scan_in\[$chain\]"
  }

  # Segments: runs of scan cells between the port, the lockup latch and the output
  set segments {}
  set cells {}
  set entry_net "NULL"
  set net [$port getNet]
  set guard 0
  while {1} {
    if {[incr guard] > 5000} {
      utl::error FLW 751 "Chain $chain does not end"
    }
    lassign [chain_next $net] kind stop path
    if {$kind eq "cell"} {
      set inst [scan_cell_of $stop]
      if {[llength $cells] == 0} {
        set entry_net [$stop getNet]
      }
      lappend cells [list $inst $path]
      set net [scan_output_net $inst]
    } elseif {$kind eq "lockup" || $kind eq "port"} {
      lappend segments [list $entry_net $cells $stop $path]
      set cells {}
      if {$kind eq "port"} {
        set port_name [expr {[$stop getTypeName] eq "dbBTerm" ? [$stop getName] : [[$stop getInst] getName]}]
        if {$port_name ne "scan_out\[$chain\]" && ![string match "port_buffer_scan_out_${chain}_*" $port_name]} {
          utl::error FLW 753 "Chain $chain ends on $port_name, not on scan_out\[$chain\]"
        }
        break
      }
      set net [[[$stop getInst] findITerm Q] getNet]
    } else {
      set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]}]
      utl::error FLW 752 "Chain $chain breaks after [llength $cells] cells, at net [$net getName] with pins $loads"
    }
  }

  set total 0
  foreach segment $segments {
    lassign $segment entry_net cells exit_stop exit_path
    set insts [lmap cell $cells {lindex $cell 0}]
    incr total [llength $insts]
    set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]

    # Leaf changes along the old order
    set previous ""
    foreach inst $insts {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
    }

    lassign [leaf_order $insts $middle] ordered leaf_count
    incr hops_after [expr {$leaf_count - 1}]

    # A chain must not end on a synchronizer's first stage
    if {[lindex $segments end] eq $segment && [first_stage [lindex $ordered end]]} {
      set last [expr {[llength $ordered] - 1}]
      set ordered [lreplace $ordered [expr {$last - 1}] $last [lindex $ordered $last] [lindex $ordered [expr {$last - 1}]]]
    }

    # Repair cells on the old hops go once nothing else is left on them: the new hops
    # are short, and hold repair follows
    set hop_buffers {}
    foreach cell [lrange $cells 1 end] {
      foreach iterm [lindex $cell 1] {
        lappend hop_buffers [$iterm getInst]
      }
    }
    foreach iterm $exit_path {
      lappend hop_buffers [$iterm getInst]
    }

    # Reconnect: entry net, each cell's output to the next one's scan input, the last
    # output to the stop after the segment
    set net $entry_net
    foreach inst $ordered {
      set scan_in [scan_input $inst]
      connect_scan_input $scan_in $net
      set net [scan_output_net $inst]
    }
    connect_scan_input $exit_stop $net
    foreach buffer [lreverse $hop_buffers] {
      incr removed [remove_if_unloaded $buffer]
    }
  }
  puts "Scan chain $chain: $total cells, [llength $segments] segments"
}
puts "Scan order: leaf changes along the chains from $hops_before to $hops_after, $removed hop buffers removed"
