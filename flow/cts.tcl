# Clock tree stage

set stage_input $::env(FLOW_DIR)/3_place.odb
set clock_tree_built 0
source [file join [file dirname [info script]] corners.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Clock port behind a clock net, or an empty string where the net lies behind a clock gate
proc ungated_source {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Location of a pin, the middle of its shapes
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Open the pass-through fences to other cells
# The stages keep their fences, but hold buffers for the pass-through inputs must be able to sit beside the flops.
foreach stage {pass_stage_1 pass_stage_2} {
    [[$block findGroup $stage] getRegion] setRegionType INCLUSIVE
}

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
detailed_placement

# Take the memory clock pins off their clock nets
# The tree builder would give the macros a tree of their own, balanced apart from the flops that feed them, so each
# memory joins the register tree once that is built.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $memory_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [ungated_source $net] eq ""} {
            error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not on an ungated clock net"
        }
        lappend memory_pins $iterm [[lindex [$net getBTerms] 0] getName]
        $iterm disconnect
    }
}
puts "clock tree: [expr {[llength $memory_pins] / 2}] memory clock pins taken off the clock nets"

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[options_for clock_tree_synthesis]

# Find the ungated leaf buffers of each clock
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver eq "" || !$registers} continue
    set port [ungated_source $net]
    if {$port eq ""} continue
    dict lappend leaves $port [list [$driver getInst] {*}[pin_centre $driver]]
}

# Give each memory a clock buffer of its own, fed like the nearest ungated leaf buffer of its clock
# The memory then sees the same number of stages as the flops around it, and its large clock pin load stays off their nets.
set dbu [$block getDbUnitsPerMicron]
set memory_buffer_master [[ord::get_db] findMaster $clock_memory_buffer]
set memory_nets {}
foreach {iterm port} $memory_pins {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $memory_nets $name]} {
        if {![dict exists $leaves $port]} {
            error "clock tree: $port has no ungated leaf buffer"
        }
        lassign [pin_centre $iterm] x y
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves $port] {
            lassign $leaf buffer leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        set feed [[$best findITerm A] getNet]
        set buffer [odb::dbInst_create $block $memory_buffer_master "clkbuf_memory_[regsub -all {\W} $name _]"]
        $buffer setLocation [expr {$x - [$memory_buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clknet_memory_[regsub -all {\W} $name _]"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        dict set memory_nets $name $net
        puts [format "clock tree: %s fed from %s like %s, %.1f um away" $name [$feed getName] [$best getName] \
            [expr {$best_distance / double($dbu)}]]
    }
    $iterm connect [dict get $memory_nets $name]
}
global_connect

# Count port budgets from the mean arrival of the built tree
set clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew
report_corners 4_cts_tree

# Keep the scan_en tree through timing repair
# scan_en is held constant in both modes, so no timed path needs its buffers and setup repair would take them out.
set scan_enable_buffers [lindex [buffer_tree scan_en] 0]
foreach inst $scan_enable_buffers {
    $inst setDoNotTouch 1
}

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

foreach inst $scan_enable_buffers {
    $inst setDoNotTouch 0
}

# Legalize and check
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
check_constrained
check_buffer_tree scan_en $scan_enable_fanout

# Save and report
save_stage 4_cts
estimate_parasitics -placement
report_clock_skew
report_corners 4_cts
