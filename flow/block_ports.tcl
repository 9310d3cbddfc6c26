# Port timing of the routed block at one corner

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(MODEL_CHECK_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set script_dir [file dirname [info script]]
source $script_dir/checks.tcl
source $script_dir/port_timing.tcl

# Read the corner's Liberty, the final block and its parasitics
set corner_libs {ss SLOW_LIBS ff FAST_LIBS}
if {![dict exists $corner_libs $corner]} {
    error "block ports: unknown corner '$corner', expected one of [dict keys $corner_libs]"
}
foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $views_dir/$top.$corner.spef

# Read the constraints once the wires are known, as sign-off does
# The budgets count from the register nearest the mean clock arrival, which the constraints choose as they are read.
set clock_tree_built 1
read_constraints $::env(SDC_FUNC)
puts [format "block ports: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Measure the clock arrival that the port budgets count from
# A model has no such register, so the comparison moves the model's slack by this arrival, early or late as the
# block's own check takes it.
set references {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [at_mean_arrival $name] - - option reference
    if {$option ne "-reference_pin"} {
        error "block ports: $name has no reference register, so its clock tree is missing"
    }
    with_output_to_variable text [list report_arrival -digits 3 $reference]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "block ports: no rising arrival of $name at [get_full_name $reference]"
    }
    dict set references $name [dict create pin [get_full_name $reference] early $early late $late]
    puts "block ports: $name counts from [get_full_name $reference], arrival $early ps early, $late ps late"
}

# Report the worst setup and hold of each port group
set results [port_timing]
set handle [open $check_dir/block_$corner.tcl w]
puts $handle [list set block_references $references]
puts $handle [list set block_ports $results]
close $handle

# Write the wrapper of the model, with the block's own ports
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set width [expr {[dict exists $ports $bus] ? max([lindex [dict get $ports $bus] 1], $bit + 1) : $bit + 1}]
        dict set ports $bus [list $direction $width]
    } else {
        dict set ports $name [list $direction 0]
    }
}
set ports [lsort -index 0 -stride 2 $ports]
set declarations {}
set connections {}
dict for {name shape} $ports {
    lassign $shape direction width
    lappend declarations [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    lappend connections "    .$name\($name\)"
}
set handle [open $check_dir/wrapper.v w]
puts $handle "// Wrapper of the $top model, written by flow/block_ports.tcl from the final block's ports"
puts $handle "module ${top}_wrapper ([join [dict keys $ports] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $top u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
puts "block ports: wrote block_$corner.tcl and the wrapper with [dict size $ports] ports"
