# Layout through global placement: floorplan, power grid, scan and placement

# Tools
# PNR_CMD, the flow's make command with the router as its executable, comes from the
# tools include.

PNR_DIR ?= $(BUILD)/flow/pnr
PNR_NETLIST ?= $(BUILD)/flow/synth/rcmd.v
PNR_SDC ?= $(FUNC_SDC)
PNR_THREADS ?= $(or $(THREADS),8)
PNR_RESULTS = $(PNR_DIR)/results/asap7/rcmd/base
PLACED_DEF = $(PNR_RESULTS)/3_place.odb.def

FLOW = $(PNR_CMD) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(PNR_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) \
	NUM_CORES=$(PNR_THREADS)

FLOW_INPUTS = $(abspath $(PNR_RESULTS))/1_2_yosys.v $(abspath $(PNR_RESULTS))/1_2_yosys.sdc
FLOW_KEEP = $(foreach file,$(FLOW_INPUTS),-o $(file))

.PHONY: floorplan place check-floorplan loop-report

# The netlist and constraints go in as the flow's synthesis result. The layout times
# the scan enable, so that it gets a buffer tree and the shift paths get hold repair.
# A new input or script removes the first database, and every later stage follows.
$(BUILD)/stamps/place.sha: $(PNR_NETLIST) FORCE
	@scripts/content_stamp.sh $@ $(PNR_NETLIST) $(FUNC_SDC_FILES) flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_insert.tcl flow/spare_islands.tcl flow/spare_cells.tcl flow/spares.tcl flow/scan_stitch.tcl

$(PNR_RESULTS)/inputs.stamp: $(BUILD)/stamps/place.sha
	mkdir -p $(@D)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	printf 'set ::scan_enable_free 1\nsource %s\n' $(abspath $(PNR_SDC)) > $(PNR_RESULTS)/1_2_yosys.sdc
	rm -f $(PNR_RESULTS)/1_synth.odb
	touch $@

# DEF beside a database that is newer
define write_def
	if [ ! -f $(PNR_RESULTS)/$(1).def -o $(PNR_RESULTS)/$(1) -nt $(PNR_RESULTS)/$(1).def ]; then \
	  rm -f $(PNR_RESULTS)/$(1).def; \
	  $(FLOW) $(FLOW_KEEP) $(1).def; \
	fi
endef

floorplan: $(PNR_RESULTS)/inputs.stamp
	$(FLOW) $(FLOW_KEEP) floorplan
	$(call write_def,2_floorplan.odb)

place: floorplan
	$(FLOW) $(FLOW_KEEP) place
	$(call write_def,3_3_place_gp.odb)
	$(call write_def,3_place.odb)

check-floorplan: place
	CHECK_STAGE=floorplan $(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan
	CHECK_STAGE=place $(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_place

loop-report: place
	$(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/loop_report.tcl RUN_LOG_NAME_STEM=loop_report
