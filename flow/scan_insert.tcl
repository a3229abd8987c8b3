# Scan flops in place of plain ones
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set swapped 0
set muxed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]

  # Plain flop: its twin with SE and SI, the same drive and threshold voltage
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
    if {$twin eq "NULL"} {
      utl::error FLW 730 "$master_name of $name has no scan twin"
    }
    set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    foreach pin {D CLK QN} net $nets {
      connect_pin $scan_flop $pin $net
    }
    connect_pin $scan_flop SE $scan_enable
    incr swapped
    continue
  }

  # Flop with asynchronous set and reset: no scan twin, so a mux goes in front of D.
  # Its A2 input is the scan input that the stitching finds by the mux's name. The mux is
  # don't-touch, because repair after the tree once remapped one into a new cell with its
  # inputs permuted, and the chain's trace lost it there.
  if {[regexp {^DFFASRHQNx1_(ASAP7_75t_\w+)$} $master_name -> suffix]} {
    set data_net [[$inst findITerm D] getNet]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_$suffix] "${name}_scan_invert"]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_$suffix] "${name}_scan_mux"]
    set scan_enable_low [odb::dbNet_create $block "${name}_scan_enable_low"]
    set mux_out [odb::dbNet_create $block "${name}_scan_d"]
    connect_pin $inverter A $scan_enable
    connect_pin $inverter Y $scan_enable_low
    connect_pin $mux A1 $scan_enable
    connect_pin $mux B1 $scan_enable_low
    connect_pin $mux B2 $data_net
    connect_pin $mux Y $mux_out
    $mux setDoNotTouch 1
    [$inst findITerm D] disconnect
    connect_pin $inst D $mux_out
    incr muxed
    continue
  }

  # Nothing else sequential may stay off the chains
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    utl::error FLW 731 "$name ($master_name) has no scan replacement"
  }
}

# A new instance loses the timing exceptions that named the old one, so the constraints
# are read again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

puts "Scan: $swapped flops swapped for scan flops, $muxed asynchronous flops given a scan mux"
