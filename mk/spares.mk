# Spare islands against their plan from placement, on the newest of the final and the
# placed database, and a picture of that layout with the islands marked

# Bar on a placed cell's straight-line distance to the nearest island centre
SPARE_BAR_UM ?= 20

SPARE_REPORTS = $(PNR_DIR)/reports/asap7/rcmd/base
SPARE_LOG = $(PNR_DIR)/logs/asap7/rcmd/base/spare_report.log
SPARE_RUN = $(FINISH_FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl \
	RUN_LOG_NAME_STEM=spare_report SPARE_BAR_UM=$(SPARE_BAR_UM)

define spare_database
	database=3_place.odb; \
	if [ $(PNR_RESULTS)/6_final.odb -nt $(PNR_RESULTS)/3_place.odb ]; then database=6_final.odb; fi
endef

.PHONY: spare-report spare-picture

spare-report: place
	$(spare_database); \
	$(SPARE_RUN) SPARE_DB=$(abspath $(PNR_RESULTS))/$$database
	@tail -n 1 $(SPARE_LOG) | grep -q "^SPARE PASS"

# The picture is drawn whatever the report finds, with the cells of its findings marked
# too, and a copy 800 pixels wide for the run records. It comes from the DEF beside the
# database, which must not be older.
spare-picture: place
	mkdir -p $(PICTURE_DIR)
	rm -f $(SPARE_REPORTS)/spare_islands.txt
	$(spare_database); \
	$(SPARE_RUN) SPARE_DB=$(abspath $(PNR_RESULTS))/$$database > /dev/null; \
	tail -n 1 $(SPARE_LOG); \
	test -s $(SPARE_REPORTS)/spare_islands.txt || exit 1; \
	def=$(PNR_RESULTS)/$$database.def; \
	if [ $$database = 6_final.odb ]; then def=$(PNR_RESULTS)/6_final.def; fi; \
	if [ ! -f $$def -o $$def -ot $(PNR_RESULTS)/$$database ]; then echo "$$def is missing or older than $$database"; exit 1; fi; \
	PICTURE_DEF=$$def PICTURE_PNG=$(PICTURE_DIR)/spares_layout.png PICTURE_MARK_FILE=$(SPARE_REPORTS)/spare_islands.txt \
	  PICTURE_MARK_BOXES=$(PICTURE_DIR)/spares_boxes.txt QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(PICTURE_DIR)/spares.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/spares.log; exit 1; }
	$(PYTHON) scripts/mark_picture.py $(PICTURE_DIR)/spares_layout.png $(PICTURE_DIR)/spares_boxes.txt \
	  $(PICTURE_DIR)/spares.png
	convert $(PICTURE_DIR)/spares.png -resize 800x -colors 128 PNG8:$(PICTURE_DIR)/spares_800.png
