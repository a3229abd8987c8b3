# Synthesized netlist with the spare islands' cells: SPARE_NETLIST_IN to SPARE_NETLIST_OUT
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeram_256x64.lef
read_verilog $::env(SPARE_NETLIST_IN)
link_design rcmd

source [file join [file dirname [info script]] spare_cells.tcl]
write_verilog $::env(SPARE_NETLIST_OUT)
