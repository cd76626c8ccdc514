# Tool commands for the unit picture and the spans

UNITS_DIR = $(CHECKS)/units
UNITS_PLACED_DIR = $(CHECKS)/units_placed
UNITS_CORNER ?= SS
UNITS_TITLE ?= final layout
UNITS_PLACED_TITLE ?= placed layout
# The part's N_SCAT, which the netlist's count of tap engines must equal: the
# design description's bench define, else the RTL's default of 4.
UNITS_TAP_ENGINES ?= $(shell $(PYTHON) -c "import json; \
	print(json.load(open('$(DESIGN_JSON)'))['bench'].get('defines', {}).get('N_SCAT', 4))")
# One picture a level in runs/: release 2.0's final layout as before, the
# derivative's placed layout, which its design review asks for; the other picture
# stays with the checks.
UNITS_RELEASE_2_0 = $(filter turaco_rte,$(LEVEL))
UNITS_PNG ?= $(if $(UNITS_RELEASE_2_0),runs/placement_units.png,$(UNITS_DIR)/placement_units.png)
UNITS_PLACED_PNG ?= $(if $(UNITS_RELEASE_2_0),$(UNITS_PLACED_DIR)/placement_units.png,runs/placement_units_$(LEVEL).png)

.PHONY: units units-placed unit-dump spans unit-picture unit-dump-placed spans-placed

# placement picture by unit, with the worst setup path and the widest bus over it
units: unit-picture

# cells and nets of a layout
# $(call unit_dump,DIR,ODB,NETLIST_TO_WRITE)
define unit_dump
	@mkdir -p $(1)
	@echo "unit-dump: $(2), log in $(1)/dump.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(2) OUT_DIR=$(1)/dump NETLIST=$(3) \
		$(CHECK_PNR) scripts/unit_dump.tcl > $(1)/dump.log 2>&1; \
		status=$$?; grep "^unit-dump" $(1)/dump.log; \
		[ $$status -eq 0 ] || (tail -5 $(1)/dump.log; exit 1)
endef

# worst setup path and tap-to-combiner buses, func mode, one corner a session
# $(call spans,DIR,ODB,SPEF,PARASITICS)
define spans
	@mkdir -p $(1)
	@echo "spans: $(2) at $(UNITS_CORNER), log in $(1)/spans_$(UNITS_CORNER).log"
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(UNITS_CORNER) ODB=$(2) SPEF=$(3) PARASITICS=$(4) \
		SDC=flow/turaco_rte.sdc OUT=$(1)/spans_$(UNITS_CORNER).txt \
		$(CHECK_PNR) scripts/report_spans.tcl > $(1)/spans_$(UNITS_CORNER).log 2>&1; \
		status=$$?; grep "^spans" $(1)/spans_$(UNITS_CORNER).log; \
		[ $$status -eq 0 ] || (tail -5 $(1)/spans_$(UNITS_CORNER).log; exit 1)
endef

# picture and figures by unit
# $(call unit_picture,DIR,NETLIST,TITLE,PNG)
define unit_picture
	@$(PYTHON_EXE) scripts/unit_picture.py --dump $(1)/dump --netlist $(2) \
		--spans $(1)/spans_$(UNITS_CORNER).txt --title "$(3)" --level $(LEVEL) \
		--tap-engines $(UNITS_TAP_ENGINES) --png $(4) --report $(1)/units.txt
endef

# final layout, with its SPEF
unit-dump:
	$(call unit_dump,$(UNITS_DIR),$(FINAL_ODB),)

spans:
	$(call spans,$(UNITS_DIR),$(FINAL_ODB),$(FINAL_SPEF),extraction)

unit-picture: unit-dump spans
	$(call unit_picture,$(UNITS_DIR),$(FINAL_NETLIST),$(UNITS_TITLE),$(UNITS_PNG))

# placed layout, with placement estimates and ideal clocks; its netlist is
# written from the database
units-placed: unit-dump-placed spans-placed
	$(call unit_picture,$(UNITS_PLACED_DIR),$(UNITS_PLACED_DIR)/dump/netlist.v,$(UNITS_PLACED_TITLE),$(UNITS_PLACED_PNG))

unit-dump-placed:
	$(call unit_dump,$(UNITS_PLACED_DIR),$(PLACED_ODB),$(UNITS_PLACED_DIR)/dump/netlist.v)

spans-placed:
	$(call spans,$(UNITS_PLACED_DIR),$(PLACED_ODB),,placement)
