# Delivered views against the specification, read as a chip integrator has them
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_CHECK_DIR)
set lef_file $::env(VIEW_LEF)
set facts_file $::env(VIEW_FACTS)
set reference_dir $::env(VIEW_REFERENCE_DIR)
set rtl_file $::env(VIEW_RTL)
set kit_dir $::env(VIEW_KIT_DIR)
set tolerance 5.0
# Core period of the grade in ps: the period of clk, the bound of rst_n and the base of the
# scan budgets
set core_period $::env(VIEW_CORE_PERIOD)
if {![string is double -strict $core_period] || $core_period <= 0} {
  puts "FAIL VIEW_CORE_PERIOD is not a period in ps: $core_period"
  exit 1
}
set scan_budget [expr {0.4 * $core_period}]
set half_spreads {}
set failures {}

proc failure {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Port groups of the specification: edge, clock, budget in ps and ports. The scan ports
# have 40% of the core period, the test controls are held at 0 in functional mode, and
# rst_n is bounded by one core period.
set port_groups [subst -nocommands {
  coefficients  west  clk  450   {coef_valid coef_data coef_last}
  descriptors   west  clk  450   {blk_cand blk_size blk_mode blk_hdr_bits blk_satd blk_channel blk_row blk_row_end}
  coef_ready    west  clk  400   {coef_ready}
  lookahead     north clk  550   {la_valid la_data}
  la_ready      north clk  400   {la_ready}
  decisions     east  clk  400   {md_valid md_winner md_mode md_cost md_row_end}
  row_qp        east  clk  400   {rq_valid rq_qp rq_channel rq_row}
  bus_inputs    south hclk 1000  {hsel haddr htrans hwrite hsize hburst hprot hwdata hready hresetn}
  bus_outputs   south hclk 1000  {hrdata hreadyout hresp}
  scan_inputs   south clk  $scan_budget {scan_in}
  scan_outputs  south clk  $scan_budget {scan_out}
  test_controls south clk  held  {scan_en test_mode}
  core_reset    south clk  bound {rst_n}
  clocks        south -    -     {clk hclk}
}]
set group_names {}
foreach {group edge clock budget ports} $port_groups {
  lappend group_names $group
  dict set group_edge $group $edge
  dict set group_clock $group $clock
  dict set group_budget $group $budget
  dict set group_ports $group $ports
  foreach port $ports {
    dict set port_group $port $group
  }
}

# Budgets changed on the command line, as "group ps ..."
if {[info exists ::env(VIEW_BUDGETS)]} {
  foreach {group budget} $::env(VIEW_BUDGETS) {
    if {![dict exists $group_budget $group] || ![string is double -strict $budget]
        || ![string is double -strict [dict get $group_budget $group]]} {
      failure "no budget of a port group to change in \"$group $budget\""
      continue
    }
    puts "Budget of $group changed from [dict get $group_budget $group] to $budget ps"
    dict set group_budget $group $budget
  }
}

# Facts from the GDS and the sign-off report
set die_box {}
set signoff_paths {}
set signoff_report "no report"
set signoff_verdict unknown
set stream [open $facts_file]
foreach line [split [read $stream] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die {set die_box [lrange $fields 2 5]}
    report {lassign [lrange $fields 1 2] signoff_report signoff_verdict}
    slack {lappend signoff_paths [lrange $fields 1 end]}
    "" {}
    default {failure "unparsed line in $facts_file: $line"}
  }
}
close $stream
if {[llength $die_box] != 4} {
  failure "$facts_file gives no die"
  set die_box {0 0 0 0}
}

# Derated arrival of the registers that the block's port budgets count from, as the
# views' own sessions found them on the layout
set reference_arrivals {}
foreach {corner corner_name} {ss slow ff fast} {
  set file [file join $reference_dir view_reference_$corner_name.tsv]
  if {![file exists $file]} {
    failure "no reference arrivals at $corner_name: $file is missing"
  } else {
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
      if {[llength [split $line \t]] != 4} {
        failure "unparsed line in $file: $line"
        continue
      }
      lassign [split $line \t] clock pin early late
      dict set reference_arrivals $corner $clock [dict create pin $pin early $early late $late]
    }
    close $stream
  }
  foreach clock {clk hclk} {
    if {![dict exists $reference_arrivals $corner $clock]} {
      failure "$file gives no reference arrival of $clock"
      dict set reference_arrivals $corner $clock [dict create pin none early 0.0 late 0.0]
    }
  }
}

# Each output's CRPR credit on the layout, as the views' own sessions found it
set crpr_credits {}
foreach {corner corner_name} {ss slow ff fast} {
  set file [file join $reference_dir view_crpr_$corner_name.tsv]
  if {![file exists $file]} {
    failure "no CRPR credits at $corner_name: $file is missing"
    continue
  }
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength [split $line \t]] != 2 || ![string is double -strict [lindex [split $line \t] 1]]} {
      failure "unparsed line in $file: $line"
      continue
    }
    lassign [split $line \t] port credit
    dict set crpr_credits $corner $port $credit
  }
  close $stream
}

# Every view of the set, and constraints that stand alone
foreach name $::env(VIEW_NAMES) {
  set file [file join $view_dir $name]
  if {![file exists $file] || [file size $file] == 0} {
    failure "$name is missing or empty in $view_dir"
  }
}
foreach {mode clock_periods case_value} [list func [list clk $core_period hclk 2000] 0 shift {clk 10000 hclk 10000} 1] {
  set file [file join $view_dir rcmd_$mode.sdc]
  if {![file exists $file]} {
    continue
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set outside 0
  foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {^\s*(source|read_\w+|include|exec|open)\M} $line]
        || [regexp {(^|[\s\{\"])/[A-Za-z]} $line]} {
      incr outside
      if {$outside == 1} {
        failure "rcmd_$mode.sdc reaches outside the set: [string range $line 0 120]"
      }
    }
  }
  dict for {clock period} $clock_periods {
    if {![regexp "create_clock -name $clock -period ($period)\\.0* " $text]} {
      failure "rcmd_$mode.sdc has no $clock of $period ps"
    }
  }
  foreach port {scan_en test_mode} {
    if {![regexp "set_case_analysis $case_value \\\[get_ports \\{$port\\}\\\]" $text]} {
      failure "rcmd_$mode.sdc does not hold $port at $case_value"
    }
  }
  puts "rcmd_$mode.sdc: $outside lines reach outside the set"
}

# Ports of the RTL: name, direction, most and least significant bit
set rtl_ports {}
set stream [open $rtl_file]
set inside 0
foreach line [split [read $stream] \n] {
  if {!$inside} {
    set inside [regexp {^\s*module\s+rcmd\M} $line]
    continue
  }
  if {[regexp {^\s*\);} $line]} {
    break
  }
  regsub {//.*$} $line "" line
  if {[regexp {^\s*(import\s+\S+;)?\s*\(?\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$} $line \
         -> direction - msb lsb name]} {
    if {$msb eq ""} {
      set msb 0
      set lsb 0
    }
    dict set rtl_ports $name [list $direction $msb $lsb]
  } else {
    failure "unparsed port line in $rtl_file: [string trim $line]"
  }
}
close $stream
puts "RTL: [dict size $rtl_ports] ports of rcmd"
if {[dict size $rtl_ports] == 0} {
  failure "no ports of rcmd in $rtl_file"
}

# Every port in one group of the specification
dict for {name port} $rtl_ports {
  if {![dict exists $port_group $name]} {
    failure "port $name is in no group of the specification"
  }
}
dict for {name group} $port_group {
  if {![dict exists $rtl_ports $name]} {
    failure "the specification's port $name is not a port of the RTL"
  }
}

# Liberty: ports, buses and clocks of the cell rcmd
proc read_liberty_ports {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set stack {}
  set types {}
  set ports {}
  set bits {}
  set time_unit ""
  set cell_found 0
  foreach line $lines {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> kind name]} {
      lappend stack [list $kind $name]
      if {$kind eq "cell" && $name eq "rcmd"} {
        set cell_found 1
      }
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {![regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$} $line -> attribute value]} {
      continue
    }
    set kinds [lmap group $stack {lindex $group 0}]
    lassign [lindex $stack end] kind name
    if {$kinds eq {library} && $attribute eq "time_unit"} {
      set time_unit $value
    } elseif {$kind eq "type" && $attribute in {bit_from bit_to}} {
      dict set types $name $attribute $value
    } elseif {[lrange $kinds 0 1] eq {library cell} && [lindex $stack 1 1] eq "rcmd"} {
      if {$kinds eq {library cell bus}} {
        dict set ports $name kind bus
        dict set ports $name $attribute $value
      } elseif {$kinds eq {library cell pin}} {
        dict set ports $name kind pin
        dict set ports $name $attribute $value
      } elseif {$kinds eq {library cell bus pin}} {
        dict set bits [lindex $stack 2 1] $name 1
      }
    }
  }
  if {!$cell_found} {
    failure "$file has no cell rcmd"
  }
  if {$time_unit ne "1ps"} {
    failure "$file counts time in $time_unit, not 1ps"
  }
  set result {}
  dict for {name port} $ports {
    set direction [expr {[dict exists $port direction] ? [dict get $port direction] : "none"}]
    set clock [expr {[dict exists $port clock] && [dict get $port clock] eq "true"}]
    set msb 0
    set lsb 0
    if {[dict get $port kind] eq "bus"} {
      set type [expr {[dict exists $port bus_type] ? [dict get $port bus_type] : ""}]
      if {![dict exists $types $type bit_from] || ![dict exists $types $type bit_to]} {
        failure "[file tail $file]: bus $name has no type with its bits"
        continue
      }
      set msb [dict get $types $type bit_from]
      set lsb [dict get $types $type bit_to]
      set width [expr {abs($msb - $lsb) + 1}]
      set found [expr {[dict exists $bits $name] ? [dict size [dict get $bits $name]] : 0}]
      if {$found != $width} {
        failure "[file tail $file]: bus $name has $found of its $width bits"
      }
    }
    dict set result $name [list $direction $msb $lsb $clock]
  }
  return $result
}

proc describe_port {port} {
  lassign $port direction msb lsb clock
  return "$direction \[$msb:$lsb\][expr {$clock ? { clock} : {}}]"
}

foreach library {rcmd_ss rcmd_ff} {
  set file [file join $view_dir $library.lib]
  if {![file exists $file]} {
    continue
  }
  set liberty_ports [read_liberty_ports $file]
  set differences 0
  dict for {name port} $rtl_ports {
    lassign $port direction msb lsb
    set expected [list $direction $msb $lsb [expr {$name in {clk hclk}}]]
    if {![dict exists $liberty_ports $name]} {
      failure "$library.lib lacks port $name"
      incr differences
    } elseif {[dict get $liberty_ports $name] ne $expected} {
      failure "$library.lib: $name is [describe_port [dict get $liberty_ports $name]], the RTL's [describe_port $expected]"
      incr differences
    }
  }
  dict for {name port} $liberty_ports {
    if {![dict exists $rtl_ports $name]} {
      failure "$library.lib has port $name, which the RTL lacks"
      incr differences
    }
  }
  puts "$library.lib: [dict size $liberty_ports] ports, $differences differences from the RTL, clocks clk and hclk"
}

# RTL port bits by name, as LEF pins and top-level nets are named
set rtl_bits {}
dict for {name port} $rtl_ports {
  lassign $port direction msb lsb
  if {$msb == 0 && $lsb == 0} {
    dict set rtl_bits $name [list $name $direction]
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set rtl_bits "$name\[$bit\]" [list $name $direction]
  }
}

# Abstract: size against the GDS's die, signal pins on their edges, supply pins
read_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
read_lef [file join $kit_dir lef asap7sc7p5t_28_R_1x_220121a.lef]
read_lef $lef_file
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster rcmd]
if {$master eq "NULL"} {
  failure "$lef_file has no macro rcmd"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
lassign $die_box die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
puts [format "LEF size %.3f x %.3f um, GDS die %.3f x %.3f um at (%.3f, %.3f)" \
  $width $height $die_width $die_height $die_left $die_bottom]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005
    || abs($die_left) > 0.0005 || abs($die_bottom) > 0.0005} {
  failure [format "LEF size %.3f x %.3f um differs from the GDS die %.3f x %.3f um at (%.3f, %.3f)" \
    $width $height $die_width $die_height $die_left $die_bottom]
}

proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 99
  }
  return [$layer getRoutingLevel]
}
set top_signal_level [routing_level M7]

# Signal pins: one edge each, the specification's, on M7 or below
set lef_bits {}
set supply_shapes {}
set misplaced 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set signal_type [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {$signal_type in {POWER GROUND}} {
    dict set supply_shapes $name [list $signal_type $shapes]
    continue
  }
  dict set lef_bits $name [string tolower [$mterm getIoType]]
  if {![dict exists $rtl_bits $name]} {
    failure "LEF pin $name is no port of the RTL"
    continue
  }
  lassign [dict get $rtl_bits $name] port direction
  if {[string tolower [$mterm getIoType]] ne $direction} {
    failure "LEF pin $name is [string tolower [$mterm getIoType]], the RTL's $direction"
  }
  set expected [dict get $group_edge [dict get $port_group $port]]
  if {[llength $shapes] == 0} {
    failure "LEF pin $name has no shape"
    continue
  }
  set edges {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    if {[routing_level $layer] > $top_signal_level} {
      failure "LEF pin $name is on $layer, above M7"
    }
    if {$left < 0.0005} {
      lappend edges west
    }
    if {$right > $width - 0.0005} {
      lappend edges east
    }
    if {$bottom < 0.0005} {
      lappend edges south
    }
    if {$top > $height - 0.0005} {
      lappend edges north
    }
  }
  set edges [lsort -unique $edges]
  if {$edges ne [list $expected]} {
    failure "LEF pin $name is on the [expr {[llength $edges] ? [join $edges {, }] : {inside}}] edge, the specification's $expected"
    incr misplaced
  }
  if {$name eq "clk"} {
    set centre [expr {([lindex $shapes 0 1] + [lindex $shapes 0 3]) / 2.0}]
    if {abs($centre - $width / 2.0) > 2.0} {
      failure [format "clk is at x = %.3f um, not at the centre of the south edge (%.3f)" $centre [expr {$width / 2.0}]]
    }
  }
}
dict for {name bit} $rtl_bits {
  if {![dict exists $lef_bits $name]} {
    failure "LEF lacks pin $name"
  }
}
puts "LEF: [dict size $lef_bits] signal pins, $misplaced off their edge"

# Supply pins as the integration notes give them: vertical M9 straps 1.6 um wide, each
# net every 21.6 um, over the whole height of the core rows
set supply_layer M9
set strap_width 1.6
set strap_pitch 21.6
set core_margin 2.16
set first_strap {VSS 4.16 VDD 14.96}
set supply_type {VSS GROUND VDD POWER}
dict for {net first} $first_strap {
  if {![dict exists $supply_shapes $net]} {
    failure "LEF has no supply pin $net"
    continue
  }
  lassign [dict get $supply_shapes $net] signal_type shapes
  if {$signal_type ne [dict get $supply_type $net]} {
    failure "LEF pin $net is $signal_type, not [dict get $supply_type $net]"
  }
  set expected {}
  for {set centre $first} {$centre + $strap_width / 2.0 <= $width - $core_margin + 0.0005} \
      {set centre [expr {$centre + $strap_pitch}]} {
    lappend expected [format %.3f $centre]
  }
  set found {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    if {$layer ne $supply_layer} {
      failure "LEF pin $net has a shape on $layer, not $supply_layer"
      continue
    }
    if {abs(($right - $left) - $strap_width) > 0.0005} {
      failure [format "LEF pin %s has a strap %.3f um wide at x = %.3f" $net [expr {$right - $left}] $left]
    }
    if {$bottom > $core_margin + 0.0005 || $top < $height - $core_margin - 0.0005} {
      failure [format "LEF pin %s strap at x = %.3f spans %.3f to %.3f um, short of the core rows" \
        $net $left $bottom $top]
    }
    lappend found [format %.3f [expr {($left + $right) / 2.0}]]
  }
  set found [lsort -real $found]
  if {$found ne $expected} {
    failure "LEF pin $net straps at x = $found, not at $expected"
  }
  puts "LEF: $net on $supply_layer, [llength $found] straps centred at x = [join $found {, }] um"
}
dict for {net shapes} $supply_shapes {
  if {![dict exists $first_strap $net]} {
    failure "LEF has supply pin $net, which the integration notes do not name"
  }
}

# Bare top: one rcmd with every port on a top port of the same name
set top_file [file join $work_dir rcmd_views_top.v]
set declarations {}
set connections {}
dict for {name port} $rtl_ports {
  lassign $port direction msb lsb
  set range [expr {$msb == 0 && $lsb == 0 ? "" : "\[$msb:$lsb\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set stream [open $top_file w]
puts $stream "module rcmd_views_top ([join [dict keys $rtl_ports] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  rcmd u_rcmd (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream

# One scene a corner, each with its own Liberty of the block
define_corners ss ff
foreach {corner library} {ss SS ff FF} {
  read_liberty -corner $corner [file join $kit_dir lib NLDM asap7sc7p5t_INVBUF_RVT_${library}_nldm_220122.lib.gz]
  read_liberty -corner $corner [file join $view_dir rcmd_[string tolower $library].lib]
}
read_verilog $top_file
link_design rcmd_views_top

# Clocks of the block, and the neighbours' registers on the same taps
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name clk_neighbours -period $core_period
create_clock -name hclk_neighbours -period 2000
foreach {clock setup} {clk 30 clk_neighbours 30 hclk 60 hclk_neighbours 60} {
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}
set_propagated_clock [get_clocks {clk hclk}]

# Test controls in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Neighbours at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets by group
proc group_ports {group} {
  set names {}
  dict for {bit entry} $::rtl_bits {
    if {[lindex $entry 0] in [dict get $::group_ports $group]} {
      lappend names $bit
    }
  }
  return [get_ports $names]
}

proc group_direction {group} {
  return [lindex [dict get $::rtl_ports [lindex [dict get $::group_ports $group] 0]] 0]
}

foreach group $group_names {
  set budget [dict get $group_budget $group]
  if {![string is double -strict $budget]} {
    continue
  }
  set neighbours [dict get $group_clock $group]_neighbours
  set ports [group_ports $group]
  if {[group_direction $group] eq "input"} {
    set_input_delay -clock $neighbours -max $budget $ports
    set_input_delay -clock $neighbours -min 0 $ports
  } else {
    set_output_delay -clock $neighbours -max $budget $ports
    set_output_delay -clock $neighbours -min 0 $ports
  }
}

# rst_n asserts asynchronously and is bounded as in the block's functional constraints
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan inputs into the fabric flops that start some chains are bounded by one core period,
# as in the block's constraints
set_max_delay -ignore_clock_latency $core_period -from [group_ports scan_inputs] -to [get_clocks hclk]

# The model folds the block's clock insertion into its arcs. Port budgets count from
# the mean arrival at the block's registers, which the neighbours on the same taps
# share, so the neighbours' clocks take as source latency the midpoint of the earliest
# and the latest register arrival that the model gives behind the clock pin.
proc model_arrival {corner clock} {
  with_output_to_variable text {
    report_clock_latency -clock $clock -corner $corner -include_internal_latency
  }
  if {![regexp {rise -> rise\n.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> early late]} {
    failure "no register arrival of $clock at $corner in the model"
    return {0.0 0.0 0.0}
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

set arrivals {}
foreach corner {ss ff} {
  foreach clock {clk hclk} {
    set arrival [model_arrival $corner $clock]
    dict set arrivals $corner $clock [lindex $arrival end]
    dict set half_spreads $corner $clock [expr {([lindex $arrival 1] - [lindex $arrival 0]) / 2.0}]
    puts [format "Register arrival of %s at %s in the model: %.1f to %.1f ps, midpoint %.1f ps" \
      $clock [string toupper $corner] {*}$arrival]
  }
}

# Worst slack of a check kind at a set of ports, and the port where it is
proc worst_path {ports direction delay corner} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -corner $corner \
      -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -corner $corner \
      -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
  return [list [get_property $path slack] [get_full_name [get_property $path $point]]]
}

# An output as sign-off times it, for the comparison: the block's OCV on the model's arcs,
# and the neighbours' clock at the derated arrival of the register that the budget counts
# from, late for setup and early for hold. The model's setup and hold arcs at the inputs
# take no derate, so inputs are compared without it.
proc derated_output_path {port group check delay corner} {
  set clock [dict get $::group_clock $group]
  set side [dict get {setup late hold early} $check]
  set reference [dict get $::reference_arrivals $corner $clock $side]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_clock_latency -source $reference [get_clocks ${clock}_neighbours]
  set path [worst_path [get_ports [list $port]] output $delay $corner]
  unset_timing_derate
  set_clock_latency -source [dict get $::arrivals $corner $clock] [get_clocks ${clock}_neighbours]
  return $path
}

# Setup at SS and hold at FF, each with its corner's register arrival
set results {}
set comparisons {}
set internal_paths {}
foreach {check delay corner} {setup max ss hold min ff} {
  foreach clock {clk hclk} {
    set_clock_latency -source [dict get $arrivals $corner $clock] [get_clocks ${clock}_neighbours]
  }
  foreach group $group_names {
    set budget [dict get $group_budget $group]
    if {$budget in {held -} || ($budget eq "bound" && $check eq "hold")} {
      continue
    }
    set worst [worst_path [group_ports $group] [group_direction $group] $delay $corner]
    if {$worst eq ""} {
      failure "$group has no timed $check path at [string toupper $corner]"
      continue
    }
    dict set results $group $check $worst
    if {[lindex $worst 0] < 0} {
      failure [format "%s: %s slack %.1f ps at %s, %s" $group $check [lindex $worst 0] \
        [string toupper $corner] [lindex $worst 1]]
    }
  }

  # The sign-off report's port paths of this check, at the same ports
  foreach path $signoff_paths {
    lassign $path kind report_corner signoff_slack start end
    set kind_check [expr {$kind in {setup output_setup recovery} ? "setup" : "hold"}]
    if {$kind_check ne $check || $report_corner ne [string toupper $corner]} {
      continue
    }
    set port ""
    if {[dict exists $rtl_bits $start] && [lindex [dict get $rtl_bits $start] 1] eq "input"} {
      set port $start
      set direction input
    } elseif {[dict exists $rtl_bits $end] && [lindex [dict get $rtl_bits $end] 1] eq "output"} {
      set port $end
      set direction output
    }
    if {$port eq "" || [lindex [dict get $rtl_bits $port] 0] eq "rst_n"} {
      dict lappend internal_paths $check [format "%s %.1f ps" $kind $signoff_slack]
      continue
    }
    set group [dict get $port_group [lindex [dict get $rtl_bits $port] 0]]
    if {$direction eq "output"} {
      set view_path [derated_output_path $port $group $check $delay $corner]
    } else {
      set view_path [worst_path [get_ports [list $port]] $direction $delay $corner]
    }
    set view_slack [expr {$view_path eq "" ? "" : [lindex $view_path 0]}]
    dict lappend comparisons $group [list $kind $port $signoff_slack $view_slack]
  }
}

# The same budgets counted from the clock pin instead, for the notes: what the chip
# gets where its tree reaches the block no earlier than the neighbours' registers
set pin_counted {}
foreach {check delay corner} {setup max ss hold min ff} {
  set_clock_latency -source 0 [get_clocks {clk_neighbours hclk_neighbours}]
  set worst {}
  foreach group $group_names {
    if {[dict get $group_budget $group] in {held - bound}} {
      continue
    }
    set path [worst_path [group_ports $group] [group_direction $group] $delay $corner]
    if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
      set worst $path
    }
  }
  if {$worst ne ""} {
    lappend pin_counted [format "%s at %s %.1f ps (%s)" $check [string toupper $corner] {*}$worst]
  }
}

# Recovery and removal become setup and hold arcs in the model, beside the port's other
# checks, so there the view's figure may lie below the sign-off's but not above it. For
# them the sign-off counts from the register pin nearest the mean arrival, which can
# stand anywhere in the model's range of register arrivals (on one layout its early
# arrival at FF was 8 ps before the midpoint), so the bound allows half that range too.
#
# At an output the model has no CRPR credit, so its figure may lie below sign-off's by the
# credit of that output's worst path on the layout too, never above by more than the
# tolerance.
proc compare {kind clock port signoff_slack view_slack} {
  if {$view_slack eq ""} {
    return "no path"
  }
  set difference [expr {$view_slack - $signoff_slack}]
  if {$kind in {recovery removal}} {
    set corner [dict get {recovery ss removal ff} $kind]
    set allowed [expr {$::tolerance + [dict get $::half_spreads $corner $clock]}]
    return [expr {$difference > $allowed ? "above" : "bound"}]
  }
  if {$kind in {output_setup output_hold}} {
    set corner [dict get {output_setup ss output_hold ff} $kind]
    if {![dict exists $::crpr_credits $corner $port]} {
      return "no credit"
    }
    set credit [dict get $::crpr_credits $corner $port]
    if {$difference > $::tolerance || $difference < -($::tolerance + $credit)} {
      return "differs"
    }
    return [expr {$difference < -$::tolerance ? [format "agrees, CRPR %.1f" $credit] : "agrees"}]
  }
  return [expr {abs($difference) > $::tolerance ? "differs" : "agrees"}]
}

puts ""
foreach corner {ss ff} {
  foreach clock {clk hclk} {
    set reference [dict get $reference_arrivals $corner $clock]
    puts [format "Budget register of %s at %s: %s, derated arrival %.1f to %.1f ps" $clock \
      [string toupper $corner] [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
  }
}
puts "Port budgets on the delivered views, setup at SS with rcmd_ss.lib and hold at FF with rcmd_ff.lib"
puts [format "Sign-off figures from %s (%s), outputs with OCV from the budget register and below it by at most their CRPR credit besides, tolerance %.1f ps; recovery and removal bounds %.1f ps (clk) and %.1f ps (hclk) at SS, %.1f and %.1f ps at FF" \
  $signoff_report $signoff_verdict $tolerance \
  [expr {$tolerance + [dict get $half_spreads ss clk]}] [expr {$tolerance + [dict get $half_spreads ss hclk]}] \
  [expr {$tolerance + [dict get $half_spreads ff clk]}] [expr {$tolerance + [dict get $half_spreads ff hclk]}]]
puts [format "%-13s %-5s %6s  %-24s %-24s  %-34s %8s %8s  %s" \
  group edge budget "setup SS, ps" "hold FF, ps" "sign-off path at a port" sign-off views result]
foreach group $group_names {
  set cells {}
  foreach check {setup hold} {
    if {[dict exists $results $group $check]} {
      lassign [dict get $results $group $check] slack port
      lappend cells [format "%7.1f %-16s" $slack $port]
    } else {
      lappend cells [format "%7s %-16s" - ""]
    }
  }
  set rows {}
  if {[dict exists $comparisons $group]} {
    foreach comparison [dict get $comparisons $group] {
      lassign $comparison kind port signoff_slack view_slack
      set result [compare $kind [dict get $group_clock $group] $port $signoff_slack $view_slack]
      set view_text [expr {$view_slack eq "" ? "none" : [format %.1f $view_slack]}]
      if {![string match agrees* $result] && $result ne "bound"} {
        failure [format "%s: %s at %s is %.1f ps in sign-off and %s%s on the views" \
          $group $kind $port $signoff_slack $view_text [expr {$view_slack eq "" ? "" : " ps"}]]
      }
      lappend rows [format "%-34s %8.1f %8s  %s" "$kind $port" $signoff_slack $view_text $result]
    }
  }
  if {[llength $rows] == 0} {
    lappend rows ""
  }
  set first 1
  foreach row $rows {
    if {$first} {
      puts [format "%-13s %-5s %6s  %-24s %-24s  %s" $group [dict get $group_edge $group] \
        [dict get $group_budget $group] {*}$cells $row]
      set first 0
    } else {
      puts [format "%-13s %-5s %6s  %-24s %-24s  %s" "" "" "" "" "" $row]
    }
  }
}
dict for {check paths} $internal_paths {
  puts "Sign-off $check paths not compared, between registers or from rst_n: [join $paths {, }]"
}
puts "Counted from the clock pins, not the register arrival: [join $pin_counted {, }]"
puts ""

if {[llength $failures] > 0} {
  puts "View check: failed, [llength $failures] findings"
  exit 1
}
puts "View check: passed"
