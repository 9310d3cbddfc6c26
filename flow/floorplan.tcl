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
set macro_rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        incr macro_rows [expr {int(ceil(([$master getHeight] / double($dbu) + 2 * $macro_halo) / $row_height))}]
        continue
    }
    set twin [scan_twin $master]
    set cell_area [expr {$cell_area + [area_of [expr {$twin eq "" ? $master : $twin}]]}]
}

# Size the die for the target utilization, taps included
# The die, not the core, takes the set aspect, because the die is the outline that the chip receives. With the core
# height from the rows, the die width follows from the aspect and the core width from the die width, on the site grid.
set tap_area [area_of [$db findMaster $tap_master]]
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
    set core_height [expr {(sqrt(($core_margin * ($die_aspect - 1)) ** 2 + $die_aspect * $core_area) \
        - $core_margin * ($die_aspect - 1)) / $die_aspect}]
    set rows [expr {int(round($core_height / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    set sites [expr {int(round(($die_aspect * $die_height - 2 * $core_margin) / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set taps [expr {$rows * (2 + int($core_width / (2 * $tap_distance))) + $macro_rows}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, about %d taps" $cell_area $macro_area $taps]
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
