# Scan shift simulation of the routed netlist through every chain

SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/flow/pnr/final/rcmd.v
SCAN_SEED ?= 1
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_GROUPS = AO INVBUF OA SEQ SIMPLE

# The kit's models exist for RVT only. The LVT and SLVT cells behave alike, so their
# models are the RVT text under the other names, written into the build folder.
SCAN_KIT_MODELS = $(foreach group,$(SCAN_CELL_GROUPS),$(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_$(group)_RVT_*.v))
SCAN_VT_MODELS = $(foreach vt,L SL,$(foreach group,$(SCAN_CELL_GROUPS),$(SCAN_DIR)/cells/$(group)_$(vt).v))
SCAN_MACRO_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x64.sv

.PHONY: scan-sim

$(SCAN_DIR)/cells/%.v:
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(lastword $(subst _, ,$*))/g' \
	  $(or $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_$(firstword $(subst _, ,$*))_RVT_*.v),$(error no $* models)) > $@

# Lengths and inversions traced from the netlist, for the bench to hold the shift to
$(SCAN_DIR)/chains.memh: $(SCAN_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $< $@ > $(SCAN_DIR)/chains.log || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@cat $(SCAN_DIR)/chains.log

# Clocks in phase, then hclk 1 ns early. That is more than the two trees' skew, and a
# chain without its lockup latch loses a bit there.
SCAN_HCLK_LEADS = 0 1000

scan-sim: $(SCAN_DIR)/chains.memh $(SCAN_VT_MODELS)
	printf '%s\n' $(or $(SCAN_KIT_MODELS),$(error no cell models in $(SCAN_CELL_DIR))) $(SCAN_VT_MODELS) \
	  $(SCAN_MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@for lead in $(SCAN_HCLK_LEADS); do \
	  log=$(SCAN_DIR)/run_hclk_lead_$$lead.log; \
	  echo "$(SIM_CMD) $(SIM_THREAD_ARGS) -f $(SCAN_DIR)/files.f --top scan_shift_tb" \
	    "+chains=$(SCAN_DIR)/chains.memh +seed=$(SCAN_SEED) +hclk_lead_ps=$$lead > $$log"; \
	  $(SIM_CMD) $(SIM_THREAD_ARGS) -f $(SCAN_DIR)/files.f --top scan_shift_tb \
	    +chains=$(SCAN_DIR)/chains.memh +seed=$(SCAN_SEED) +hclk_lead_ps=$$lead > $$log 2>&1 \
	    || { tail -30 $$log; exit 1; }; \
	  grep -q "^SCAN PASS" $$log || { tail -30 $$log; exit 1; }; \
	  grep -E "^(chain|hclk|SCAN)" $$log; \
	done
