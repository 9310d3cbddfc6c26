# Tool command lines

THREADS := 4

# Synthesis
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)
run_synthesis = gatesyn --run-record $(SYNTH_DIR)/synth_record.json tools/synth.tcl

# Layout, one stage per call
LAYOUT_VERSION = $(shell laypnr -version 2>&1 | head -1)
run_layout = laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl

# Synthesis that keeps the units apart, for the size of each
run_unit_synthesis = gatesyn --run-record $(1)/synth_record.json tools/synth_units.tcl

# Word-level reference of the RTL without the scan outputs, written beside the netlist from the same sources
run_reference = gatesyn ref --threads $(THREADS) --top $(TOP) $(if $(CALENDAR_DEPTH),-G CALENDAR_DEPTH=$(CALENDAR_DEPTH)) \
	$(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES)

# Equivalence of a netlist with the reference, scan held off and the scan outputs taken off the netlist too
# Where the reference holds values that the RTL leaves open (x), any value of the netlist passes there.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs below.
EQ_WORK = $(shell realpath -m $(FLOW_DIR)/eqcheck)
define run_equivalence
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	cp $(FLOW_DIR)/1_synth_ref.v $(EQ_WORK)/in/ref.v
	cp $(FLOW_DIR)/1_synth_ref.v.boxes $(EQ_WORK)/in/ref.v.boxes
	python3 scripts/remove_ports.py $(1) $(EQ_WORK)/in/net.v --port scan_out
	cp -r $(FLOW_DIR)/1_synth_stages $(EQ_WORK)/in/stages
	libs=$$(for lib in $(SLOW_LIBS); do printf "'%s', " "$$(realpath $$lib)"; done) && \
		golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(FLOW_DIR)/1_synth_ref.v.findings && echo dont_care || echo free) && \
		sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" \
		tools/eqcheck_job.yaml > $(EQ_WORK)/job.yaml
	cd $(EQ_WORK) && eqcheck --config job.yaml
endef

# Options and steps of the router's own, read by the layout stages after placement
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Four-state simulation of the reset check; the exit code fails the run on an unknown control output
run_reset_check = poppy sim -f $(1) --top reset_unknown_tb --seed 1 $(2)

# Four-state reset check of a netlist with cell models and no timing
run_reset_check_netlist = poppy sim -f $(1) --top reset_unknown_tb --seed 1 -nospecify --timescale 1ns/1ps --threads $(THREADS) $(2)

# Four-state scan shift of a netlist with cell models and no timing
run_scan_sim = poppy sim -f $(1) --top scan_shift_tb --seed 1 -nospecify --timescale 1ns/1ps --threads $(THREADS)

# Layout session with its log in a folder of its own, for scripts that read no stage of the block
run_layout_in = laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2)/$(1).log flow/$(1).tcl

# Layout session of one corner (ss or ff), which the script reads from VIEW_CORNER; $(3) tags the log name
run_layout_corner = VIEW_CORNER=$(2) laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(FLOW_DIR)/logs/$(1)_$(2)$(3).log \
	flow/$(1).tcl

# Layout session of one mode (func or shift) and corner, which the script reads from VIEW_MODE and VIEW_CORNER
# $(4) tags the log name.
run_layout_mode_corner = VIEW_MODE=$(2) VIEW_CORNER=$(3) laypnr -threads $(THREADS) -no_init -no_splash -exit \
	-log $(FLOW_DIR)/logs/$(1)_$(2)_$(3)$(4).log flow/$(1).tcl

# Timing session of one sign-off corner (SS, TT or FF), which the script reads from TIMING_CORNER, logged into folder $(3)
run_timing_corner = TIMING_CORNER=$(2) laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(3)/$(1)_$(2).log flow/$(1).tcl

# Bench run of one plusargs entry, with the tops in $(2) and the plusargs in $(3)
run_bench = poppy sim -f $(1) $(foreach top,$(2),--top $(top)) --seed 1 --timescale 1ns/1ps $(3)
