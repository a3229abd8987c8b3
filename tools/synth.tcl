# Synthesis of rcmd at the slow corner: gatesyn tools/synth.tcl OUT SDC SOURCES..

lassign $argv out sdc
set sources [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# Cells in three thresholds, then the SRAMs, whose views are typical only
foreach threshold {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*]
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# Wires
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_128x64.lef
read_lef $kit/lef/fakeram_256x64.lef
flow_source $kit/setRC.tcl

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come only from the scan swap.
# The thin cells follow the layout platform's own list.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names and the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the netlist's names
set_keep_hierarchy -all -across

read_rtl -top rcmd {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' clock edge, as after the tree
set_clock_latency 0 [all_clocks]

# Build for a late derate 5% over the sign-off one, as room for what placement loses
set_timing_derate -late 1.10 -cell_delay

# Clock gates whose enable is constant stay too
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# The reset synchronizers' test bypass stays as the RTL builds it from kit cells
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ AO22x1* || ref_name =~ INVx1*} *reset*]

synthesize -effort max -stages $out/stages

# Reports at the sign-off derate
set_timing_derate -late 1.05 -cell_delay

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/rcmd.v

# Cells and worst setup slack by unit, with the lanes together
proc unit_of {cell_name} {
  if {[string first / $cell_name] < 0} {
    return top
  }
  regsub {^g_lane\[\d+\]\.} [lindex [split $cell_name /] 0] {} unit
  return $unit
}

set count {}
set flops {}
set gates {}
set slvt {}
set area {}
set worst {}
set worst_pin {}
foreach cell [get_cells -hierarchical *] {
  set unit [unit_of [get_full_name $cell]]
  set type [get_property $cell ref_name]
  dict incr count $unit
  dict incr flops $unit [string match {DFF*} $type]
  dict incr gates $unit [string match {ICG*} $type]
  dict incr slvt $unit [string match {*_SL} $type]
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
    dict set worst $unit 1e30
  }
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
  }
}

foreach pin [all_registers -data_pins] {
  set unit [unit_of [file dirname [get_full_name $pin]]]
  set slack [get_property $pin slack_max]
  if {$slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
    dict set worst_pin $unit $pin
  }
}
file delete $out/unit_paths.txt
dict for {unit pin} $worst_pin {
  report_checks -to $pin >> $out/unit_paths.txt
}

set line "%-16s %8s %8s %8s %8s %10s %10s"
set report [open $out/units.txt w]
puts $report [format $line unit cells flops gates slvt area_um2 slack_ps]
set total {0 0 0 0 0.0}
foreach unit [lsort [dict keys $count]] {
  set row [list [dict get $count $unit] [dict get $flops $unit] [dict get $gates $unit] [dict get $slvt $unit]]
  lappend row [format %.1f [dict get $area $unit]]
  set total [lmap sum $total value $row {expr {$sum + $value}}]
  set slack [dict get $worst $unit]
  puts $report [format $line $unit {*}$row [expr {$slack < 1e29 ? [format %.1f $slack] : "-"}]]
}
puts $report [format $line total {*}[lreplace $total end end [format %.1f [lindex $total end]]] [format %.1f [worst_slack -max]]]
close $report
