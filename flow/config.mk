# Layout settings of rcmd, by stage
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = rcmd
export DESIGN_NICKNAME = rcmd
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/rcmd.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rcmd_func.sdc
# Later stages drop SDC_FILE, and placement reads the constraints again by this name
export RCMD_SDC_FILE = $(SDC_FILE)

# Cells and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin. The platform sets this list after the design does, so override it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
# The outline was frozen from the first synthesis count at 54% starting utilization, 1.4
# wide to 1 high: core of 3,399 sites by 481 rows inside a margin of 2.16 um. Every speed
# grade shares it. The outline script reports the utilization that it starts at.
export DIE_AREA = 0 0 187.866 134.190
export CORE_AREA = 2.160 2.160 185.706 132.030
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare islands are placed and fixed before the first global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Routing
# Signals stay at or below M7, and M1 is left to the cells' own pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
