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
# Speed grade whose constraints the layout is built to, from constraints/grades.toml: 950 or 850
# The layout is built at 950 MHz and signed off at both grades.
GRADE ?= 950
GRADE_SUFFIX = $(if $(filter 850,$(GRADE)),,_$(GRADE))
SDC_FUNC = constraints/$(TOP)$(GRADE_SUFFIX).func.sdc
SDC_SHIFT = constraints/$(TOP)$(GRADE_SUFFIX).shift.sdc
SIGNOFF_DIR := /opt/signoff

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := build/platform/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_VIEWS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
# Synthesis maps to RVT and LVT. The layout loads SLVT as well, which timing repair takes only at ends that miss.
VT_FLAVORS ?= RVT LVT SLVT
SYNTH_VT_FLAVORS ?= RVT LVT
vt_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_VIEWS))))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SS_LIBS := $(call vt_libs,$(VT_FLAVORS))
SYNTH_LIBS := $(call vt_libs,$(SYNTH_VT_FLAVORS)) $(MACRO_LIBS)
# The memories have one view, which serves both corners
SLOW_LIBS := $(SS_LIBS) $(MACRO_LIBS)
FAST_LIBS := $(subst _SS_,_FF_,$(SS_LIBS)) $(MACRO_LIBS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
# The memories have abstracts only, and stay empty cells in the GDS
GDS_ALLOW_EMPTY := fakeram_.*|fakeregfile_.*
# Views that give the withdrawn-memory check each master's size
WITHDRAWN_VIEWS = --lef $(CELL_LEFS) $(MACRO_LEFS) --lib $(MACRO_LIBS)

# Sign-off runs its checks side by side, one core each
SIGNOFF_JOBS ?= 8

# Build folders
FLOW_DIR ?= build/flow
SYNTH_DIR := $(FLOW_DIR)
STAMP_DIR := $(FLOW_DIR)/stamps

export TOP RTL_FILES MACROS CALENDAR_DEPTH SDC_FUNC SDC_SHIFT SIGNOFF_DIR THREADS VT_FLAVORS
export PLATFORM_DIR SYNTH_LIBS SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS FLOW_DIR SYNTH_DIR
export SDC_FILE := $(SDC_FUNC)

.PHONY: all ci platform synth floorplan place cts route eco finish gds check-layout eqcheck early picture signoff clean FORCE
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
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(STAMP_DIR)/platform,$(SYNTH_VERSION) $(CALENDAR_DEPTH) $(SYNTH_VT_FLAVORS))

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(FLOW_DIR)/logs
	$(run_synthesis) 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	$(call run_reference,$(FLOW_DIR)/1_synth_ref.v) > $(FLOW_DIR)/logs/1_synth_ref.log 2>&1
	python3 scripts/check_withdrawn.py $@ $(WITHDRAWN_VIEWS)
	python3 scripts/check_vt_share.py $@

# Synthesized cells by unit, from a separate synthesis that keeps the units apart
# The flow goes on from the flat netlist, so this one serves only the size table.
UNITS_DIR := $(FLOW_DIR)/units
SIZE_TABLE ?= runs/size_by_unit.rst

.PHONY: synth-units
synth-units: $(SIZE_TABLE)

$(STAMP_DIR)/synth_units: $(STAMP_DIR)/platform FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/synth_units.tcl tools/tools.mk $(STAMP_DIR)/platform,$(SYNTH_VERSION) $(CALENDAR_DEPTH) $(SYNTH_VT_FLAVORS))

$(UNITS_DIR)/1_synth.v: $(STAMP_DIR)/synth_units | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(UNITS_DIR)/logs
	UNIT_MODULES="$$(python3 scripts/size_by_unit.py --rtl rtl/$(TOP).sv --modules)" SYNTH_DIR=$(UNITS_DIR) \
		$(call run_unit_synthesis,$(UNITS_DIR)) 2>&1 | tee $(UNITS_DIR)/logs/1_synth.log

$(SIZE_TABLE): $(UNITS_DIR)/1_synth.v $(FLOW_DIR)/1_synth.v scripts/size_by_unit.py scripts/netlist_reader.py
	python3 scripts/size_by_unit.py --rtl rtl/$(TOP).sv --netlist $(UNITS_DIR)/1_synth.v --flat $(FLOW_DIR)/1_synth.v \
		--lib $(SYNTH_LIBS) --depth '$(CALENDAR_DEPTH)' -o $@

# Floorplan, macros, pins, taps, power grid and scan swap
floorplan: $(FLOW_DIR)/2_floorplan.odb

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/power_grid.tcl flow/scan_swap.tcl flow/checks.tcl

$(STAMP_DIR)/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOW_DIR)/1_synth.v $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) $(STAMP_DIR)/platform,$(LAYOUT_VERSION) $(VT_FLAVORS))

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

# Clock trees, setup repair and hold repair at both corners
cts: $(FLOW_DIR)/4_cts.odb

LATE_SCRIPTS := flow/corners.tcl flow/settings.tcl flow/checks.tcl $(LAYOUT_HOOKS)

# The clock tree stage also orders the scan chains and reports the hold misses, from scripts of their own.
CTS_SCRIPTS := flow/cts.tcl flow/scan_stitch.tcl flow/hold_causes.tcl flow/port_timing.tcl

$(STAMP_DIR)/cts: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_place.def $(SDC_FUNC) $(LATE_SCRIPTS) $(CTS_SCRIPTS),$(LAYOUT_VERSION))

$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts
	$(call run_layout,cts)

# Global and detailed routing, antenna repair and fill
route: $(FLOW_DIR)/5_route.odb

$(STAMP_DIR)/route: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_cts.def $(SDC_FUNC) $(LATE_SCRIPTS) flow/route.tcl,$(LAYOUT_VERSION))

$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/route
	$(call run_layout,route)

# Repair of the last misses on the routed layout, with incremental routing
# ECO_TEST_SETUP_MARGIN and ECO_TEST_HOLD_MARGIN are a test knob of the stage, unset in normal runs.
eco: $(FLOW_DIR)/5_eco.odb

$(STAMP_DIR)/eco: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_route.def $(SDC_FUNC) $(LATE_SCRIPTS) flow/eco.tcl,$(LAYOUT_VERSION) $(ECO_TEST_SETUP_MARGIN) $(ECO_TEST_HOLD_MARGIN))

$(FLOW_DIR)/5_eco.odb: $(STAMP_DIR)/eco
	$(call run_layout,eco)

# Final database, DEF and netlist
finish: $(FLOW_DIR)/6_final.def

$(STAMP_DIR)/finish: $(FLOW_DIR)/5_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_eco.def $(SDC_FUNC) $(LATE_SCRIPTS) flow/finish.tcl,$(LAYOUT_VERSION))

$(FLOW_DIR)/6_final.def: $(STAMP_DIR)/finish
	$(call run_layout,finish)

# GDS from the final DEF and the kit's cell layouts, checked for the withdrawn memory
gds: $(FLOW_DIR)/6_final.gds

# Merge the GDS of the final layout in folder $(1)
define merge_gds
	python3 scripts/merge_gds.py --def $(1)/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--pin-datatype 251 --drawn-datatype 0 -o $(1)/6_final.gds 2>&1 | tee $(1)/logs/gds.log
	python3 scripts/check_withdrawn.py $(1)/6_final.v $(1)/6_final.def $(1)/6_final.gds $(WITHDRAWN_VIEWS)
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def scripts/merge_gds.py
	$(call merge_gds,$(FLOW_DIR))

# Hand-off views of the final layout
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_SDC := $(FLOW_DIR)/views_undriven.sdc
MODEL_CHECK_DIR := $(FLOW_DIR)/model_check
VIEW_CHECK_DIR := $(FLOW_DIR)/view_check
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
# Both grades' constraint views are handed off: tile_prescheduler_950.func.ss.sdc for 950 MHz, tile_prescheduler.func.ss.sdc
# for 850 MHz, and so on.
VIEW_GRADES := 950 850
grade_suffix = $(if $(filter 850,$(1)),,_$(1))
grade_sdc = constraints/$(TOP)$(call grade_suffix,$(1)).$(2).sdc
VIEW_SDC_FILES := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEWS_DIR)/$(TOP)$(call grade_suffix,$(grade)).$(mode).$(corner).sdc)))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .lef .pins.csv $(foreach corner,$(VIEW_CORNERS),.$(corner).lib .$(corner).spef)) \
	$(VIEW_SDC_FILES)
export VIEWS_DIR VIEWS_SDC MODEL_CHECK_DIR VIEW_CHECK_DIR

.PHONY: views model-check edge-order
views: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.def $(VIEW_FILES) $(VIEW_CHECK_DIR)/edge_order.rst
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	python3 scripts/check_withdrawn.py $@ $(WITHDRAWN_VIEWS)

$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/6_final.def
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@
	python3 scripts/check_withdrawn.py $@ $(WITHDRAWN_VIEWS)

# Abstract with pins, obstructions and supply pins, held to the final DEF and to the committed pin rectangles at the die
# edge, which every release keeps
$(VIEWS_DIR)/$(TOP).lef: $(FLOW_DIR)/6_final.def flow/abstract.tcl scripts/check_abstract.py
	@mkdir -p $(@D)
	$(call run_layout,abstract)
	python3 scripts/check_abstract.py --lef $@ --def $< --top $(TOP)
	python3 scripts/lef_edge_pins.py --lef $@ --reference views/$(TOP).lef

# Trial of the abstract in a small top: two copies stacked, joined, routed and fed from a top grid
# It reads only the abstract and the technology LEF.
TRIAL_DIR := $(VIEWS_DIR)/abstract_trial
export TRIAL_DIR

.PHONY: abstract-trial
abstract-trial: $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(TRIAL_DIR)
	$(call run_layout_in,abstract_trial,$(TRIAL_DIR))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TRIAL_DIR)/abstract_trial.def PICTURE_FILE=$(abspath $(TRIAL_DIR))/abstract_trial.png \
		CELL_LEFS= MACRO_LEFS=$(abspath $<) openroad -no_init -no_splash -exit flow/picture.tcl

$(VIEWS_DIR)/$(TOP).pins.csv: $(FLOW_DIR)/6_final.def scripts/pin_order.py
	python3 scripts/pin_order.py --def $< -o $@

# Edge order of the integration notes, held to the pin order of this layout
$(VIEW_CHECK_DIR)/edge_order.rst: $(VIEWS_DIR)/$(TOP).pins.csv scripts/edge_order.py doc/edge_order.rst
	@mkdir -p $(@D)
	python3 scripts/edge_order.py --pins $< -o $@
	diff -u doc/edge_order.rst $@ || { echo "views: doc/edge_order.rst is not the edge order of $<"; exit 1; }

# Rewrite the edge order of the notes from the committed pin order
edge-order:
	python3 scripts/edge_order.py --pins views/$(TOP).pins.csv -o doc/edge_order.rst

# Functional constraints without the input driver, which the timing models must not contain
$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell ' $< || { echo "views: $< has no set_driving_cell line to take out"; exit 1; }
	{ echo '# $(TOP) functional constraints without set_driving_cell, written by make views from $<'; \
		grep -v '^set_driving_cell ' $<; } > $@

# Timing model and parasitics of one corner, each in a session of its own
# The model is corrected to the block's own input margins where the writer left a path out.
$(VIEWS_DIR)/$(TOP).%.lib $(VIEWS_DIR)/$(TOP).%.spef: $(FLOW_DIR)/6_final.def $(VIEWS_SDC) flow/views.tcl \
		flow/model_margins.tcl scripts/correct_model.py
	@mkdir -p $(@D) $(VIEW_CHECK_DIR)
	$(call run_layout_corner,views,$*)
	python3 scripts/correct_model.py --lib $(VIEW_CHECK_DIR)/$(TOP).$*.model.lib \
		--margins $(VIEW_CHECK_DIR)/$(TOP).$*.margins.tsv -o $(VIEWS_DIR)/$(TOP).$*.lib \
		| tee $(VIEW_CHECK_DIR)/$(TOP).$*.correction.txt

# Constraints of one grade, mode and corner with every port budget a number
# Each view is written from the block's own session, then read in a session of the corner's Liberty, the delivered
# netlist and parasitics alone, where every port must carry the budgets, clocks and case analysis of the block.
define view_sdc_rule
$(VIEWS_DIR)/$(TOP)$(call grade_suffix,$(1)).%.sdc: $(FLOW_DIR)/6_final.def $(call grade_sdc,$(1),func) \
		$(call grade_sdc,$(1),shift) $(VIEWS_DIR)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).spef) \
		flow/views_sdc.tcl flow/sdc_check.tcl scripts/compare_sdc.py
	@mkdir -p $(VIEW_CHECK_DIR)
	SDC_FUNC=$(call grade_sdc,$(1),func) SDC_SHIFT=$(call grade_sdc,$(1),shift) VIEW_SDC_NAME=$(TOP)$(call grade_suffix,$(1)) \
		$$(call run_layout_mode_corner,views_sdc,$$(basename $$*),$$(subst .,,$$(suffix $$*)),_$(1))
	VIEW_SDC_NAME=$(TOP)$(call grade_suffix,$(1)) \
		$$(call run_layout_mode_corner,sdc_check,$$(basename $$*),$$(subst .,,$$(suffix $$*)),_$(1))
	python3 scripts/compare_sdc.py --name '$(1) $$(subst ., ,$$*)' --view $$@ \
		--ports $(VIEW_CHECK_DIR)/$(TOP)$(call grade_suffix,$(1)).$$*.ports \
		--block $(VIEW_CHECK_DIR)/$(TOP)$(call grade_suffix,$(1)).$$*.block.sdc \
		--arrivals $(VIEW_CHECK_DIR)/$(TOP)$(call grade_suffix,$(1)).$$*.arrivals \
		--loaded $(VIEW_CHECK_DIR)/$(TOP)$(call grade_suffix,$(1)).$$*.loaded.sdc
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call view_sdc_rule,$(grade))))

# Models in a wrapper against the block's own port timing, one corner at a time, with each grade's constraints
# One model a corner serves both grades, so each grade's check reads the same models.
# Each grade's check is one shell line that starts with its mkdir: the grades are joined by foreach, so a second recipe
# line here would land after the previous grade's final 'true' as its argument and never run (seen in run S24).
define model_check_grade
	mkdir -p $(MODEL_CHECK_DIR)_$(1) && $(foreach corner,$(VIEW_CORNERS),SDC_FUNC=$(call grade_sdc,$(1),func) MODEL_CHECK_DIR=$(MODEL_CHECK_DIR)_$(1) \
		$(call run_layout_corner,block_ports,$(corner),_$(1)) && \
		SDC_FUNC=$(call grade_sdc,$(1),func) MODEL_CHECK_DIR=$(MODEL_CHECK_DIR)_$(1) \
		$(call run_layout_corner,model_check,$(corner),_$(1)) &&) true
endef

model-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib) $(VIEWS_DIR)/$(TOP).lef
	$(foreach grade,$(VIEW_GRADES),$(call model_check_grade,$(grade)) &&) true

# Release figures from a finished sign-off run of this layout
# RELEASE_RUN names the run whose report folder SIGNOFF_REPORTS holds. The targets read the final database and the
# views without rebuilding them, so they never start a layout stage.
SIGNOFF_REPORTS ?= build/signoff/$(TOP)$(GRADE_SUFFIX)
RELEASE_RUN ?=
FIGURES_DIR ?= $(FLOW_DIR)/figures
FIGURE_CORNERS := SS TT FF
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SS_LIBS)) $(MACRO_LIBS)
RELEASE_FIGURES ?= runs/release_figures.rst
PORT_LOADS ?= doc/port_loads.rst
export SIGNOFF_REPORTS FIGURES_DIR TYPICAL_LIBS

.PHONY: release-figures port-loads fresh-port-loads

# Port loads by interface from the SS timing model, with the cells at the ports from the final netlist
fresh-port-loads:
	@for file in $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/$(TOP).ss.lib; do \
		test -s $$file || { echo "port loads: $$file is missing"; exit 1; }; done
	@mkdir -p $(FIGURES_DIR)/logs
	$(call run_timing_corner,port_loads,SS,$(FIGURES_DIR)/logs)
	python3 scripts/port_loads.py --lib $(VIEWS_DIR)/$(TOP).ss.lib --ports $(FIGURES_DIR)/port_loads.tsv \
		-o $(FIGURES_DIR)/port_loads.rst

# Rewrite the committed table from a fresh one
port-loads: fresh-port-loads
	cp $(FIGURES_DIR)/port_loads.rst $(PORT_LOADS)

# Clock and path figures of the run, the scan_en latency at each corner, and the port table held to a fresh one
release-figures: fresh-port-loads
	@test -n "$(RELEASE_RUN)" || { echo "release figures: name the sign-off run with RELEASE_RUN"; exit 1; }
	@test -s $(SIGNOFF_REPORTS)/report.json || { echo "release figures: $(SIGNOFF_REPORTS) holds no report.json"; exit 1; }
	$(foreach corner,$(FIGURE_CORNERS),$(call run_timing_corner,scan_enable,$(corner),$(FIGURES_DIR)/logs) &&) true
	python3 scripts/release_figures.py --reports $(SIGNOFF_REPORTS) --run $(RELEASE_RUN) --def $(FLOW_DIR)/6_final.def \
		--corners $(FIGURE_CORNERS) --scan-enable $(foreach corner,$(FIGURE_CORNERS),$(FIGURES_DIR)/scan_enable_$(corner).tsv) \
		-o $(RELEASE_FIGURES)
	diff -u $(PORT_LOADS) $(FIGURES_DIR)/port_loads.rst || \
		{ echo "release figures: $(PORT_LOADS) is not the table of this layout, run make port-loads"; exit 1; }

# Supply feed points of the sign-off configuration, from the final DEF
# The chip's straps above M9 are assumed to run east to west with each rail every 21.6 um, VDD from 5.4 um and VSS
# from 16.2 um above the die's lower edge.
SIGNOFF_CONFIG ?= signoff/$(TOP)$(GRADE_SUFFIX).toml
power_sources_of = python3 scripts/power_sources.py --def $(FLOW_DIR)/6_final.def --toml $(1) \
	--pitch 21.6 --net VDD 5.4 --net VSS 16.2
power_sources = $(call power_sources_of,$(SIGNOFF_CONFIG))

# Power by cell group from the power report of a finished sign-off run of this layout
# RELEASE_RUN names the run, as for the release figures.
POWER_SPLIT ?= runs/power_split.rst
power_split_of = python3 scripts/power_split.py --reports $(1) --limits signoff/$(TOP)$(call grade_suffix,$(3)).limits.toml \
	--netlist $(2)/6_final.v
power_split = $(call power_split_of,$(SIGNOFF_REPORTS),$(FLOW_DIR),$(GRADE))

.PHONY: power-split
power-split:
	@test -n "$(RELEASE_RUN)" || { echo "power split: name the sign-off run with RELEASE_RUN"; exit 1; }
	$(power_split) --run $(RELEASE_RUN) -o $(POWER_SPLIT)

.PHONY: power-sources cell-count
POWER_SOURCES_ARGS ?=
power-sources: $(FLOW_DIR)/6_final.def
	$(power_sources) $(POWER_SOURCES_ARGS)

# SLVT cells by unit and by the paths that called for them
VT_REPORT_DIR ?= $(FIGURES_DIR)/vt
VT_REPORT ?= $(VT_REPORT_DIR)/vt_report.rst
export VT_REPORT_DIR

.PHONY: vt-report path-classes
vt-report:
	@test -s $(FLOW_DIR)/6_final.odb || { echo "vt report: $(FLOW_DIR)/6_final.odb is missing"; exit 1; }
	@mkdir -p $(VT_REPORT_DIR)
	$(call run_timing_corner,vt_paths,SS,$(VT_REPORT_DIR))
	python3 scripts/vt_report.py --paths $(VT_REPORT_DIR)/slvt_paths.tsv --netlist $(FLOW_DIR)/6_final.v \
		--run "$(or $(RELEASE_RUN),this build)" -o $(VT_REPORT)

# Worst setup slack by path class at one stage (CLASS_STAGE=3_place, 4_cts, 5_route or 6_final), at SS
CLASS_STAGE ?= 3_place
CLASS_REPORT ?= $(FIGURES_DIR)/classes_$(CLASS_STAGE).txt
export CLASS_STAGE CLASS_REPORT

path-classes:
	@test -s $(FLOW_DIR)/$(CLASS_STAGE).odb || { echo "path classes: $(FLOW_DIR)/$(CLASS_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(FIGURES_DIR)/logs
	$(call run_timing_corner,path_classes,$(CLASS_STAGE),$(FIGURES_DIR)/logs)
	cat $(CLASS_REPORT)

# Cells of the final layout by kind
cell-count: $(FLOW_DIR)/6_final.def
	python3 scripts/count_cells.py --def $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/1_synth.v

# Layout targets held by the project's own script
check-layout: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan $(FLOW_DIR)/2_floorplan.def \
		--placed $(FLOW_DIR)/3_place.def --lef $(CELL_LEFS) $(MACRO_LEFS)

# Last netlist of the flow against the RTL
# EQ_NETLIST names another netlist of the same build, such as the final one.
EQ_NETLIST ?= $(FLOW_DIR)/3_place.v

eqcheck: $(FLOW_DIR)/3_place.odb
	$(call run_equivalence,$(EQ_NETLIST))

# Constraints and taps before routing
early: $(FLOW_DIR)/3_place.odb
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP)_950.toml --early $(FLOW_DIR)/3_place.def

# Every bench run at other calendar depths, outside sign-off
# Each depth gets its own case files from the model and its own build of the RTL, in which a defparam module sets
# CALENDAR_DEPTH. The runs are those of the grade's design file, at its core period.
BENCH_DEPTHS ?= 64 96
BENCH_DEPTH_DIR ?= build/bench_depths
BENCH_DESIGN := design$(GRADE_SUFFIX).json
BENCH_FILES = sim/fakeram_256x64.v sim/fakeregfile_64x64.v sim/ICGx1_ASAP7_75t_R.v $(RTL_FILES) \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')

# Write the cases of one depth
$(BENCH_DEPTH_DIR)/%/cases/workload.txt: model/cases.py model/prescheduler.py
	@mkdir -p $(@D)
	python3 model/cases.py --depth $* --out $(@D) > $(BENCH_DEPTH_DIR)/$*/cases.log

.PHONY: bench-depths
bench-depths: $(foreach depth,$(BENCH_DEPTHS),$(BENCH_DEPTH_DIR)/$(depth)/cases/workload.txt)
	@status=0; \
	for depth in $(BENCH_DEPTHS); do \
		dir=$(BENCH_DEPTH_DIR)/$$depth; \
		printf 'module bench_depth;\n  defparam tile_prescheduler_tb.dut.CALENDAR_DEPTH = %s;\nendmodule\n' $$depth > $$dir/depth.sv; \
		printf '%s\n' $(BENCH_FILES) $$dir/depth.sv > $$dir/files.f; \
		python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $$dir/runs.txt; \
		while read -r run; do \
			log=$$dir/$$(echo "$$run" | tr -d '+' | tr ' =' ',_').log; \
			start=$$(date +%s.%N); \
			timeout 600 $(call run_bench,$$dir/files.f,tile_prescheduler_tb bench_depth,$$run +case_folder=$$dir/cases \
				+depth=$$depth +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
			code=$$?; \
			seconds=$$(python3 -c "import time; print(f'{time.time() - $$start:.1f}')"); \
			if [ $$code -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
				figure=$$(grep -h '^FIGURE slotted_per_cycle' $$log); \
				echo "bench-depths: depth $$depth, $$run: pass in $$seconds s$${figure:+, $$figure}"; \
			else \
				echo "bench-depths: depth $$depth, $$run: FAIL in $$seconds s, see $$log"; \
				grep -m 1 'BENCH FAIL' $$log; \
				status=1; \
			fi; \
		done < $$dir/runs.txt; \
	done; \
	exit $$status

# Checks of every landing
ci:
	python3 scripts/grade_files.py --check
	python3 -m unittest discover -s model
	$(MAKE) reset-check
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP)_950.toml --only lock,design,bench,coverage,mutants,faults \
		--out build/signoff/ci
	$(MAKE) place
	$(MAKE) check-layout
	$(MAKE) early
	$(MAKE) eqcheck

# Control outputs known after reset, in a four-state simulation of the RTL
# RESET_CHECK_SOURCE names another copy of the sources, and RESET_CHECK_DIR its work folder.
RESET_CHECK_SOURCE ?= .
RESET_CHECK_DIR ?= build/reset_check
RESET_CHECK_FILES := $(addprefix $(RESET_CHECK_SOURCE)/,$(RTL_FILES) sim/fakeram_256x64.v sim/fakeregfile_64x64.v \
	sim/ICGx1_ASAP7_75t_R.v tb/reset_unknown_tb.sv)
reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	printf '%s\n' $(RESET_CHECK_FILES) > $(RESET_CHECK_DIR)/files.f
	$(call run_reset_check,$(RESET_CHECK_DIR)/files.f) | tee $(RESET_CHECK_DIR)/run.log
	grep -q '^RESET CHECK PASS' $(RESET_CHECK_DIR)/run.log

# Scan shift through every chain of a netlist, with cell models written from the slow Liberty files
# SCAN_BREAK=N simulates a copy with two links of chain N swapped instead, which must fail.
NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_BREAK ?=
SCAN_DIR := build/scan_sim
SCAN_MODELS := $(SCAN_DIR)/cells.v sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v

$(SCAN_DIR)/cells.v: $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(SS_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

.PHONY: scan-sim
scan-sim: $(SCAN_DIR)/cells.v
	python3 scripts/scan_shift.py --netlist $(NETLIST) --models $(SCAN_MODELS) --bench tb/scan_shift_tb.sv \
		--work $(SCAN_DIR) $(if $(SCAN_BREAK),--break-chain $(SCAN_BREAK)) --simulator '$(call run_scan_sim,{files})'

# Control outputs known after reset, in a four-state simulation of a netlist with the scan shift's cell models
# RESET_CHECK_ARGS=+skip_reset runs it without the resets, which must fail.
RESET_CHECK_ARGS ?=
RESET_NETLIST_DIR := $(FLOW_DIR)/reset_check

.PHONY: reset-check-netlist
reset-check-netlist: $(SCAN_DIR)/cells.v
	@mkdir -p $(RESET_NETLIST_DIR)
	test -s $(NETLIST)
	printf '%s\n' $(SCAN_MODELS) $(NETLIST) tb/reset_unknown_tb.sv > $(RESET_NETLIST_DIR)/files.f
	timeout 1800 $(call run_reset_check_netlist,$(RESET_NETLIST_DIR)/files.f,$(RESET_CHECK_ARGS)) | tee $(RESET_NETLIST_DIR)/run.log
	grep -q '^RESET CHECK PASS' $(RESET_NETLIST_DIR)/run.log

# Layout pictures of the placed and the final block
picture: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_FILE=$(abspath $(FLOW_DIR))/placed.png \
		openroad -no_init -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_FILE=$(abspath $(FLOW_DIR))/final.png \
		openroad -no_init -no_splash -exit flow/picture.tcl

# Whole sign-off runs of the final layout at both grades, then the project's own checks of the same build
# Every check runs even when an earlier one fails, and the target fails if any of them did. The power split reads the
# 950 MHz run, whose clock is the faster one.
# SIGNOFF_ARGS=--record writes runs/signoff.csv from a run that passes.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS := signoff/$(TOP)_950.toml signoff/$(TOP).toml
REPORTS_950 := build/signoff/$(TOP)_950
# Logic power at TT on the workload at 950 MHz: release 1.3's 20.33 mW scaled by 950/850, with 10% added
LOGIC_POWER_LIMIT_MW := 25.0

signoff: $(FLOW_DIR)/6_final.gds views
	status=0; \
	python3 scripts/grade_files.py --check || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
		$(call power_sources_of,$$config) --check || status=1; \
		signoff run -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) $$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	mkdir -p $(FIGURES_DIR) && $(call power_split_of,$(REPORTS_950),$(FLOW_DIR),950) --run "this build" \
		--logic-limit $(LOGIC_POWER_LIMIT_MW) -o $(FIGURES_DIR)/power_split.rst || status=1; \
	$(MAKE) vt-report || status=1; \
	python3 scripts/check_withdrawn.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def \
		$(FLOW_DIR)/6_final.gds $(WITHDRAWN_VIEWS) || status=1; \
	python3 scripts/check_vt_share.py $(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) reset-check || status=1; \
	$(MAKE) reset-check-netlist NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) scan-sim NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) model-check || status=1; \
	$(MAKE) abstract-trial || status=1; \
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan $(FLOW_DIR)/2_floorplan.def \
		--placed $(FLOW_DIR)/6_final.def --lef $(CELL_LEFS) $(MACRO_LEFS) || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR)

FORCE:
