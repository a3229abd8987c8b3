# Layout settings from the clock tree on; placement's come first
include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree
# Every gated branch is balanced against the rest, with the SRAMs' gates among them.
# LVT buffers keep the insertion delay under 350 ps; the flow would take RVT, the first
# threshold voltage named. The upper levels get double spacing. The router's bound on
# skew comes from the tools include.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr half \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L $(PNR_CTS_ARGS)
# The hook repairs timing, once the constraints see the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# Hold repair may take the delay cells (HB1xp67 to HB4xp67), which placement bars with
# every other *xp* cell. From the tree on, the other *xp* cells are barred by name.
KIT_XP_CELLS = $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*_ASAP7_75t_S\{0,1\}[RL]\)$$/\1/p' \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_[RL]_1x_*.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_*.lef)
override export DONT_USE_CELLS = *x1p*_ASAP7* $(filter-out HB%,$(KIT_XP_CELLS)) SDF* ICG* DFFHQx4_ASAP7*

# Global route, with setup and hold repaired on its wires in both modes. Hold binds at
# the fast corner, and keeps a margin for extraction and for sign-off's one corner a
# session.
export HOLD_SLACK_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
export RCMD_SHIFT_SDC_FILE ?= $(PROJECT_DIR)/constraints/rcmd_shift.sdc

# Detailed route, antenna repair and fill cells run as the flow has them.

# Final report on extracted parasitics
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
