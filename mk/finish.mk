# Layout from the clock tree to GDS, and the views that go to chip integration

FINISH_FLOW = $(PNR_CMD) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/finish.mk \
	WORK_HOME=$(abspath $(PNR_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) \
	RCMD_SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) \
	NUM_CORES=$(PNR_THREADS) \
	PNR_CTS_ARGS="$(PNR_CTS_ARGS)"

FINAL_DIR = $(PNR_DIR)/final
VIEW_NAMES = rcmd.gds rcmd.lef rcmd_ss.lib rcmd_ff.lib rcmd.v rcmd.spef rcmd_func.sdc rcmd_shift.sdc rcmd.def
VIEWS = $(addprefix $(FINAL_DIR)/,$(VIEW_NAMES))
VIEW_SESSION = $(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_DIR=$(abspath $(FINAL_DIR))

.PHONY: cts global-route route final views clock-report cell-mix loop-report-final scan-hops \
	slack-classes slack-classes-place slack-classes-final sram-checks path-detail

# The flow restarts a stage when its database is gone. A changed hook removes the
# database of its own stage; a changed setting removes the clock tree's, since the
# settings file and the router's options serve every stage from there on.
$(BUILD)/stamps/cts.sha: FORCE
	@scripts/content_stamp.sh $@ flow/cts.tcl flow/scan_order.tcl flow/finish.mk tools/tools.mk

$(BUILD)/stamps/route.sha: FORCE
	@scripts/content_stamp.sh $@ flow/route.tcl $(SHIFT_SDC_FILES)

$(BUILD)/stamps/final.sha: FORCE
	@scripts/content_stamp.sh $@ flow/final.tcl

$(PNR_RESULTS)/cts.stamp: $(BUILD)/stamps/cts.sha
	rm -f $(PNR_RESULTS)/4_1_cts.odb
	touch $@

$(PNR_RESULTS)/route.stamp: $(BUILD)/stamps/route.sha
	rm -f $(PNR_RESULTS)/5_1_grt.odb
	touch $@

$(PNR_RESULTS)/final.stamp: $(BUILD)/stamps/final.sha
	rm -f $(PNR_RESULTS)/6_1_fill.odb
	touch $@

cts: place $(PNR_RESULTS)/cts.stamp
	$(FINISH_FLOW) $(FLOW_KEEP) cts
	$(call write_def,4_cts.odb)

global-route: cts $(PNR_RESULTS)/route.stamp
	$(FINISH_FLOW) $(FLOW_KEEP) grt
	$(call write_def,5_1_grt.odb)

route: global-route
	$(FINISH_FLOW) $(FLOW_KEEP) route
	$(call write_def,5_route.odb)

# Final database, DEF, netlist, SPEF and GDS
final: route $(PNR_RESULTS)/final.stamp
	$(FINISH_FLOW) $(FLOW_KEEP) finish

# Liberty at each corner in a session of its own, so that neither view takes the
# other's delays; then the abstract, the constraints of each mode, and copies of the
# rest. The DEF stays beside them for the sign-off configuration.
views: final
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_abstract CORNERS=slow VIEW_KIND=abstract
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_func CORNERS=slow VIEW_KIND=constraints VIEW_MODE=func
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_shift CORNERS=slow VIEW_KIND=constraints VIEW_MODE=shift
	cp $(PNR_RESULTS)/6_final.gds $(FINAL_DIR)/rcmd.gds
	cp $(PNR_RESULTS)/6_final.v $(FINAL_DIR)/rcmd.v
	cp $(PNR_RESULTS)/6_final.spef $(FINAL_DIR)/rcmd.spef
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DIR)/rcmd.def
	ls -l $(VIEWS)

# Insertion and skew at the slow corner, port registers at both; on the final
# database with its extracted parasitics where that is newer than the tree
clock-report: cts
	database=4_cts.odb; spef=; \
	if [ $(PNR_RESULTS)/6_final.odb -nt $(PNR_RESULTS)/4_cts.odb ]; then \
	  database=6_final.odb; spef=CLOCK_SPEF=$(abspath $(PNR_RESULTS))/6_final.spef; \
	fi; \
	for corner in slow fast; do \
	  $(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_$$corner CORNERS=$$corner \
	    CLOCK_DB=$(abspath $(PNR_RESULTS))/$$database $$spef || exit 1; \
	done

# Starting utilization from the floorplan, SLVT share from the latest database of the
# run
cell-mix: floorplan
	$(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/cell_mix.tcl \
	  RUN_LOG_NAME_STEM=cell_mix_floorplan MIX_STAGE=floorplan
	stage=floorplan; previous=2_floorplan.odb; \
	for next in cts:4_cts.odb route:5_route.odb final:6_final.odb; do \
	  if [ $(PNR_RESULTS)/$${next#*:} -nt $(PNR_RESULTS)/$$previous ]; then \
	    stage=$${next%%:*}; previous=$${next#*:}; \
	  fi; \
	done; \
	$(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/cell_mix.tcl \
	  RUN_LOG_NAME_STEM=cell_mix_$$stage MIX_STAGE=$$stage

# Forwarding loops on the routed database with its extracted parasitics
loop-report-final: final
	$(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/loop_report.tcl \
	  RUN_LOG_NAME_STEM=loop_report_final CORNERS=slow \
	  LOOP_DB=6_final.odb LOOP_SDC=6_final.sdc \
	  LOOP_SPEF=$(abspath $(PNR_RESULTS))/6_final.spef

# Hold slack of the scan shift hops at the fast corner, by clock leaf; on the tree's
# database, before hold repair
HOPS_DB ?= 4_cts.odb

scan-hops: cts
	$(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/scan_hops.tcl \
	  RUN_LOG_NAME_STEM=scan_hops CORNERS=fast HOPS_DB=$(HOPS_DB)

# Views against the specification's budgets, pins and supply, as an integrator reads
# them, and against the sign-off run named here. VIEWS_BUDGETS changes budgets by group
# ("row_qp 700"), and VIEWS_MOVE_PIN checks a copy of the abstract with that pin moved
# to the opposite edge.
VIEWS_SIGNOFF_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
VIEWS_BUDGETS ?=
VIEWS_MOVE_PIN ?=
VIEW_CHECK_DIR = $(BUILD)/check_views
VIEW_CHECK_LEF = $(if $(VIEWS_MOVE_PIN),$(VIEW_CHECK_DIR)/rcmd_moved_$(VIEWS_MOVE_PIN).lef,$(FINAL_DIR)/rcmd.lef)

.PHONY: check-views

check-views: views
	mkdir -p $(VIEW_CHECK_DIR)
	$${PYTHON_EXE:?must name a Python with the KLayout module} scripts/view_facts.py \
	  --gds $(FINAL_DIR)/rcmd.gds --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --report $(VIEWS_SIGNOFF_RUN)/report.json --out $(VIEW_CHECK_DIR)/facts.tsv
	if [ -n "$(VIEWS_MOVE_PIN)" ]; then \
	  awk -v pin=$(VIEWS_MOVE_PIN) '$$1 == "SIZE" {width = $$2} \
	    $$1 == "PIN" && $$2 == pin {moving = 1} $$1 == "END" && $$2 == pin {moving = 0} \
	    moving && $$1 == "RECT" {left = width - $$4; $$4 = width - $$2; $$2 = left; $$0 = "        " $$0} {print}' \
	    $(FINAL_DIR)/rcmd.lef > $(VIEW_CHECK_LEF); \
	  diff $(FINAL_DIR)/rcmd.lef $(VIEW_CHECK_LEF) || true; \
	fi
	set -o pipefail; VIEW_DIR=$(abspath $(FINAL_DIR)) VIEW_CHECK_DIR=$(abspath $(VIEW_CHECK_DIR)) \
	  VIEW_LEF=$(abspath $(VIEW_CHECK_LEF)) VIEW_FACTS=$(abspath $(VIEW_CHECK_DIR))/facts.tsv \
	  VIEW_REFERENCE_DIR=$(abspath $(PNR_DIR))/reports/asap7/rcmd/base \
	  VIEW_RTL=rtl/rcmd.sv VIEW_CORE_PERIOD=$(CORE_PERIOD_PS) VIEW_KIT_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_NAMES="$(VIEW_NAMES)" \
	  VIEW_BUDGETS="$(VIEWS_BUDGETS)" $(PNR_TCL) scripts/check_views.tcl 2>&1 | tee $(VIEW_CHECK_DIR)/check_views.log

# Setup slack at the slow corner and hold slack at the fast one, by class of path, under
# the functional constraints as sign-off reads them: on the global route's database with
# its routes' parasitics, on the placed one with ideal clocks, or on the final one with
# its extracted parasitics
define slack_classes
	for check in setup hold; do \
	  corner=$$(if [ $$check = setup ]; then echo slow; else echo fast; fi); \
	  $(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/slack_classes.tcl \
	    RUN_LOG_NAME_STEM=slack_classes_$(basename $(1))_$$check CORNERS=$$corner CLASS_CHECK=$$check \
	    CLASS_DB=$(abspath $(PNR_RESULTS))/$(1) CLASS_IDEAL=$(2) $(3) || exit 1; \
	done
endef

slack-classes: global-route
	$(call slack_classes,5_1_grt.odb,0,CLASS_GRT=1)

slack-classes-place: place
	$(call slack_classes,3_place.odb,1,)

slack-classes-final: final
	$(call slack_classes,6_final.odb,0,CLASS_SPEF=$(abspath $(PNR_RESULTS))/6_final.spef)

# Setup and hold checks at an input of each SRAM kind, with and without the check derate
sram-checks: final
	for corner in slow fast; do \
	  $(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/sram_checks.tcl \
	    RUN_LOG_NAME_STEM=sram_checks_$$corner CORNERS=$$corner || exit 1; \
	done
	cat $(PNR_DIR)/reports/asap7/rcmd/base/sram_checks_slow.rpt $(PNR_DIR)/reports/asap7/rcmd/base/sram_checks_fast.rpt

# Views against release 1.2's: the abstract by its digest, the Liberty pins' timing by the
# table kept in views/. views-reference writes that table from a release's own views
# folder (REFERENCE_VIEWS, and REFERENCE_COMMIT for its header).
VIEWS_REFERENCE_DIR = views/release_1_2/grade_$(GRADE)

.PHONY: compare-views views-reference

compare-views: views
	$(PYTHON) scripts/view_reference.py check --views $(FINAL_DIR) --reference $(VIEWS_REFERENCE_DIR)

views-reference:
	$(PYTHON) scripts/view_reference.py write --views $(or $(REFERENCE_VIEWS),$(error REFERENCE_VIEWS names the release's views folder)) \
	  --commit $(or $(REFERENCE_COMMIT),$(error REFERENCE_COMMIT names the release's commit)) --out $(VIEWS_REFERENCE_DIR)

# One setup path in detail on the final database: cell by cell with places, and what
# stands in the box the path spans. DETAIL_FROM in the environment names the launching
# register and DETAIL_TO the capturing register's data pin, as the timing reports print
# them (through the environment, since the names hold the dollar sign).
path-detail: final
	$(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/path_detail.tcl \
	  RUN_LOG_NAME_STEM=path_detail CORNERS=slow \
	  DETAIL_DB=$(abspath $(PNR_RESULTS))/6_final.odb DETAIL_SPEF=$(abspath $(PNR_RESULTS))/6_final.spef
