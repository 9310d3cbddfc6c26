# Layout options of the router's own

# Bound the clock trees
# Without a skew limit the tree builder spends skew on setup paths, which the port budgets can't take. The latencies
# that the clock tree stage asks of the input registers are built as skew and then taken off the pins.
dict set tool_options clock_tree_synthesis {-max_skew $::clock_max_skew -max_slew $::clock_max_slew -latency_as_skew}

# Keep the routed cells in place during the ECO's timing repair
# Without these the repair moves cells along late paths and may place a crowded die again, which rips up wires
# that no edit needed.
dict set tool_options repair_timing_routed {-skip_cell_moves -skip_placing_again}

# Repair only the hold misses on the global routes and on the routed layout
# Without this the repair also pads every end that meets the margin narrowly, for coupling still to come. That took
# 1,169 buffers on the global routes and 1,042 more on the routed layout to mend 48 ends (run K15), and the routed
# layout's own repair mends what coupling takes.
dict set tool_options repair_hold_global {-hold_missed_only}
dict set tool_options repair_hold_routed {-skip_cell_moves -skip_placing_again -hold_missed_only}

# Check the routed nets by their metal alone
proc hook_check_routed {} {
    set faults [check_wiring]
    if {$faults} {
        error "wiring: $faults opens, dead ends or loops in the routed nets"
    }
    puts "wiring: every routed net is joined by its metal"
}
