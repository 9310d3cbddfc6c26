# Placement stage

set stage_input $::env(FLOW_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/scan_stitch.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc area_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Fence the pass-through stages at both ends of their channel
# Stage one sits by the south pins and stage two by the north pins, each fence sized for its flops at the set density.
set channel_x0 [expr {$core_x0 + $pass_channel_west}]
set channel_x1 [expr {$channel_x0 + $pass_channel_width}]
foreach {stage pattern} {1 {^u_passthrough\.first_} 2 {^u_passthrough\.out_}} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend members $inst
            set area [expr {$area + [area_of $inst]}]
        }
    }
    if {[llength $members] != 544} {
        error "place: pass-through stage $stage has [llength $members] flops, not 544"
    }
    set height [expr {ceil($area / ($pass_channel_width * $pass_region_density) / $row_height) * $row_height}]
    if {$stage == 1} {
        set box [list $channel_x0 $core_y0 $channel_x1 [expr {$core_y0 + $height}]]
    } else {
        set box [list $channel_x0 [expr {$core_y1 - $height}] $channel_x1 $core_y1]
    }
    set region [odb::dbRegion_create $block pass_stage_$stage]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region pass_stage_$stage]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "place: pass-through stage %d, %d flops in %.1f x %.2f um" $stage [llength $members] $pass_channel_width $height]
}

# Set the density from the free area
set cell_area 0.0
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {2 * $macro_halo}]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu) + $halo}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu) + $halo}]
        set free_area [expr {$free_area - $width * $height}]
    } else {
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}
set density [expr {min(0.95, $cell_area / $free_area + $place_density_margin)}]
puts [format "place: %.1f um2 of cells in %.1f um2 of free core, target density %.3f" $cell_area $free_area $density]

# Hold the input pins' nets while placing globally
# Timing-driven placement buffers long nets, and a buffer that it put on a pin's own net stayed far from the pin and
# kept buffer_ports from adding the port buffer there.
set pin_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [llength [[$bterm getNet] getITerms]]} {
        [$bterm getNet] setDoNotTouch 1
        lappend pin_nets [$bterm getNet]
    }
}

# Place globally
global_placement -timing_driven -density $density
foreach net $pin_nets {
    $net setDoNotTouch 0
}
save_stage 3_gpl

# Stitch the scan chains by location
stitch_scan_chains $reports/scan_chains.txt
save_stage 3_scan

# Buffer the data ports
# The pass-through's buffers join the fence of the flop stage at their edge, so that its wires stay inside the fence.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach {pattern stage} {pass_in_* pass_stage_1 pass_out_* pass_stage_2} {
    set group [$block findGroup $stage]
    set joined 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                $group addInst $inst
                incr joined
            }
        }
    }
    puts "ports: $joined buffers of $pattern joined $stage"
}

# Buffer scan_en by hand
# buffer_ports leaves out inputs under case analysis, and both modes hold scan_en at 0.
set box [[$block findBTerm scan_en] getBBox]
set x [expr {max($core_x0, min($core_x1, ([$box xMin] + [$box xMax]) / 2.0 / $dbu))}]
set y [expr {max($core_y0, min($core_y1, ([$box yMin] + [$box yMax]) / 2.0 / $dbu))}]
insert_buffer -buffer_cell $port_buffer -net [get_nets scan_en] -location [list $x $y] -buffer_name scan_en_port

# Keep each input's port buffer as its only load
# Timing repair would otherwise put a larger buffer far from the pin in its place, or a hold buffer on the pin's own
# net, and the chip would then see the wire and that buffer at the pin. Hold delay goes behind the port buffer.
set port_buffers {}
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $port_buffer} {
        lappend unbuffered [$bterm getName]
        continue
    }
    $net setDoNotTouch 1
    [[lindex $loads 0] getInst] setDoNotTouch 1
    lappend port_buffers [[lindex $loads 0] getInst]
}
puts "ports: [llength $port_buffers] input port buffers and their pin nets held; without a port buffer: $unbuffered"

# Buffer the high-fanout nets
# scan_en is freed for the repair so that its net gets a buffer tree, then held at 0 again as the constraints hold it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalize and check
# The input port buffers are then fixed beside their pins, because setup repair after the clock tree moved some of
# them up to 46 um into the die.
detailed_placement
foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
check_macros
check_supplies
check_constrained
save_stage 3_place
write_verilog -remove_cells [list $tap_master] $flow_dir/3_place.v

# Report timing at SS
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} > $reports/3_place_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $reports/3_place_setup_ends.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# Report the density by band
set east_band_x0 $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set east_band_x0 [expr {min($east_band_x0, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set bands [list west $core_x0 $channel_x0 pass_channel $channel_x0 $channel_x1 centre $channel_x1 $east_band_x0 \
    east $east_band_x0 $core_x1]
set channel [open $reports/3_place_density.txt w]
foreach {band x0 x1} $bands {
    set area [expr {($x1 - $x0) * ($core_y1 - $core_y0)}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {$x < $x0 || $x >= $x1} continue
        if {[[$inst getMaster] isBlock]} {
            set area [expr {$area - [area_of $inst]}]
        } else {
            set cells [expr {$cells + [area_of $inst]}]
        }
    }
    set line [format "%-12s x %7.2f to %7.2f um: cells %8.1f um2 in %8.1f um2 free, density %5.1f%%" \
        $band $x0 $x1 $cells $area [expr {100 * $cells / $area}]]
    puts $channel $line
    puts "place: $line"
}
close $channel
