# Timing view of one corner

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(PLATFORM_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] checks.tcl]

# Read the Liberty of this corner alone
# With both corners loaded, the fast model takes the slow clock-to-output, which hides hold misses at the top.
set corner_libs {ss SLOW_LIBS ff FAST_LIBS}
if {![dict exists $corner_libs $corner]} {
    error "views: unknown corner '$corner', expected one of [dict keys $corner_libs]"
}
foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
}
read_db $flow_dir/6_final.odb

# Extract the routed block
# The kit has one set of extraction rules, so the SS and FF parasitics come from the same rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$top.$corner.spef
read_spef $views_dir/$top.$corner.spef

# Read the constraints without the input driver
# The model would count the driving cell into every input arc, and the top adds its own driver again.
set clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Report the clock insertion delay, for balancing at the chip
foreach clock {core_clk fabric_clk} {
    puts [format "views %s: %s insertion delay %.1f ps, the mean over its registers" $corner $clock \
        [mean_clock_arrival $clock]]
}

# Write the timing model as the writer gives it, and the inputs' margins that the block itself shows
# The writer leaves out some paths through cells with one output feeding another (a full adder's carry into its
# sum), so scripts/correct_model.py raises the tables where the block's margin is the larger.
set check_dir $::env(VIEW_CHECK_DIR)
write_timing_model -library_name ${top}_$corner $check_dir/$top.$corner.model.lib
source [file join [file dirname [info script]] model_margins.tcl]
write_input_margins $check_dir/$top.$corner.margins.tsv
puts "views: wrote $top.$corner.spef, the model and the input margins of $corner"
