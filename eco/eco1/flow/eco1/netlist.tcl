# ECO 1, netlist: the late-record term goes into the released routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1_0_start.sdc
set block [ord::get_db_block]

# Fillers, kept for the fill stage
set fillers [open $::env(RESULTS_DIR)/eco1_fillers.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $fillers "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
close $fillers
remove_fillers

# Cells whose outputs drive nothing
proc unloaded_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          incr loaded
        }
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend names [$inst getName]
    }
  }
  return $names
}

set unloaded_at_start [unloaded_cells]

# Edits
# A new cell starts at the mean of its inputs' drivers and its loads; the placement stage
# makes it legal.
set touched {}

proc eco_add_cell {name master_name output connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm Y] connect $net
  foreach {pin net_name} $connections {
    set input [$block findNet $net_name]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $input
    lappend ::touched $net_name
  }
  lappend ::touched $output
}

proc eco_move_load {old_name new_name inst_name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "$inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [$block findNet $new_name]
  lappend ::touched $old_name $new_name
}

source $::env(RESULTS_DIR)/eco1_edits.tcl

# Starting places
# A new cell starts at the mean place of the cells on its nets, new ones among them once
# they have a place; the placement stage makes it legal.
set unplaced [lmap inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {set inst} else {continue}
}]
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || [lsearch -exact $unplaced $owner] >= 0} {
          continue
        }
        lassign [$owner getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "new cells that reach no placed cell: [lmap inst $waiting {$inst getName}]"
  }
  set unplaced $waiting
}

# Dead gates
# Cells of the start whose outputs drive nothing after the edits are removed, and then
# those that fed only them.
set removed {}
while {1} {
  set dead {}
  foreach name [unloaded_cells] {
    if {[lsearch -exact $::unloaded_at_start $name] < 0 && ![string match eco1_* $name]} {
      lappend dead $name
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach name $dead {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
    odb::dbInst_destroy $inst
    lappend removed $name
  }
}
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco1_*]]
puts "ECO 1: $added cells added, [llength $removed] dead gates removed [lsort $removed]"

set nets [open $::env(RESULTS_DIR)/eco1_nets.txt w]
puts $nets [join [lsort -unique $touched] \n]
close $nets
write_db $::env(RESULTS_DIR)/eco1_1_netlist.odb
