# Finishing stage

set stage_input $::env(FLOW_DIR)/5_eco.odb
set clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Check the routed block
check_placement -verbose
check_macros
check_supplies
check_constrained
run_hook check_routed

# Write the final database, DEF and netlist
save_stage 6_final
set physical_only [concat [list $tap_master] $decap_cells $filler_cells]
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/6_final.spef
}
report_clock_skew
report_corners 6_final

# Count cells by kind
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {$name in $physical_only} {
        dict incr counts physical
    } else {
        dict incr counts logic
    }
}
puts "finish: [dict get $counts logic] cells, [dict get $counts macro] macros,\
    [dict get $counts physical] taps, decoupling and filler cells"
