# Functional mode of rcmd, in ps and fF

# Core clock period, which also bounds the crossings and the asynchronous reset. The
# constraints of a speed grade set it before they read this file; read alone, the file
# is the 1.0 GHz grade's.
if {![info exists ::rcmd_core_period]} {
  set ::rcmd_core_period 1000
}
set core_period $::rcmd_core_period

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
set fabric_period 2000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds the scan muxes and the clock gates' test enable off. The layout
# flow may set ::scan_enable_free to time the enable instead, so that it gets a buffer
# tree and the shift paths get hold repair.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Neighbors at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays and their setup and hold checks take
# twice the margin. A check's derate counts in its pessimistic direction: the setup check
# takes the late factor and the hold check the early one, so both grow by 10%.
foreach sram {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$sram]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Core clock, west: coefficients and descriptors
set west_inputs [get_ports {coef_valid coef_data* coef_last blk_*}]
set_input_delay {*}$core_edge -max 450 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 400 [get_ports coef_ready]
set_output_delay {*}$core_edge -min 0 [get_ports coef_ready]

# Core clock, north: lookahead records
set north_inputs [get_ports {la_valid la_data*}]
set_input_delay {*}$core_edge -max 550 $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs
set_output_delay {*}$core_edge -max 400 [get_ports la_ready]
set_output_delay {*}$core_edge -min 0 [get_ports la_ready]

# Core clock, east: decisions and row QPs
set east_outputs [get_ports {md_* rq_*}]
set_output_delay {*}$core_edge -max 400 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# Core clock, south: reset
# rst_n asserts asynchronously and is released through the reset synchronizer. The
# synchronizer's bypass for test mode leaves a path from the pin to every register that
# case analysis cannot cut, so the pin keeps a bound of one core period, not a budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Core clock, south: scan access, at 40% of the core period
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in* test_mode}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Fabric clock, south: AHB-Lite and its reset
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric_edge -max 1000 $bus_inputs
set_input_delay {*}$fabric_edge -min 0 $bus_inputs
set_output_delay {*}$fabric_edge -max 1000 $bus_outputs
set_output_delay {*}$fabric_edge -min 0 $bus_outputs

# Crossings between the clocks
# The bridge passes single bits through two-flop synchronizers and holds its request
# and response words stable before the level that qualifies them rises, so registers of
# one clock feeding registers of the other are bounded by one core period, not timed.
set fabric_registers [all_registers -clock hclk]
set core_registers [all_registers -clock clk]
set_max_delay -ignore_clock_latency $core_period -from $fabric_registers -to $core_registers
set_false_path -hold -from $fabric_registers -to $core_registers
set_max_delay -ignore_clock_latency $core_period -from $core_registers -to $fabric_registers
set_false_path -hold -from $core_registers -to $fabric_registers

# Paths between the clocks that the bounds above leave out: two clock gates whose enables
# take words of the other clock, and the scan inputs, which count from clk, into the fabric
# flops that start three chains. The clocks are asynchronous at every speed grade, so
# these paths are bounded by one core period, as the crossings are, and not timed by the
# clocks' relation (which at 1.0 GHz would time them only because the fabric period is
# twice the core's). The gate of the table address in config takes reg_addr only under the
# synchronized request, and the bridge's read-data gate takes held_error only under the
# synchronized acknowledge. In functional mode the scan inputs reach no flop, since
# scan_en holds every flop on its data input. The constraints stop if a gate is missing.
set table_address_enable {}
set read_data_enable {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gate_name [get_full_name $gate]
  if {[string match *u_config?u_table_address_gate?* $gate_name]} {
    lappend table_address_enable [get_pins -of_objects $gate -filter "name == ENA"]
  } elseif {[string match *u_ahb_bridge?u_read_gate?* $gate_name]} {
    lappend read_data_enable [get_pins -of_objects $gate -filter "name == ENA"]
  }
}
if {[llength $table_address_enable] != 1 || [llength $read_data_enable] != 1} {
  error "expected one table address gate and one read-data gate"
}
set_max_delay -ignore_clock_latency $core_period -from $fabric_registers -to $table_address_enable
set_false_path -hold -from $fabric_registers -to $table_address_enable
set_max_delay -ignore_clock_latency $core_period -from $core_registers -to $read_data_enable
set_false_path -hold -from $core_registers -to $read_data_enable
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*] -to $fabric_registers

# No sign-off mode times scan_en, which functional mode holds at 0 and shift mode at 1.
# The layout flow times it for its buffer tree and the shift paths' hold repair, and
# there it also reaches the fabric flops and the test enables of the fabric gates.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set fabric_test_enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gate_clocks [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]
    if {[lsearch -exact [lmap clock $gate_clocks {get_full_name $clock}] hclk] >= 0} {
      lappend fabric_test_enables [get_pins -of_objects $gate -filter "name == SE"]
    }
  }
  set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en] \
    -to [concat $fabric_registers $fabric_test_enables]
}
