# Floorplan stage

set stage_input $::env(FLOW_DIR)/1_synth.v
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/scan_swap.tcl
check_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Add up cells and macros, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    set twin [scan_twin $master]
    set cell_area [expr {$cell_area + [area_of [expr {$twin eq "" ? $master : $twin}]]}]
}

# Take the die of the block's slot
# The chip floorplan keeps this outline at every grade, so the core follows from the die and its margins.
lassign $die_size die_width die_height
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, aspect %.4f, %.1f um2" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {$die_width * $die_height}]]

# Make the die, rows and tracks
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in the scan flops
swap_scan_flops

# Place macros, pins and taps
source $script_dir/macros.tcl
source $script_dir/pins.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $script_dir/power_grid.tcl
check_supplies -floorplanning

# Report the utilization as placed
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area_of [$inst getMaster]]}]
}
puts [format "floorplan: utilization %.2f%% of a %.1f um2 core" [expr {100 * $used / ($core_width * $core_height)}] \
    [expr {$core_width * $core_height}]]

save_stage 2_floorplan
