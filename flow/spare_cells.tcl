# Spare cells and their connections. The layout makes them before global placement, after
# the floorplan's repair and the scan swap, and the netlist step makes the same cells in a
# copy of the synthesized netlist, the reference of sign-off's equivalence check. Each
# island has its own ties, with every input of its combinational spares on them and their
# outputs open. Each spare flop takes the core clock and scan_en, and holds its value
# through an inverter of its own (D from its inverted output); the stitching puts it on a
# chain. The spare clock gate takes the core clock, scan_en and the island's first spare
# flop.
source [file join [file dirname [info script]] spare_islands.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 762 "The clock or the scan enable port has no net"
}

set created 0
foreach id $spare_island_ids {
  set prefix "spare_${id}"
  set cells {}
  foreach entry $spare_island_cells {
    lassign $entry function master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 763 "No master $master_name for the spare cells"
    }
    for {set i 0} {$i < $count} {incr i} {
      set name "${prefix}_${function}${i}"
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 765 "$name exists already"
      }
      odb::dbInst_create $block $master $name
      lappend cells [list $name $function]
      incr created
    }
  }

  # Ties
  set low [odb::dbNet_create $block "${prefix}_zero"]
  set high [odb::dbNet_create $block "${prefix}_one"]
  [[$block findInst "${prefix}_tielo0"] findITerm L] connect $low
  [[$block findInst "${prefix}_tiehi0"] findITerm H] connect $high
  foreach cell $cells {
    lassign $cell name function
    if {$function in {flop hold gate tielo tiehi}} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$function in $spare_tied_high ? $high : $low}]
      }
    }
  }

  # Flops, each holding through its own inverter
  for {set i 0} {$i < 2} {incr i} {
    set flop [$block findInst "${prefix}_flop${i}"]
    set hold [$block findInst "${prefix}_hold${i}"]
    set q [odb::dbNet_create $block "${prefix}_flop${i}_qn"]
    set d [odb::dbNet_create $block "${prefix}_flop${i}_d"]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect $q
    [$hold findITerm A] connect $q
    [$hold findITerm Y] connect $d
    [$flop findITerm D] connect $d
  }

  # Clock gate
  set gate [$block findInst "${prefix}_gate0"]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm ENA] connect [$block findNet "${prefix}_flop0_qn"]
}
puts "Spares: [llength $spare_island_ids] islands, $created cells"
