# Hold misses by endpoint and cause

# Name ports by interface as the port timing report does
source [file join [file dirname [info script]] port_timing.tcl]

# Unit of an instance, from the first level of its name
proc instance_unit {name} {
    if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

# Write the hold misses at one corner below a margin, by the endpoint they serve and the cause, and their locations
# A miss counts as skew where the capture clock arrives later than the launch clock by more than the skew bound,
# as a port budget where the path starts or ends at a port, as memory hold at a memory pin, and else as a short path.
proc report_hold_causes {file corner margin skew_bound} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
    set by_end {}
    set by_cause {}
    set rows {}
    foreach end $ends {
        set pin [$end pin]
        set start [get_property $end startpoint]
        set end_name [get_full_name $pin]
        set start_name [get_full_name $start]
        set slack [expr {[$end slack] * 1e12}]
        set skew [expr {-[$end clk_skew] * 1e12}]
        set end_port [$pin is_top_level_port]
        set start_port [$start is_top_level_port]
        set end_inst [expr {$end_port ? "" : [[sta::sta_to_db_inst [$pin instance]] getName]}]
        set on_memory [expr {!$end_port && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}]
        if {$end_port} {
            set endpoint "output [port_interface $end_name]"
        } elseif {$on_memory} {
            set endpoint "memory [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]"
        } elseif {$start_port} {
            set endpoint "input [port_interface $start_name]"
        } elseif {[get_name [$end startpoint_clock]] ne [get_name [$end endpoint_clock]]} {
            set endpoint crossing
        } else {
            set endpoint "register [instance_unit $end_inst]"
        }
        if {$start_port || $end_port} {
            set cause "port budget"
        } elseif {$on_memory} {
            set cause "memory hold"
        } elseif {$skew > $skew_bound} {
            set cause "clock skew"
        } else {
            set cause "short path"
        }
        set need [expr {$margin - $slack}]
        dict incr by_end $endpoint
        dict incr by_cause $cause
        dict lappend need_by_cause $cause $need
        if {$end_port} {
            set box [[$block findBTerm $end_name] getBBox]
        } else {
            set box [[$block findInst $end_inst] getBBox]
        }
        lappend rows [format "%-60s %-40s %8.1f %8.1f %-12s %8.2f %8.2f" $end_name $start_name $slack $skew \
            [string map {" " _} $cause] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    set channel [open $file w]
    puts $channel [format "Hold misses at %s below %.1f ps: %d endpoints" $corner $margin [llength $ends]]
    puts $channel "\nBy endpoint"
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_end] {
        puts $channel [format "  %-40s %6d" $key $count]
    }
    puts $channel "\nBy cause (endpoints, sum and largest of the slack wanted, ps)"
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_cause] {
        set needs [dict get $need_by_cause $key]
        puts $channel [format "  %-40s %6d %10.1f %8.1f" $key $count [tcl::mathop::+ {*}$needs] [tcl::mathfunc::max {*}$needs]]
    }
    puts $channel "\nEndpoints (endpoint, startpoint, slack ps, capture minus launch clock ps, cause, x um, y um)"
    puts $channel [join $rows \n]
    close $channel
    puts "hold causes: [llength $ends] endpoints at $corner below $margin ps, [join [lmap {key count} $by_cause {format {%s %d} $key $count}] {, }]"
}
