rtl/rcmd_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/hist_ram.sv
rtl/row_ram.sv
rtl/coef_intake.sv
rtl/zero_qp.sv
rtl/hist_lane.sv
rtl/block_count.sv
rtl/mode_decision.sv
rtl/row_search_order.sv
rtl/row_search_tree.sv
rtl/row_search_sums.sv
rtl/row_search_estimate.sv
rtl/row_search_choice.sv
rtl/row_search_inv_step.sv
rtl/row_search.sv
rtl/row_store.sv
rtl/ahb_bridge.sv
rtl/config_regs.sv
rtl/rcmd.sv
tb/rcmd_scoreboard.sv
tb/rcmd_stimulus.sv
tb/rcmd_tb.sv
