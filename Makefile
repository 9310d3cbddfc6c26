# Tile prescheduler build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Design
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram_256x64 fakeregfile_64x64
CALENDAR_DEPTH ?=
SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc
SIGNOFF_DIR := /opt/signoff

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := build/platform/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_VIEWS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
VT_FLAVORS ?= RVT LVT
SS_LIBS := $(foreach vt,$(VT_FLAVORS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_VIEWS))))
SYNTH_LIBS := $(SS_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Build folders
FLOW_DIR ?= build/flow
SYNTH_DIR := $(FLOW_DIR)
STAMP_DIR := $(FLOW_DIR)/stamps

export TOP RTL_FILES MACROS CALENDAR_DEPTH SDC_FUNC SDC_SHIFT SIGNOFF_DIR THREADS
export PLATFORM_DIR SYNTH_LIBS TECH_LEF CELL_LEFS MACRO_LEFS FLOW_DIR SYNTH_DIR
export SDC_FILE := $(SDC_FUNC)

.PHONY: all ci platform synth floorplan place check-layout eqcheck early picture clean FORCE
all: place

# Write the digest of the named files and words into the target, touching it only when the digest changes
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Kit copy without the withdrawn memory
platform: $(PLATFORM_DIR)/config.mk

$(STAMP_DIR)/platform: FORCE
	$(call stamp,scripts/make_platform.py,$(FLOW_HOME))

$(PLATFORM_DIR)/config.mk: $(STAMP_DIR)/platform
	python3 scripts/make_platform.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	touch $@

# Synthesis
synth: $(FLOW_DIR)/1_synth.v

$(STAMP_DIR)/synth: $(STAMP_DIR)/platform FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(STAMP_DIR)/platform,$(SYNTH_VERSION) $(CALENDAR_DEPTH) $(VT_FLAVORS))

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(FLOW_DIR)/logs
	$(run_synthesis) 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	$(call run_reference,$(FLOW_DIR)/1_synth_ref.v) > $(FLOW_DIR)/logs/1_synth_ref.log 2>&1
	python3 scripts/check_withdrawn.py $@
	python3 scripts/check_vt_share.py $@

# Floorplan, macros, pins, taps, power grid and scan swap
floorplan: $(FLOW_DIR)/2_floorplan.odb

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/power_grid.tcl flow/scan_swap.tcl flow/checks.tcl

$(STAMP_DIR)/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOW_DIR)/1_synth.v $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) $(STAMP_DIR)/platform,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call run_layout,floorplan)

# Global placement, scan stitching and detailed placement
place: $(FLOW_DIR)/3_place.odb

PLACE_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl

$(STAMP_DIR)/place: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_floorplan.def $(SDC_FUNC) $(PLACE_SCRIPTS),$(LAYOUT_VERSION))

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/place
	$(call run_layout,place)

# Layout targets held by the project's own script
check-layout: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan $(FLOW_DIR)/2_floorplan.def \
		--placed $(FLOW_DIR)/3_place.def --lef $(CELL_LEFS) $(MACRO_LEFS)

# Last netlist of the flow against the RTL
eqcheck: $(FLOW_DIR)/3_place.odb
	$(call run_equivalence,$(FLOW_DIR)/3_place.v)

# Constraints and taps before routing
early: $(FLOW_DIR)/3_place.odb
	signoff run -j $(THREADS) signoff/$(TOP).toml --early $(FLOW_DIR)/3_place.def

# Checks of every landing
ci:
	python3 -m unittest discover -s model
	signoff run -j $(THREADS) signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) place
	$(MAKE) check-layout
	$(MAKE) early
	$(MAKE) eqcheck

# Layout picture of the placed block
picture: $(FLOW_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_FILE=$(abspath $(FLOW_DIR))/placed.png \
		openroad -no_init -no_splash -exit flow/picture.tcl

clean:
	rm -rf $(FLOW_DIR)

FORCE:
