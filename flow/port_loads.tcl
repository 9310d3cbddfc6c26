# Port groups and the cells at each port

set flow_dir $::env(FLOW_DIR)
set figures_dir $::env(FIGURES_DIR)
set script_dir [file dirname [info script]]
source $script_dir/checks.tcl
source $script_dir/port_timing.tcl

# Read the final block with the functional constraints, which name the clocks
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_constraints $::env(SDC_FUNC)

# List the masters that drive an output port's net, or that an input port's net drives
proc port_cells {name direction} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set cells {}
    if {$net eq "NULL"} {
        return $cells
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == ($direction eq "output")} {
            lappend cells [[[$iterm getInst] getMaster] getName]
        }
    }
    return [lsort -unique $cells]
}

# Write every port by group, the clock ports as a group of their own
set handle [open $figures_dir/port_loads.tsv w]
set count 0
dict for {key ports} [port_groups] {
    lassign $key interface direction
    foreach port $ports {
        set name [get_full_name $port]
        puts $handle [join [list $interface $direction $name [join [port_cells $name $direction] ,]] \t]
        incr count
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        puts $handle [join [list clocks input $name [join [port_cells $name input] ,]] \t]
        incr count
    }
}
close $handle
puts "port loads: wrote $count ports in [dict size [port_groups]] groups and the clock ports"
