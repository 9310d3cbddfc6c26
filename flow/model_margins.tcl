# Setup and hold margins of the block's inputs, measured as the timing model states them

# The model gives each input a setup and a hold constraint against the clock port, for each edge of the input.
# Measured from the port with no input delay, a path's constraint is
#   setup: data delay from the port - capture clock latency + setup time
#   hold:  capture clock latency - data delay from the port + hold time
# and the model must hold the largest over all paths. With the driver and input slew left out, as in the views'
# constraints, both slews at the port are zero, which is the first entry of each of the model's tables.

# Write one row per input, clock, clock edge, check and input edge with the largest constraint, in ps
proc write_input_margins {file {paths_per_port 50}} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set margins {}
    set ports 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        incr ports
        foreach delay {max min} {
            set check [dict get {max setup min hold} $delay]
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                    -group_path_count $paths_per_port -endpoint_path_count 1]
                foreach end $ends {
                    if {![$end is_check] || [$end is_output_delay]} continue
                    set points [get_property $end points]
                    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                    set time [sta::time_sta_ui [$end margin]]
                    set margin [expr {$delay eq "max" ? $data - $latency + $time : $latency - $data + $time}]
                    set clock [get_name [$end target_clk]]
                    set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    set key [list $name $clock $clock_edge $check $edge]
                    if {![dict exists $margins $key] || $margin > [lindex [dict get $margins $key] 0]} {
                        dict set margins $key [list $margin [get_full_name [get_property $end endpoint]]]
                    }
                }
            }
        }
    }
    if {![dict size $margins]} {
        error "input margins: no input reaches a register"
    }
    set handle [open $file w]
    puts $handle "# Largest setup and hold constraint of each input in ps, written by flow/model_margins.tcl"
    puts $handle "# port\tclock\tclock_edge\tcheck\tport_edge\tmargin\tendpoint"
    dict for {key value} $margins {
        lassign $value margin endpoint
        puts $handle [join [concat $key [format %.3f $margin] [list $endpoint]] \t]
    }
    close $handle
    puts "input margins: [dict size $margins] arcs of $ports inputs in $file"
}
