# ECO stage on the routed layout

set stage_input $::env(FLOW_DIR)/5_route.odb
set stage_parasitics $::env(FLOW_DIR)/5_route.spef
set clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set reports $flow_dir/reports
file mkdir $reports
file delete {*}[glob -nocomplain $reports/5_eco* $flow_dir/5_eco*.spef]
set block [ord::get_db_block]
set physical_only [concat [list $tap_master] $decap_cells $filler_cells]

# Take test margins from the environment
# ECO_TEST_SETUP_MARGIN and ECO_TEST_HOLD_MARGIN (ps) are a test knob, unset in normal runs. They raise the repair
# targets above the flow's margins so that a layout which already meets them still gives the stage real work.
set eco_setup_margin $setup_margin
if {[info exists ::env(ECO_TEST_SETUP_MARGIN)] && $::env(ECO_TEST_SETUP_MARGIN) ne ""} {
    set eco_setup_margin $::env(ECO_TEST_SETUP_MARGIN)
    puts "eco: test knob, setup margin $eco_setup_margin ps"
}
if {[info exists ::env(ECO_TEST_HOLD_MARGIN)] && $::env(ECO_TEST_HOLD_MARGIN) ne ""} {
    set eco_hold_margin $::env(ECO_TEST_HOLD_MARGIN)
    puts "eco: test knob, hold margin $eco_hold_margin ps"
}

# Count the markers of a design rule report, split into those between macros and all others
# The macros' own obstructions can stand closer than a spacing rule where the floorplan abuts them, and no wire
# change mends that, so such markers are counted apart and may only not grow. A marker without sources counts as
# the router's.
proc count_markers {report} {
    set block [ord::get_db_block]
    set routing 0
    set macros 0
    set open 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type:} $line]} {
            incr routing $open
            set open 1
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
            if {!$open} {
                close $channel
                error "eco: sources without a violation type in $report: $line"
            }
            set sources [regexp -all -inline {\S+} $sources]
            set between_macros [llength $sources]
            foreach source $sources {
                set inst [expr {[regexp {^inst:(.+)$} $source -> name] ? [$block findInst $name] : "NULL"}]
                if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                    set between_macros 0
                }
            }
            if {$between_macros} {
                incr macros
            } else {
                incr routing
            }
            set open 0
        } elseif {![regexp {^(\s+bbox = |generated-by:|\s*$)} $line]} {
            close $channel
            error "eco: unknown line in $report: $line"
        }
    }
    close $channel
    incr routing $open
    list $routing $macros
}

# Extract the routed wires and measure every figure the stage is judged on
proc measure {name} {
    global flow_dir platform_dir reports
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/$name.spef
    }
    report_corners $name
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_wns_$corner [worst_slack -corner $corner -max]
        dict set figures setup_tns_$corner [total_negative_slack -corner $corner -max]
        dict set figures hold_wns_$corner [worst_slack -corner $corner -min]
        dict set figures hold_tns_$corner [total_negative_slack -corner $corner -min]
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    file delete $reports/${name}_drc.rpt
    drt::check_drc -output_file $reports/${name}_drc.rpt
    if {![file exists $reports/${name}_drc.rpt]} {
        error "eco: the design rule check wrote no report for $name"
    }
    lassign [count_markers $reports/${name}_drc.rpt] routing macros
    dict set figures markers $routing
    dict set figures macro_markers $macros
    dict set figures antennas [check_antennas -report_file $reports/${name}_antenna.rpt]
    puts [format "%s: setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast, %d slew, %d capacitance and\
        %d fanout violators, %d router markers, %d between macros, %d antenna violations" $name \
        [dict get $figures setup_wns_slow] [dict get $figures hold_wns_slow] [dict get $figures hold_wns_fast] \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] $routing $macros \
        [dict get $figures antennas]]
    return $figures
}

# Record master, place and pin nets of every logic cell
proc cell_states {} {
    global physical_only
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $physical_only} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list $master [$inst getOrigin] [$inst getOrient] $nets]
    }
    return $states
}

# Judge slews with a margin under the kit's limit
set_max_transition $eco_max_slew [current_design]

# Measure the routed layout
set before [measure 5_eco_input]
set clean [expr {
    [dict get $before setup_wns_slow] >= $eco_setup_margin && [dict get $before setup_wns_fast] >= $eco_setup_margin &&
    [dict get $before hold_wns_slow] >= $eco_hold_margin && [dict get $before hold_wns_fast] >= $eco_hold_margin &&
    [dict get $before slew] == 0 && [dict get $before capacitance] == 0 && [dict get $before fanout] == 0 &&
    [dict get $before markers] == 0 && [dict get $before antennas] == 0}]

# Write the before and after table, and list the figures that got worse and any router marker left
proc compare_figures {before after changes} {
    global reports eco_setup_margin eco_hold_margin
    set rows {
        setup_wns_slow "setup WNS, slow (ps)" slack setup
        setup_tns_slow "setup TNS, slow (ps)" total setup
        setup_wns_fast "setup WNS, fast (ps)" slack setup
        setup_tns_fast "setup TNS, fast (ps)" total setup
        hold_wns_slow "hold WNS, slow (ps)" slack hold
        hold_tns_slow "hold TNS, slow (ps)" total hold
        hold_wns_fast "hold WNS, fast (ps)" slack hold
        hold_tns_fast "hold TNS, fast (ps)" total hold
        slew "max slew violators" count {}
        capacitance "max capacitance violators" count {}
        fanout "max fanout violators" count {}
        markers "router markers" count {}
        macro_markers "markers between macros" count {}
        antennas "antenna violations" count {}
    }
    set lines [list [format "%-28s %12s %12s" figure before after]]
    foreach {label value} $changes {
        lappend lines [format "%-28s %12s %12d" $label - $value]
    }
    set faults {}
    foreach {key label kind check} $rows {
        set old [dict get $before $key]
        set new [dict get $after $key]
        if {$kind eq "count"} {
            lappend lines [format "%-28s %12d %12d" $label $old $new]
            set lost [expr {$new > $old}]
        } else {
            lappend lines [format "%-28s %12.1f %12.1f" $label $old $new]
            set old [expr {round($old * 10) / 10.0}]
            set new [expr {round($new * 10) / 10.0}]
            set margin [expr {$check eq "setup" ? $eco_setup_margin : $eco_hold_margin}]
            # A slack that stays above its margin has not got worse, even where it shrank
            if {$kind eq "slack"} {
                set lost [expr {$new < $old && $new < $margin}]
            } else {
                set lost [expr {$new < $old}]
            }
        }
        if {$lost} {
            lappend faults "$label worse than on the routed layout"
        }
    }
    if {[dict get $after markers]} {
        lappend faults "routing leaves [dict get $after markers] markers"
    }
    set channel [open $reports/5_eco.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return $faults
}

# Pass a clean layout through
if {$clean} {
    puts "eco: the routed layout meets every figure, so it is saved unchanged"
    compare_figures $before $before {"cells added" 0 "cells removed" 0 "cells resized" 0 "cells moved" 0
        "nets rerouted" 0}
    save_stage 5_eco
    exit
}
puts "eco: the routed layout misses a figure, so it is repaired"

# Keep the scan_en tree through timing repair
# scan_en is held constant in both modes, so no timed path needs its buffers and setup repair would take them out.
set scan_enable_buffers [lindex [buffer_tree scan_en] 0]
foreach inst $scan_enable_buffers {
    $inst setDoNotTouch 1
}

# Take out the decoupling and filler cells to give the repairs room
remove_fillers
set cells_before [cell_states]

# Open an incremental global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# Repair limits, then setup at slow, then hold at both corners
# Hold repair keeps the setup margin as well, because resizing a cell for hold can otherwise take an input path's setup
# slack far below it.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}[options_for repair_timing_routed]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}[options_for repair_hold_routed]
foreach inst $scan_enable_buffers {
    $inst setDoNotTouch 0
}

# Legalize the new and resized cells around the others
set cells_repaired [cell_states]
set locked {}
dict for {name state} $cells_repaired {
    if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 2] ne [lrange $state 0 2]} continue
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Close the incremental global route
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# Find the cells and nets that changed
set cells_after [cell_states]
set added 0
set removed 0
set resized 0
set moved 0
set touched {}
foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    set old [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : {}}]
    set new [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : {}}]
    if {$old eq $new} continue
    if {$old eq ""} {
        incr added
    } elseif {$new eq ""} {
        incr removed
    } elseif {[lindex $old 0] ne [lindex $new 0]} {
        incr resized
    } elseif {[lrange $old 1 2] ne [lrange $new 1 2]} {
        incr moved
    }
    # Every net of a changed cell, and both nets of a pin that changed net
    if {[lrange $old 0 2] ne [lrange $new 0 2]} {
        foreach {pin net} [concat [lindex $old 3] [lindex $new 3]] {
            dict set touched $net 1
        }
    } else {
        set old_nets [lindex $old 3]
        set new_nets [lindex $new 3]
        foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
            set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
            set new_net [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
            if {$old_net ne $new_net} {
                dict set touched $old_net 1
                dict set touched $new_net 1
            }
        }
    }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

# Destroy the wires of the touched nets, so that the router lays them anew
set destroyed 0
foreach name [dict keys $touched] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr rerouted
    }
}
puts "eco: wires of $destroyed touched nets destroyed, $rerouted nets to route"

# Fill the rows again before detailed routing
# The decoupling cells' M1 shapes must be in place before the router lays new wires beside them.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# Route the open nets in detail on M2 to M7
proc route_in_detail {} {
    global signal_layers top_signal_layer route_iterations reports
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
        -output_drc $reports/5_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
route_in_detail

# Repair antennas and route once more where any are found
set antenna_violations [check_antennas -report_file $reports/5_eco_antenna_routed.rpt]
puts "eco: $antenna_violations antenna violations after detailed routing"
if {$antenna_violations} {
    repair_antennas -jumper_only
    route_in_detail
}

# Check the filled rows, the supplies and the wiring
global_connect
check_placement -verbose
check_supplies
run_hook check_routed

# Measure again and judge
set after [measure 5_eco]
set changes [list "cells added" $added "cells removed" $removed "cells resized" $resized "cells moved" $moved \
    "nets rerouted" $rerouted]
set faults [compare_figures $before $after $changes]
if {[llength $faults]} {
    error "eco: [join $faults {; }], see $reports/5_eco.txt"
}

# Save
save_stage 5_eco
puts "eco: repaired layout saved"
