# Scan chains stitched by location, then the constraints checked on the stitched design
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# The floorplan's blockages kept logic away from the macro pins and out of narrow
# channels during global placement. They turn soft now, so that repair and hold
# buffers may use them.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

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

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan cells: scan flops, and flops behind a scan mux
set cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_in_pin "NULL"
  if {[string match SDF* $master_name]} {
    set scan_in_pin [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master_name]} {
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if {$mux eq "NULL"} {
      utl::error FLW 740 "[$inst getName] has no scan mux"
    }
    set scan_in_pin [$mux findITerm A2]
  } else {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni {clk hclk}} {
    utl::error FLW 741 "Clock of [$inst getName] does not come from clk or hclk"
  }
  lassign [$inst getLocation] x y
  lappend cells [list $inst $scan_in_pin [$inst findITerm QN] $domain $x $y]
}
set total [llength $cells]
if {$total < $chain_count} {
  utl::error FLW 742 "Only $total scan cells for $chain_count chains"
}

# Vertical strips of near-equal count, west to east
set cells [lsort -integer -index 4 $cells]
set chains {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $cells $start [expr {$start + $length - 1}]]
  incr start $length
}

# Each chain runs north up the west half of its strip and back down the east half,
# so both ends lie near the scan pins on the south edge. Fabric-clock flops come
# first, so that a chain crosses from hclk to clk at most once.
proc chain_order {strip} {
  set xs [lsort -integer [lmap cell $strip {lindex $cell 4}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set ordered {}
  foreach domain {hclk clk} {
    set up {}
    set down {}
    foreach cell $strip {
      if {[lindex $cell 3] ne $domain} {
        continue
      }
      if {[lindex $cell 4] < $middle} {
        lappend up $cell
      } else {
        lappend down $cell
      }
    }
    lappend ordered {*}[lsort -integer -index 5 $up] {*}[lsort -integer -decreasing -index 5 $down]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage
proc first_stage {cell} {
  return [regexp {\.first_stage\M} [[lindex $cell 0] getName]]
}

# Net that an output pin drives, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [chain_order [lindex $chains $i]]
  set last [expr {[llength $chain] - 1}]
  if {[first_stage [lindex $chain $last]]} {
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
  }
  if {[first_stage [lindex $chain $last]]} {
    utl::error FLW 743 "Chain $i ends on a synchronizer's first stage"
  }

  # Chain input from its port
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set previous ""
  foreach cell $chain {
    lassign $cell inst scan_in_pin scan_out_pin domain x y
    if {$previous ne "" && [lindex $previous 3] eq "hclk" && $domain eq "clk"} {
      # Lockup latch on the fabric clock, open while it is low
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$i"]
      set latched [odb::dbNet_create $block "scan_lockup_${i}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      lassign [$launch getLocation] launch_x launch_y
      $latch setLocation $launch_x $launch_y
      $latch setPlacementStatus PLACED
      set net $latched
      incr lockups
    }
    connect_scan_input $scan_in_pin $net
    set net [output_net $scan_out_pin]
    set previous $cell
  }

  # Chain output to its port, in place of the constant that the netlist ties it to
  set port [$block findBTerm "scan_out\[$i\]"]
  set tied [$port getNet]
  set driver "NULL"
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tied [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  # A constant net that keeps other loads must not keep the port's name, which a netlist
  # would take for the port itself
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [$tied getName] eq [$port getName]} {
    $tied rename "scan_out_${i}_constant"
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $i: [llength $chain] cells"
}
puts "Scan: $total cells in $chain_count chains, $lockups lockup latches"

# Constraints of the stitched design: every endpoint timed
set report [file join $::env(REPORTS_DIR) 3_unconstrained.rpt]
check_setup -unconstrained_endpoints -verbose > $report
set stream [open $report]
set text [read $stream]
close $stream
if {[string trim $text] ne ""} {
  puts $text
  utl::error FLW 744 "Unconstrained endpoints, listed in $report"
}

# Every object that the constraints name exists: read them again with queries that
# refuse to come back empty
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set ::unmatched {}
read_sdc $::env(RCMD_SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}
if {[llength $::unmatched] > 0} {
  puts [join $::unmatched \n]
  utl::error FLW 745 "[llength $::unmatched] queries of the constraints match nothing"
}
