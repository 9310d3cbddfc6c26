# Scan enable latency at one corner

set flow_dir $::env(FLOW_DIR)
set reports $::env(SIGNOFF_REPORTS)
set figures_dir $::env(FIGURES_DIR)
set corner $::env(TIMING_CORNER)
source [file join [file dirname [info script]] checks.tcl]

# Read the corner's Liberty, the final block and sign-off's parasitics of the same corner
set corner_libs {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS}
if {![dict exists $corner_libs $corner]} {
    error "scan enable: unknown corner '$corner', expected one of [dict keys $corner_libs]"
}
foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
}
read_db $flow_dir/6_final.odb
set spef $reports/parasitics/$corner.spef
if {![file exists $spef]} {
    error "scan enable: sign-off wrote no parasitics for $corner ($spef)"
}
read_spef $spef

# Time scan_en from its port in shift mode
# Both modes hold scan_en constant, so sign-off never times its tree. Here the case analysis is lifted and the port
# starts at 0 ps, keeping the mode's driver and derates.
set clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

# Collect the SE pins of the scan flops
set enables [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]
if {![llength $enables]} {
    error "scan enable: no scan flop with an SE pin"
}

# Find the latest arrival over every SE pin
set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay max \
    -group_path_count [llength $enables] -endpoint_path_count 1]
if {[llength $paths] != [llength $enables]} {
    error "scan enable: $corner reaches [llength $paths] of [llength $enables] SE pins"
}
set latest {}
foreach path $paths {
    set arrival [get_property $path arrival]
    if {$latest eq "" || $arrival > [get_property $latest arrival]} {
        set latest $path
    }
}

# Count the cells on that path and check that sign-off's parasitics cover its nets
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated} $unannotated]} {
    error "scan enable: cannot read the parasitic annotation report"
}
set cells 0
foreach point [get_property $latest points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[lsearch -exact [split $unannotated] $name] >= 0} {
        error "scan enable: $name has no parasitics in $spef"
    }
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] eq "output"} {
        incr cells
    }
}

# Write the figures of this corner
set far [get_full_name [get_property $latest endpoint]]
set handle [open $figures_dir/scan_enable_$corner.tsv w]
puts $handle [join [list corner $corner] \t]
puts $handle [join [list pins [llength $enables]] \t]
puts $handle [join [list latency_ps [format %.1f [get_property $latest arrival]]] \t]
puts $handle [join [list cells $cells] \t]
puts $handle [join [list farthest $far] \t]
close $handle
puts [format "scan enable: %s latency %.1f ps to %s through %d cells, %d SE pins" $corner \
    [get_property $latest arrival] $far $cells [llength $enables]]
