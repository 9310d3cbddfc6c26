# Port timing by interface

# Name the interface of a port
proc port_interface {name} {
    if {[string match *_rst_n $name]} {
        return resets
    }
    return [lindex [split $name _] 0]
}

# Group the ports by interface and direction, clock ports left out
proc port_groups {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set groups {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} continue
        dict lappend groups [list [port_interface $name] $direction] $port
    }
    return [lsort -index 0 -stride 2 $groups]
}

# Find the worst path from or to a group of ports for each clock, with its port and the data arrival at the end
proc worst_port_paths {ports direction delay} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set clock_end startpoint_clock
        set port_end startpoint
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set clock_end endpoint_clock
        set port_end endpoint
    }
    set worst {}
    foreach path $paths {
        set clock [get_name [get_property $path $clock_end]]
        set slack [get_property $path slack]
        if {[dict exists $worst $clock] && $slack >= [dict get $worst $clock slack]} continue
        set points [get_property $path points]
        dict set worst $clock [dict create slack $slack port [get_full_name [get_property $path $port_end]] \
            arrival [get_property [lindex $points end] arrival]]
    }
    return $worst
}

# Report setup and hold of every port group by clock
proc port_timing {} {
    set results {}
    dict for {key ports} [port_groups] {
        foreach delay {max min} {
            set worst [worst_port_paths $ports [lindex $key 1] $delay]
            if {![dict size $worst]} {
                puts [format "ports: %-8s %-6s %s no timed path" {*}$key $delay]
            }
            dict for {clock path} $worst {
                dict set results [concat $key $delay $clock] $path
                puts [format "ports: %-8s %-6s %s %-10s slack %8.1f ps at %s" {*}$key $delay $clock \
                    [dict get $path slack] [dict get $path port]]
            }
        }
    }
    return $results
}
