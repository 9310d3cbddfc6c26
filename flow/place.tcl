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

# Sites beside a pin, free of placed cells, macro keep-outs and fences of other cells
# Rows are indexed by their lower left corner, each with its taken spans in database units.
proc free_spans {} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set spans {}
        foreach rect $taken {
            lassign $rect x0 y0 x1 y1
            if {$y0 < [$box yMax] && $y1 > $y} {
                lappend spans [list $x0 $x1]
            }
        }
        dict set rows [list $y [$box xMin]] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax] $spans]
    }
    return $rows
}

# Place a cell on the free site nearest to a point and fix it there
# fences lists the boxes that the cell must keep out of, inside the box of its own fence if it has one.
proc fix_near {inst x y own fences} {
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 0
    foreach key [dict keys $::row_spans] {
        set row_y [lindex $key 0]
        lassign [dict get $::row_spans $key] row_x0 row_x1 orient site row_y1 spans
        set dy [expr {abs(($row_y + $row_y1) / 2 - $y)}]
        if {$best ne "" && $dy >= $best_cost} continue
        if {$own ne ""} {
            lassign $own fx0 fy0 fx1 fy1
            if {$row_y < $fy0 || $row_y1 > $fy1} continue
            set low [expr {max($row_x0, $fx0)}]
            set high [expr {min($row_x1, $fx1)}]
        } else {
            set low $row_x0
            set high $row_x1
            foreach fence $fences {
                lassign $fence fx0 fy0 fx1 fy1
                if {$row_y < $fy1 && $row_y1 > $fy0} {
                    lappend spans [list $fx0 $fx1]
                }
            }
        }
        set start [expr {$row_x0 + round(($x - $width / 2 - $row_x0) / double($site)) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set found ""
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < $low || $candidate + $width > $high} continue
                set free 1
                foreach span $spans {
                    if {[lindex $span 0] < $candidate + $width && $candidate < [lindex $span 1]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $candidate
                    break
                }
            }
            if {$found ne ""} {
                set cost [expr {abs($found + $width / 2 - $x) + $dy}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $found $key $orient]
                    set best_cost $cost
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "place: no free site for [$inst getName]"
    }
    lassign $best found key orient
    $inst setOrient $orient
    $inst setLocation $found [lindex $key 0]
    $inst setPlacementStatus FIRM
    lassign [dict get $::row_spans $key] row_x0 row_x1 orient site row_y1 spans
    lappend spans [list $found [expr {$found + $width}]]
    dict set ::row_spans $key [list $row_x0 $row_x1 $orient $site $row_y1 $spans]
    return $best_cost
}

# Fix each input's port buffer beside its pin
# Only the pass-through's buffers join the fence of the flop stage at their edge, so that its wires stay inside.
proc fix_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set fences {}
    foreach stage {pass_stage_1 pass_stage_2} {
        set box [lindex [[[$block findGroup $stage] getRegion] getBoundaries] 0]
        dict set fences $stage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set farthest 0
    set fixed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} continue
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] ne $::port_buffer || [$inst getPlacementStatus] eq "FIRM"} continue
        set own ""
        if {[string match pass_in_* [$bterm getName]]} {
            set own [dict get $fences pass_stage_1]
            [$block findGroup pass_stage_1] addInst $inst
        }
        set box [$bterm getBBox]
        set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
        set farthest [expr {max($farthest, [fix_near $inst $x $y $own [dict values $fences]])}]
        incr fixed
    }
    puts [format "place: %d input port buffers fixed beside their pins, at most %.2f um away" $fixed \
        [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
}

# Buffer the data inputs before placing
# With each buffer fixed beside its pin, no pin net is long, so timing-driven placement has none to buffer and none
# needs to be held. buffer_ports leaves out inputs under case analysis, and both modes hold scan_en at 0.
set row_spans [free_spans]
buffer_ports -inputs -buffer_cell $port_buffer
set box [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell $port_buffer -net [get_nets scan_en] -buffer_name scan_en_port \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
fix_port_buffers

# Place globally
global_placement -timing_driven -density $density
save_stage 3_gpl

# Stitch the scan chains by location
stitch_scan_chains $reports/scan_chains.txt
save_stage 3_scan

# Buffer the scan inputs, which stitching has just connected, and the outputs
# The pass-through's output buffers join the fence of the flop stage at their edge, so that its wires stay inside.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
fix_port_buffers
set group [$block findGroup pass_stage_2]
set joined 0
foreach bterm [$block getBTerms] {
    if {![string match pass_out_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $group addInst $inst
            incr joined
        }
    }
}
puts "ports: $joined buffers of pass_out_* joined pass_stage_2"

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
detailed_placement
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
