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

# Global route, with setup and hold repaired on its wires in both modes. Hold binds at
# the fast corner, and keeps a margin for extraction and for sign-off's one corner a
# session.
export HOLD_SLACK_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
export RCMD_SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/rcmd_shift.sdc

# Detailed route, antenna repair and fill cells run as the flow has them.

# Final report on extracted parasitics
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
