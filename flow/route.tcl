# Routing stage

set stage_input $::env(FLOW_DIR)/4_cts.odb
set clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $reports/5_global_route_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# Judge the global route before detailed routing
# The last row of the final congestion table gives the largest overflow of a horizontal and of a vertical gcell edge,
# then the total overflow in tracks over all edges.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
    error "route: no final congestion table in the global route's report"
}
puts "route: global route overflow $overflow tracks, at most $horizontal on a horizontal and $vertical on a vertical edge"
if {$overflow > 0} {
    error "route: global route overflows by $overflow tracks, see $reports/5_global_route_congestion.rpt"
}
estimate_parasitics -global_routing
report_corners 5_global_route
set setup_slack [worst_slack -corner slow -max]
if {$setup_slack < -$route_setup_floor} {
    error [format "route: setup misses by %.1f ps after global routing, more than the %.1f ps that repair may close" \
        [expr {-$setup_slack}] $route_setup_floor]
}

# Repair on the global routes
# scan_en is freed for the electrical repair, because both modes hold it at 0 and its tree would otherwise keep the
# slews of placement; sign-off found its clock gates' SE pins 5 ps over the limit in a run without this. The tree is
# then held through timing repair, which would take out buffers that no timed path needs.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]
set scan_enable_buffers [lindex [buffer_tree scan_en] 0]
foreach inst $scan_enable_buffers {
    $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $setup_margin

# Return sized-up registers to the smallest size where setup keeps a wide margin
# Setup repair sizes up registers that drive long wires, and every clock edge then costs them more internal power.
set downsized 0
set sized_up 0
foreach cell [get_cells * -filter "ref_name =~ SDFHx*"] {
    set master [get_property $cell ref_name]
    if {![regsub {^SDFHx[2-9]} $master SDFHx1 smallest]} continue
    incr sized_up
    set name [get_full_name $cell]
    replace_cell $cell $smallest
    set slack [expr {min([get_property [get_pins $name/QN] slack_max], [get_property [get_pins $name/D] slack_max])}]
    if {$slack < $register_downsize_margin} {
        replace_cell $cell $master
    } else {
        incr downsized
    }
}
puts "route: $downsized of $sized_up sized-up registers returned to the smallest size"

repair_timing -hold -hold_margin $hold_margin {*}[options_for repair_hold_global]
foreach inst $scan_enable_buffers {
    $inst setDoNotTouch 0
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners 5_global_route_repaired

# Fill the rows with decoupling and filler cells
# They go in before detailed routing, because the decoupling cells' M1 shapes would meet wires already laid.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# Check and repair antennas
set antenna_violations [check_antennas -report_file $reports/5_antenna_global.rpt]
puts "route: $antenna_violations antenna violations on the global routes"
if {$antenna_violations} {
    repair_antennas -jumper_only
}

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
    -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set route_violations [drt::detailed_route_num_drvs]
puts "route: $route_violations violations after detailed routing"

# Check the filled rows and the supplies
global_connect
check_placement -verbose
check_supplies
set antenna_violations [check_antennas -report_file $reports/5_antenna.rpt]
puts "route: $antenna_violations antenna violations on the detailed routes"

# Save, then time on extracted wires
save_stage 5_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_route.spef
}
report_clock_skew
report_corners 5_route

# Report the slews of the scan_en tree, which the held constant hides from the reports above
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/5_route_scan_enable_electrical.txt
set_case_analysis 0 [get_ports scan_en]
puts "route: scan_en freed, [llength [lindex [buffer_tree scan_en] 0]] tree buffers, electrical misses in 5_route_scan_enable_electrical.txt"
puts "route: $route_violations routing violations, $antenna_violations antenna violations"
