# Layout options of the router's own

# Bound the clock trees
# Without a skew limit the tree builder spends skew on setup paths, which the port budgets can't take.
dict set tool_options clock_tree_synthesis {-max_skew $::clock_max_skew -max_slew $::clock_max_slew}
