# Block setup

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set top $::env(TOP)
set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/checks.tcl

# Read the kit and the design
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $top
}
read_constraints $::env(SDC_FUNC)
set_dont_use $place_dont_use_cells

# Set the wire values
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which the grid check needs, so take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
