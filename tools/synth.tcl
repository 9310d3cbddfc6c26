# Synthesis of tile_prescheduler

set out $::env(SYNTH_DIR)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# Read the SS views, cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Bar cells that the layout can't take
# Only flops with a scan twin of the same polarity (DFFHQNx1 to x3 for SDFHx1 to x3) may be chosen, so that the scan swap needs no inverter.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Keep every register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {$::env(CALENDAR_DEPTH) ne ""} {
    lappend parameters -parameter CALENDAR_DEPTH=$::env(CALENDAR_DEPTH)
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# Build the netlist
file delete -force $out/1_synth_stages
synthesize -stages $out/1_synth_stages

# Write the netlist and reports
write_netlist $out/1_synth.v
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_design_area > $out/reports/synth_area.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_results
report_design_area
