# Timing model against the routed block at one corner

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(MODEL_CHECK_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set script_dir [file dirname [info script]]
source $script_dir/checks.tcl
source $script_dir/port_timing.tcl

# Allow the model this much more slack than the block
set tolerance 1.0

# Read the abstract, the corner's cells and the model
set corner_libs {ss SLOW_LIBS ff FAST_LIBS}
if {![dict exists $corner_libs $corner]} {
    error "model check: unknown corner '$corner', expected one of [dict keys $corner_libs]"
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_lef $views_dir/$top.lef
foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
}
read_liberty $views_dir/$top.$corner.lib
read_verilog $check_dir/wrapper.v
link_design ${top}_wrapper

# Read the block's own constraints
# The model's arcs hold no derates, so the wrapper takes those of the constraints, as the block does.
set clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Report the same port groups through the model
set results [port_timing]
source $check_dir/block_$corner.tcl

# Compare each group with the block
# The block's slack counts from its reference register: inputs launch from it and outputs are captured by it.
# The block also takes credit for the clock path that its registers share with that one, which the wrapper can't.
set shifts {input,max {-1 late} input,min {1 early} output,max {1 early} output,min {-1 late}}
set faults 0
foreach key [lsort -unique [concat [dict keys $block_ports] [dict keys $results]]] {
    if {![dict exists $block_ports $key] || ![dict exists $results $key]} {
        puts "FAIL model check: $key is timed in only one of block and model"
        incr faults
    }
}
set rows {}
dict for {key block} $block_ports {
    if {![dict exists $results $key]} continue
    lassign $key interface direction delay clock
    set model [dict get $results $key]
    lassign [dict get $shifts $direction,$delay] sign edge
    set model_slack [expr {[dict get $model slack] + $sign * [dict get $block_references $clock $edge]}]
    set difference [expr {$model_slack - [dict get $block slack]}]
    set verdict ok
    if {$difference > $tolerance} {
        set verdict FAIL
        incr faults
    }
    set arrivals [expr {$direction eq "output" ? [format "%8.1f %8.1f" [dict get $block arrival] [dict get $model arrival]] : ""}]
    lappend rows [format "%-4s %-6s %-8s %-6s %-10s %-5s %8.1f %8.1f %8.1f %6.1f %s" $verdict $corner $interface \
        $direction $clock [dict get {max setup min hold} $delay] [dict get $block slack] $model_slack \
        [dict get $model slack] $difference $arrivals]
}
set header [format "%-4s %-6s %-8s %-6s %-10s %-5s %8s %8s %8s %6s %8s %8s" "" corner group port clock check block \
    model wrapper diff "block" "model"]
set handle [open $check_dir/comparison_$corner.txt w]
puts $handle "# Port slack in ps of the $corner model against the block, written by flow/model_check.tcl"
puts $handle "# model: wrapper slack moved to the block's reference register; last two columns: data arrival at outputs"
puts $handle $header
puts $handle [join $rows \n]
close $handle
puts $header
puts [join $rows \n]
if {![llength $rows]} {
    error "model check: no port group is timed in both block and model"
}
if {$faults} {
    error "model check: $faults port group(s) at $corner have more slack in the model than in the block, or are timed in one only"
}
puts "model check: $corner model at most $tolerance ps above the block at every port group"
