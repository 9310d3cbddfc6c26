# Two-corner setup after placement

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set top $::env(TOP)
set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/checks.tcl

# Read the slow and fast views
# Setup is repaired at the slow corner and hold at both, so every stage from the clock tree on loads the two.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $stage_input

# Read the stage's extracted wires ahead of the constraints, where it has them
# The port budgets take as their reference the register nearest the mean clock arrival when the constraints are read.
if {[info exists stage_parasitics]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_parasitics
    }
}
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use_cells

# Set the wire values
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which the grid check needs, so take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_estimate_layer

# Read the router's own options, where the tool folder gives any
set tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc options_for {command} {
    if {[dict exists $::tool_options $command]} {
        return [subst [dict get $::tool_options $command]]
    }
    return {}
}

# Run a hook of the tool folder, if it has one
proc run_hook {name} {
    if {[info commands ::hook_$name] ne ""} {
        puts "hook: $name"
        ::hook_$name
    }
}

# Report setup and hold at each corner
proc report_corners {stage} {
    set reports $::flow_dir/reports
    foreach corner {slow fast} {
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
        > $reports/${stage}_setup.txt
    report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
        > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# Buffers of the tree behind a port, level by level, as {buffers {net loads ...}}
proc buffer_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers {}
    set levels {}
    while {[llength $nets]} {
        set next {}
        set level {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            lappend level $loads
        }
        lappend levels $level
        set nets $next
    }
    list $buffers $levels
}

# Fail unless a port reaches its loads through a buffer tree in which no net drives more than the limit
proc check_buffer_tree {port limit} {
    lassign [buffer_tree $port] buffers levels
    set loads [concat {*}$levels]
    set widest [tcl::mathfunc::max {*}$loads]
    set pins [expr {[tcl::mathop::+ {*}$loads] - [llength $buffers]}]
    puts "buffer tree: $port reaches $pins pins through [llength $buffers] buffers in [llength $levels] levels,\
        at most $widest loads a net"
    if {$widest > $limit} {
        error "buffer tree: a net of $port drives $widest loads, over the limit of $limit"
    }
}
