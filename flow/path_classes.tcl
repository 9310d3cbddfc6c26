# Setup slack by path class

set flow_dir $::env(FLOW_DIR)
set stage $::env(CLASS_STAGE)
set platform_dir $::env(PLATFORM_DIR)
set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/checks.tcl

# Read the slow corner and the stage
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer

# Take the stage's wires and clocks
# Placement is timed on placement wires with ideal clocks, later stages with the tree propagated; routed stages read
# their extracted wires when a SPEF of the same name lies beside the database.
set parasitics $flow_dir/$stage.spef
if {[file exists $parasitics]} {
    read_spef $parasitics
    set wires "extracted ($stage.spef)"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
set clock_tree_built [expr {![string match 3_* $stage]}]
read_constraints $::env(SDC_FUNC)
puts "path classes: $stage, $wires, clocks [expr {$clock_tree_built ? {propagated} : {ideal}}]"

# List the classes by their ends
proc data_pins {pattern} {
    get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"
}
set macros [get_cells -quiet -filter "ref_name =~ fake*"]
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set classes [list \
    "ready window broadcast cone" [list -to [data_pins u_ready_window.broadcast_*]] \
    "ready window entries and picks" [list -to [concat [data_pins u_ready_window.entry_*] [data_pins u_ready_window.pick_*] \
        [data_pins u_ready_window.g_*]]] \
    "booking loop (slot calendar)" [list -to [data_pins u_slot_calendar.*]] \
    "intake" [list -to [data_pins u_intake.*]] \
    "macro to crossbar" [list -from $macros] \
    "inputs" [list -from [all_inputs]] \
    "outputs" [list -to [all_outputs]] \
    "clock gate enables" [list -to $gates] \
    "whole block" {} \
]

# Report the worst end and the failing ends of each class
set handle [open $::env(CLASS_REPORT) w]
puts $handle [format "%-32s %10s %8s  %s" class "WNS (ps)" failing "worst end"]
foreach {name options} $classes {
    set worst [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        puts $handle [format "%-32s %10s %8s  %s" $name - - "no timed path"]
        continue
    }
    set end [lindex $worst 0]
    set slack [get_property $end slack]
    set failing [llength [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]]
    set line [format "%-32s %10.1f %8d  %s" $name $slack $failing [get_full_name [get_property $end endpoint]]]
    puts $handle $line
    puts "path classes: $line"
}
close $handle
