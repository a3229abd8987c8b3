# Synthesis and equivalence

FRONT_DIR = $(BUILD)/flow
SYNTH_DIR = $(FRONT_DIR)/synth
EQUIV_DIR = $(FRONT_DIR)/equiv
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST = $(SYNTH_DIR)/rcmd.v
SPARE_NETLIST = $(SYNTH_DIR)/rcmd_spares.v
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_WALL ?= 1800

.PHONY: synth equiv spare-netlist

synth: $(SYNTH_NETLIST)

# The synthesized netlist with the spare islands' cells as layout makes them, which
# sign-off's equivalence check compares the final netlist with: the spare flops have no
# partner in the synthesized netlist alone, and an undecided register fails that check
spare-netlist: $(SPARE_NETLIST)

$(SPARE_NETLIST): $(SYNTH_NETLIST) flow/spare_netlist.tcl flow/spare_cells.tcl flow/spare_islands.tcl
	SPARE_NETLIST_IN=$(abspath $(SYNTH_NETLIST)) SPARE_NETLIST_OUT=$(abspath $@) \
	  $(PNR_TCL) flow/spare_netlist.tcl > $(SYNTH_DIR)/spare_netlist.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/spare_netlist.log; exit 1; }
	@grep "^Spares:" $(SYNTH_DIR)/spare_netlist.log

$(BUILD)/stamps/synth.sha: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES) $(FUNC_SDC_FILES) tools/synth.tcl design.json

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(THREADS) $(SYNTH_CMD) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# The placed and stitched netlist can stand in EQUIV_NETLIST too, with the stages of
# its synthesis as hints
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_CMD) --netlist $(EQUIV_NETLIST) --hints $(SYNTH_DIR)/stages --work $(EQUIV_DIR) \
	  --threads $(THREADS) --wall $(EQUIV_WALL) $(RTL_FILES)
