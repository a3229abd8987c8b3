# ECO 1: late lookahead records
# The released RTL, model, bench and cases stay as they are. The patches in eco/ apply
# to a copy of them in the build folder, and the cases are written again there from the
# patched model. Both grades' ECO levels read the one copy.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/models/*.sv tb/probes/*.sv \
	model/*.py tests/cases/*))

.PHONY: eco-src eco-model-test eco-cases-check

build/stamps/eco_src.sha: FORCE
	@scripts/content_stamp.sh $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/copied.stamp: build/stamps/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --out tests/cases
	touch $@

eco-src: $(ECO_SRC)/copied.stamp

eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# The patched model writes the released cases unchanged, but for those that the ECO changes
eco-cases-check: eco-src
	diff -r tests/cases $(ECO_SRC)/tests/cases && echo "the patched model writes the released cases"

# The ECO's layout, at ECO=1: a scripted sequence on the grade's released routed database.
# Each stage saves its database and reruns when its script's content changes. Synthesis of
# the patched copy, with the released settings, gives the netlist that equivalence
# compares the ECO's final netlist with.
BASE_RESULTS = $(GRADE_BUILD)/flow/pnr/results/asap7/rcmd/base
ECO_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_STAGE = $(FINISH_FLOW) $(FLOW_KEEP) run

.PHONY: eco-base eco-netlist eco-place eco-route eco-fill eco-final

# The start must be release 1.1's final database byte for byte. eco/release_1_1.sha256
# holds the digests of the release run's build (run record Release 1.1).
ECO_BASE_DIGESTS ?= eco/release_1_1.sha256

eco-base:
	$(MAKE) --no-print-directory ECO= BUILD=$(GRADE_BUILD) final
	grep " $(BASE_RESULTS)/6_final.odb$$" $(ECO_BASE_DIGESTS) | sha256sum --check --strict

define eco_stamp
$(BUILD)/stamps/eco_$(1).sha: FORCE
	@scripts/content_stamp.sh $$@ $(2)
endef
$(eval $(call eco_stamp,netlist,scripts/eco1_patch.py flow/eco1/netlist.tcl))
$(eval $(call eco_stamp,place,flow/eco1/place.tcl))
$(eval $(call eco_stamp,route,flow/eco1/route.tcl))
$(eval $(call eco_stamp,fill,flow/eco1/fill.tcl))
$(eval $(call eco_stamp,final,flow/final.tcl))

# The start is the released final database, whose content the stamp follows
$(BUILD)/stamps/eco_start.sha: eco-base
	@scripts/content_stamp.sh $@ $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(BASE_RESULTS)/6_final.v

$(PNR_RESULTS)/eco1_1_netlist.odb: $(BUILD)/stamps/eco_start.sha $(BUILD)/stamps/eco_netlist.sha $(SYNTH_NETLIST)
	mkdir -p $(@D)
	rm -f $(PNR_RESULTS)/eco1_* $(PNR_RESULTS)/6_*
	cp $(BASE_RESULTS)/6_final.odb $(PNR_RESULTS)/eco1_0_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(PNR_RESULTS)/eco1_0_start.sdc
	cp $(BASE_RESULTS)/2_floorplan.odb $(BASE_RESULTS)/2_floorplan.sdc $(PNR_RESULTS)/
	$(PYTHON) scripts/eco1_patch.py --netlist $(BASE_RESULTS)/6_final.v --liberty $(ECO_LIBERTY) \
	  --edits $(PNR_RESULTS)/eco1_edits.tcl > $(PNR_RESULTS)/eco1_patch.log 2>&1 \
	  || { cat $(PNR_RESULTS)/eco1_patch.log; exit 1; }
	cat $(PNR_RESULTS)/eco1_patch.log
	$(ECO_STAGE) RUN_SCRIPT=$(CURDIR)/flow/eco1/netlist.tcl RUN_LOG_NAME_STEM=eco1_1_netlist > /dev/null
	@grep "^ECO 1" $(PNR_DIR)/logs/asap7/rcmd/base/eco1_1_netlist.log
	@test -f $@

$(PNR_RESULTS)/eco1_2_place.odb: $(PNR_RESULTS)/eco1_1_netlist.odb $(BUILD)/stamps/eco_place.sha
	$(ECO_STAGE) RUN_SCRIPT=$(CURDIR)/flow/eco1/place.tcl RUN_LOG_NAME_STEM=eco1_2_place > /dev/null
	@grep "^placed" $(PNR_DIR)/logs/asap7/rcmd/base/eco1_2_place.log
	@test -f $@

$(PNR_RESULTS)/eco1_4_route.odb: $(PNR_RESULTS)/eco1_2_place.odb $(BUILD)/stamps/eco_route.sha
	$(ECO_STAGE) RUN_SCRIPT=$(CURDIR)/flow/eco1/route.tcl RUN_LOG_NAME_STEM=eco1_3_route > /dev/null
	@grep "^ECO 1\|violations" $(PNR_DIR)/logs/asap7/rcmd/base/eco1_3_route.log | tail -5
	@test -f $@

$(PNR_RESULTS)/6_1_fill.odb: $(PNR_RESULTS)/eco1_4_route.odb $(BUILD)/stamps/eco_fill.sha
	$(ECO_STAGE) RUN_SCRIPT=$(CURDIR)/flow/eco1/fill.tcl RUN_LOG_NAME_STEM=eco1_4_fill > /dev/null
	@grep "^ECO 1" $(PNR_DIR)/logs/asap7/rcmd/base/eco1_4_fill.log
	cp $(PNR_RESULTS)/eco1_0_start.sdc $(PNR_RESULTS)/6_1_fill.sdc
	@test -f $@

# Extraction, the final database, netlist, SPEF and GDS, as the flow's last stage makes them
$(PNR_RESULTS)/6_final.odb: $(PNR_RESULTS)/6_1_fill.odb $(BUILD)/stamps/eco_final.sha
	rm -f $(PNR_RESULTS)/6_final.* $(PNR_RESULTS)/6_1_merged.gds
	cp $(PNR_RESULTS)/6_1_fill.sdc $(PNR_RESULTS)/6_final.sdc
	$(FINISH_FLOW) $(FLOW_KEEP) do-6_report do-gds

eco-netlist: $(PNR_RESULTS)/eco1_1_netlist.odb
eco-place: $(PNR_RESULTS)/eco1_2_place.odb
eco-route: $(PNR_RESULTS)/eco1_4_route.odb
eco-fill: $(PNR_RESULTS)/6_1_fill.odb
eco-final: $(PNR_RESULTS)/6_final.odb

# The ECO level's views against its grade's released ones, at ECO=1
.PHONY: compare-views

compare-views:
	$(PYTHON) scripts/compare_views.py $(GRADE_BUILD)/flow/pnr/final $(FINAL_DIR)

# The ECO level's routed layout with its new cells marked, at ECO=1, and a copy 800 pixels
# wide for the run records
.PHONY: eco-picture

eco-picture: eco-final
	mkdir -p $(PICTURE_DIR)
	PICTURE_DEF=$(PNR_RESULTS)/6_final.def PICTURE_PNG=$(PICTURE_DIR)/6_final.png PICTURE_MARK='eco1_*' \
	  PICTURE_MARK_BOXES=$(PICTURE_DIR)/eco1_cells.txt QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(PICTURE_DIR)/eco1.log 2>&1
	$(PYTHON) scripts/mark_picture.py $(PICTURE_DIR)/6_final.png $(PICTURE_DIR)/eco1_cells.txt \
	  $(PICTURE_DIR)/6_final_eco1.png
	convert $(PICTURE_DIR)/6_final_eco1.png -resize 800x $(PICTURE_DIR)/6_final_eco1_800.png
