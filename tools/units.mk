# Tool commands for the unit picture and the spans

UNITS_DIR = $(CHECKS)/units
UNITS_CORNER ?= SS
UNITS_TITLE ?= final layout
UNITS_PNG ?= runs/placement_units.png

.PHONY: units unit-dump spans unit-picture

# placement picture by unit, with the worst setup path and the widest bus over it
units: unit-picture

# cells and nets of the final layout
unit-dump:
	@mkdir -p $(UNITS_DIR)
	@echo "unit-dump: $(FINAL_ODB), log in $(UNITS_DIR)/dump.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(FINAL_ODB) OUT_DIR=$(UNITS_DIR)/dump \
		$(CHECK_PNR) scripts/unit_dump.tcl > $(UNITS_DIR)/dump.log 2>&1; \
		status=$$?; grep "^unit-dump" $(UNITS_DIR)/dump.log; \
		[ $$status -eq 0 ] || (tail -5 $(UNITS_DIR)/dump.log; exit 1)

# worst setup path and tap-to-combiner buses, func mode, one corner a session
spans:
	@mkdir -p $(UNITS_DIR)
	@echo "spans: $(FINAL_ODB) at $(UNITS_CORNER), log in $(UNITS_DIR)/spans_$(UNITS_CORNER).log"
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(UNITS_CORNER) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) \
		SDC=flow/turaco_rte.sdc OUT=$(UNITS_DIR)/spans_$(UNITS_CORNER).txt \
		$(CHECK_PNR) scripts/report_spans.tcl > $(UNITS_DIR)/spans_$(UNITS_CORNER).log 2>&1; \
		status=$$?; grep "^spans" $(UNITS_DIR)/spans_$(UNITS_CORNER).log; \
		[ $$status -eq 0 ] || (tail -5 $(UNITS_DIR)/spans_$(UNITS_CORNER).log; exit 1)

unit-picture: unit-dump spans
	@$(PYTHON_EXE) scripts/unit_picture.py --dump $(UNITS_DIR)/dump --netlist $(FINAL_NETLIST) \
		--spans $(UNITS_DIR)/spans_$(UNITS_CORNER).txt --title "$(UNITS_TITLE)" \
		--png $(UNITS_PNG) --report $(UNITS_DIR)/units.txt
