# Scan shift mode of rcmd, in ps and fF

# Core clock period, which also bounds the crossings and the asynchronous reset. The
# constraints of a speed grade set it before they read this file; read alone, the file
# is the 1.0 GHz grade's.
if {![info exists ::rcmd_core_period]} {
  set ::rcmd_core_period 1000
}
set core_period $::rcmd_core_period

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode takes every reset straight from its pin, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects the scan path of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

# Core clock: every port but the bus, at 40% of the period
set core_inputs [get_ports {coef_valid coef_data* coef_last blk_* la_valid la_data* rst_n scan_en scan_in* test_mode}]
set core_outputs [get_ports {coef_ready la_ready md_* rq_* scan_out*}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Fabric clock: AHB-Lite and its reset, at 40% of the period
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric_edge -max 4000 $bus_inputs
set_input_delay {*}$fabric_edge -min 0 $bus_inputs
set_output_delay {*}$fabric_edge -max 4000 $bus_outputs
set_output_delay {*}$fabric_edge -min 0 $bus_outputs

# Crossings between the clocks
# The two clock trees are not balanced against each other, and the chains pass from
# fabric flops to core flops through a lockup latch, so registers of one clock feeding
# registers of the other are bounded by one functional core period, as in functional mode.
set fabric_registers [all_registers -clock hclk]
set core_registers [all_registers -clock clk]
set_max_delay -ignore_clock_latency $core_period -from $fabric_registers -to $core_registers
set_false_path -hold -from $fabric_registers -to $core_registers
set_max_delay -ignore_clock_latency $core_period -from $core_registers -to $fabric_registers
set_false_path -hold -from $core_registers -to $fabric_registers
