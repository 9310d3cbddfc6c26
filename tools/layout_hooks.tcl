# Layout options of the router's own

# Bound the clock trees
# Without a skew limit the tree builder spends skew on setup paths, which the port budgets can't take.
dict set tool_options clock_tree_synthesis {-max_skew $::clock_max_skew -max_slew $::clock_max_slew}

# Check the routed nets by their metal alone
proc hook_check_routed {} {
    set faults [check_wiring]
    if {$faults} {
        error "wiring: $faults opens, dead ends or loops in the routed nets"
    }
    puts "wiring: every routed net is joined by its metal"
}
