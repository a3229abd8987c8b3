# Clock tree; sourced before the tree is built and again after it

# The platform prices clock wires at 51 ohm/um. The tree routes on M4 to M7, and M5
# has 19.
set_wire_rc -clock -layer M5

# Every port but the clocks meets one buffer and nothing else. The cells on a port's net
# move to the far side of a new buffer, don't-touch spares among them, and the port keeps
# its own net, whose name the netlist ties to the port.
proc buffer_ports {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1
        && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    while {[$block findInst "port_buffer_$name"] ne "NULL" || [$block findNet "port_net_$name"] ne "NULL"} {
      append name _again
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
    set port_net [odb::dbNet_create $block "port_net_$name"]
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      if {$held} {
        $inst setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect $port_net
      if {$held} {
        $inst setDoNotTouch 1
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    } else {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  return $buffered
}

# Before the tree. The SRAM clock pins stay on their gates: each has a gate of its
# own, which the tree builder balances as a gated branch of the register tree. Parked
# off their gates while the tree was built, they came back one weak gate stage behind
# the registers, 190 ps late.
if {![info exists ::clock_tree_hook_seen]} {
  set ::clock_tree_hook_seen 1

  # The scan ports are joined to their chains after the flow has buffered the ports, and
  # some of them reach a flop or a gate directly.
  set buffered [buffer_ports]
  set block [ord::get_db_block]

  # A net that bears a port's name but not the port would be taken for the port in a
  # netlist. Placement's repairs can leave the scan outputs' old constant so named.
  set renamed 0
  foreach bterm [$block getBTerms] {
    set namesake [$block findNet [$bterm getName]]
    if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
      $namesake rename "[string map {[ _ ] _} [$bterm getName]]inner"
      incr renamed
    }
  }

  global_connect
  puts "Clock tree: $buffered ports given a buffer of their own, $renamed nets renamed off port names"
  return
}
unset ::clock_tree_hook_seen

# After the tree. The scan chains are put in leaf order first. That can take out a
# buffer that stood between a chain's last flop and its scan output, as a buffer of the
# old hop, so every port is checked for its buffer again.
source [file join [file dirname [info script]] scan_order.tcl]
set rebuffered [buffer_ports]
puts "Clock tree: $rebuffered ports given a buffer of their own again after the scan order"

# Timing repair may take a port's buffer out to speed its path (blk_channel[0] lost
# its own so), and sign-off wants one between each port and its logic. They are kept.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept 0
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Clock tree: $kept port buffers kept from repair"

# Port budgets count from the mean arrival of the built tree, so the constraints are
# read again now that it exists
set ::clock_tree_built 1
set ::scan_enable_free 1
source $::env(RCMD_SDC_FILE)
estimate_parasitics -placement

# Setup repair; hold waits for the global routes
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
  report_clock_latency -scenes $corner
}
