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

# Ask for the input port registers ahead of the mean clock arrival
# An input's minimum delay counts from the mean arrival, so a port register clocked after the mean needs hold buffers
# on every bit. The tree builder turns a latency on a register's clock pin into skew, and then removes the latency.
set port_register_pins {}
foreach {patterns lead} $port_register_leads {
    set pins {}
    foreach inst [get_fanout -from [get_ports $patterns] -endpoints_only -only_cells -flat] {
        if {[string match SDFH* [get_property $inst ref_name]]} {
            lappend pins [get_pins [get_full_name $inst]/CLK]
        }
    }
    set_clock_latency $lead $pins
    lappend port_register_pins {*}$pins
    puts "clock tree: [llength $pins] registers behind $patterns asked for $lead ps"
}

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

# Clock net at the input of the clock gate of the registers that drive a memory's inputs, or NULL
# The nets are traced back through buffers and inverters, and the gate found for most input pins wins.
proc writer_gate_net {inst} {
    set votes {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $::memory_clock_pins} continue
        set net [$iterm getNet]
        for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set master [[[$driver getInst] getMaster] getName]
            if {[string match SDFH* $master]} {
                set clock [[[$driver getInst] findITerm CLK] getNet]
                while {$clock ne "NULL"} {
                    set source [$clock getFirstOutput]
                    if {$source eq "NULL"} break
                    set cell [[$source getInst] getMaster]
                    if {[string match ICG* [$cell getName]]} {
                        dict incr votes [[[$source getInst] findITerm CLK] getNet]
                        break
                    }
                    if {![regexp {^(BUF|CKINV|INV)} [$cell getName]]} break
                    set clock [[[$source getInst] findITerm A] getNet]
                }
                break
            }
            if {![regexp {^(BUF|INV)} $master]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    if {![dict size $votes]} {
        return NULL
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

# Give each memory a clock buffer of its own, fed at the clock gate of the registers that write it
# The memory then captures its inputs ahead of the registers that launch them, because its 50 ps input hold would
# otherwise take several hold buffers on every input pin. Its read paths gain as much. A memory whose writers have no
# clock gate is fed like the nearest ungated leaf buffer, a set number of stages further up. Its large clock pin load
# stays off the registers' nets in both cases.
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
        set feed [writer_gate_net $inst]
        if {$feed ne "NULL" && [ungated_source $feed] eq $port} {
            set like "the clock gate of its writers"
        } else {
            set like [$best getName]
            set feed [[$best findITerm A] getNet]
            for {set stage 0} {$stage < $memory_clock_lead_stages} {incr stage} {
                set driver [$feed getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
                set feed [[[$driver getInst] findITerm A] getNet]
            }
        }
        set buffer [odb::dbInst_create $block $memory_buffer_master "clkbuf_memory_[regsub -all {\W} $name _]"]
        $buffer setLocation [expr {$x - [$memory_buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clknet_memory_[regsub -all {\W} $name _]"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        dict set memory_nets $name $net
        puts "clock tree: $name fed from [$feed getName] like $like"
    }
    $iterm connect [dict get $memory_nets $name]
}
global_connect

# Count port budgets from the mean arrival of the built tree
set clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# Delay the leaf nets of input registers that the tree clocks too far ahead of the mean
# The tree builder overshoots the leads it is asked for (66 ps for the pass-through's 60 in run S9), which the port
# skew limit of 5% of the period does not allow. Each such leaf net gets one more buffer ahead of its loads.
# The arrival at a register is taken midway between early and late, as the constraints take it for the mean.
proc clock_arrival_at {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock tree: no rising core_clk arrival at slow at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
set mean [mean_clock_arrival core_clk slow]
set delayed {}
foreach pin $port_register_pins {
    if {$mean - [clock_arrival_at $pin] <= $port_register_lead_limit} continue
    set net [[[$block findInst [get_full_name [$pin instance]]] findITerm CLK] getNet]
    dict set delayed [$net getName] $net
}
dict for {name net} $delayed {
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets $name] -buffer_name clkbuf_lead]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
}
puts [format "clock tree: mean arrival %.1f ps at slow, %d leaf nets of input registers over %g ps ahead delayed" \
    $mean [dict size $delayed] $port_register_lead_limit]
estimate_parasitics -placement
report_clock_skew
report_corners 4_cts_tree

# Order the scan chains by clock arrival
source $script_dir/scan_stitch.tcl
order_chains_by_clock $reports/4_cts_scan_chains.txt

# Keep the scan_en tree through timing repair
# scan_en is held constant in both modes, so no timed path needs its buffers and setup repair would take them out.
set scan_enable_buffers [lindex [buffer_tree scan_en] 0]
foreach inst $scan_enable_buffers {
    $inst setDoNotTouch 1
}

# Repair setup at the slow corner, then hold at both
# The hold misses are written by endpoint and cause before each repair and after the last.
source $script_dir/hold_causes.tcl
report_hold_causes $reports/4_cts_hold_causes_tree.txt fast $hold_margin $clock_max_skew_hold
repair_timing -setup -setup_margin $setup_margin
report_hold_causes $reports/4_cts_hold_causes_setup.txt fast $hold_margin $clock_max_skew_hold
report_hold_causes $reports/4_cts_hold_causes_setup_slow.txt slow $hold_margin $clock_max_skew_hold
repair_timing -hold -hold_margin $hold_margin
report_hold_causes $reports/4_cts_hold_causes_repaired.txt fast $hold_margin $clock_max_skew_hold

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
