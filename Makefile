# rcmd: build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
THREADS ?= 8

include mk/grade.mk
include tools/tools.mk
include mk/front.mk
include mk/back.mk
include mk/finish.mk
include mk/scan.mk
include mk/spares.mk

.PHONY: FORCE bench-sim help model-test cases cases-check grade-files grade-files-check function bench \
	xcheck equiv-placed early ci grade-1100 signoff signoff-run pictures

help:
	@echo "make ci          the checks of every landing (see README)"
	@echo "make signoff     from a clean checkout to GDS, then sign-off"
	@echo "make synth equiv floorplan place check-floorplan loop-report early xcheck"
	@echo "make views check-views   hand-off views, and their check against the specification"
	@echo "make slack-classes       setup and hold slack by class of path at global route"
	@echo "GRADE=1100 with any of them: the 1.1 GHz speed grade, in build/grade_1100"

# Reference model and the cases it writes
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/make_cases.py --check --out tests/cases

# Design description and sign-off configuration of each speed grade, written from the
# 1.0 GHz grade's
grade-files:
	$(PYTHON) scripts/grade_files.py

grade-files-check:
	$(PYTHON) scripts/grade_files.py --check

# Bench, coverage and mutants on the RTL, through the sign-off command; or the bench alone
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

# Four-state simulation: no control output unknown after reset
XCHECK_DIR = $(BUILD)/xcheck
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_*.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_*.v)
XCHECK_FILES = $(RTL_FILES) rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x64.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) tests/xcheck/rcmd_xcheck_tb.sv

xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	$(SIM_CMD) -f $(XCHECK_DIR)/files.f --top rcmd_xcheck_tb --seed 1 > $(XCHECK_DIR)/run.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/run.log; exit 1; }
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/run.log || { tail -20 $(XCHECK_DIR)/run.log; exit 1; }
	@grep "^XCHECK" $(XCHECK_DIR)/run.log

# Equivalence of the placed, scan-stitched netlist with the RTL
PLACED_NETLIST = $(BUILD)/flow/equiv_placed_in/rcmd.v

$(PLACED_NETLIST): $(PNR_RESULTS)/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(PNR_TCL) scripts/write_netlist.tcl > $(@D)/write.log 2>&1 \
	  || { tail -20 $(@D)/write.log; exit 1; }

equiv-placed: place $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(BUILD)/flow/equiv_placed

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# The 1.1 GHz grade: its bench with coverage and mutants, and its layout through placement
# with the floorplan, loop and spare checks and its constraints held to its limits
GRADE_CI_STEPS = function synth place check-floorplan loop-report spare-report early

grade-1100:
	$(MAKE) --no-print-directory GRADE=1100 $(GRADE_CI_STEPS)

# Every step runs, and the last line counts them
CI_STEPS = model-test cases-check grade-files-check function xcheck synth place check-floorplan \
	loop-report spare-report equiv-placed early grade-1100

ci:
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# From a clean checkout to GDS, then the sign-off command and the project's own checks,
# for the grade given or for both. Both grades' layouts run side by side with half the
# threads each, and their sign-off runs one after the other, since a whole run takes most
# of the memory. The last line counts every grade's checks.
SIGNOFF_STEPS = signoff-run check-views compare-views clock-report cell-mix loop-report-final scan-sim xcheck spare-report

# SIGNOFF_ARGS passes --record or --release to the sign-off command
SIGNOFF_ARGS ?=

signoff-run: views $(SPARE_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME)

LAYOUT_THREADS = $(if $(word 2,$(SIGNOFF_GRADES)),$$(( ($(THREADS) + 1) / 2 )),$(THREADS))

signoff:
	@mkdir -p build; \
	pids=; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade THREADS=$(LAYOUT_THREADS) views \
	    > build/signoff_views_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	passed=0; failed=0; failures=; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "=== grade $$grade: layout"; tail -n 12 build/signoff_views_$$grade.log; \
	  for step in $(SIGNOFF_STEPS); do \
	    echo "=== grade $$grade: $$step"; \
	    if $(MAKE) --no-print-directory GRADE=$$grade $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$grade:$$step"; fi; \
	  done; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed (grades $(SIGNOFF_GRADES))"; \
	test $$failed -eq 0

# Pictures of the placed and the final layout
PICTURE_DIR = $(BUILD)/pictures

pictures:
	mkdir -p $(PICTURE_DIR)
	for stage in 3_place 6_final; do \
	  def=$(PNR_RESULTS)/$$stage.def; [ -f $$def ] || def=$(PNR_RESULTS)/$$stage.odb.def; \
	  PICTURE_DEF=$$def PICTURE_PNG=$(PICTURE_DIR)/$$stage.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $(PICTURE_DIR)/$$stage.log 2>&1 || exit 1; \
	done
	PICTURE_DEF=$(PNR_RESULTS)/6_final.def PICTURE_PNG=$(PICTURE_DIR)/6_final_clock.png PICTURE_CLOCK=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl > $(PICTURE_DIR)/clock.log 2>&1
	ls -l $(PICTURE_DIR)/*.png

# One bench run in the four-state simulator, e.g. make bench-sim TEST=config. This run alone
# binds a probe into the status register, which confirms inside the block the meetings of a
# clear and an event that the bench finds at the ports.
TEST ?= workload
BENCH_FILES = $(RTL_FILES) rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x64.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv $(KIT_CELL_MODELS) \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))') \
	tb/probes/rcmd_status_probe.sv

bench-sim:
	mkdir -p $(BUILD)/bench-sim
	printf '%s\n' $(BENCH_FILES) > $(BUILD)/bench-sim/files.f
	$(SIM_CMD) $(SIM_THREAD_ARGS) -f $(BUILD)/bench-sim/files.f --top rcmd_tb +test=$(TEST) +period_ns=$(CORE_PERIOD_NS) \
	  +hclk_period_ns=$(FABRIC_PERIOD_NS) +status_probe \
	  > $(BUILD)/bench-sim/$(TEST).log 2>&1 || { tail -20 $(BUILD)/bench-sim/$(TEST).log; exit 1; }
	@tail -3 $(BUILD)/bench-sim/$(TEST).log
	@tail -1 $(BUILD)/bench-sim/$(TEST).log | grep -q "BENCH PASS"
