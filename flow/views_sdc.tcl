# Stand-alone constraints of one mode and corner

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEW_CHECK_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
# Name of the grade's constraint views, such as tile_prescheduler_950
set view_name $::env(VIEW_SDC_NAME)
source [file join [file dirname [info script]] checks.tcl]

# Read the corner's Liberty, the final block and its parasitics
set corner_libs {ss SLOW_LIBS ff FAST_LIBS}
if {![dict exists $corner_libs $corner]} {
    error "views sdc: unknown corner '$corner', expected one of [dict keys $corner_libs]"
}
set mode_sdcs {func SDC_FUNC shift SDC_SHIFT}
if {![dict exists $mode_sdcs $mode]} {
    error "views sdc: unknown mode '$mode', expected one of [dict keys $mode_sdcs]"
}
foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $views_dir/$top.$corner.spef

# Read the mode's constraints as sign-off does, with the tree built
set sdc $::env([dict get $mode_sdcs $mode])
set clock_tree_built 1
read_constraints $sdc
puts [format "views sdc %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Measure the rising clock arrival at each reference register
# The budgets count from the register nearest the mean arrival. A chip has no such pin, so each budget takes its
# arrival as a number: late for input -max and output -min, early for input -min and output -max, as the timer does.
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [at_mean_arrival $name] - - option reference
    if {$option ne "-reference_pin"} {
        error "views sdc: $name has no reference register, so its clock tree is missing"
    }
    set pin [get_full_name $reference]
    with_output_to_variable text [list report_arrival -digits 4 $reference]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "views sdc: no rising arrival of $name at $pin"
    }
    dict set arrivals $pin [dict create clock $name early $early late $late mean [mean_clock_arrival $name]]
    puts "views sdc: $name counts from $pin, arrival $early ps early, $late ps late"
}

# Keep the timer's own constraints and the arrivals for the load check
file mkdir $check_dir
set block_sdc $check_dir/$view_name.$mode.$corner.block.sdc
write_sdc $block_sdc
set handle [open $check_dir/$view_name.$mode.$corner.arrivals w]
dict for {pin values} $arrivals {
    puts $handle [list $pin [dict get $values early] [dict get $values late]]
}
close $handle

# Join the continued lines of the written constraints
set handle [open $block_sdc]
set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle

# Replace each reference pin by its arrival
set body {}
set resolved 0
foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {![regexp {^set_(input|output)_delay } $line -> direction]} {
        lappend body $line
        continue
    }
    if {![regexp {^(\S+) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value before pin after]} {
        if {[string first -reference_pin $line] >= 0} {
            error "views sdc: can't read the reference pin of: $line"
        }
        lappend body $line
        continue
    }
    if {![dict exists $arrivals $pin]} {
        error "views sdc: $pin is no reference register that this session measured"
    }
    if {[string first -clock_fall $line] >= 0} {
        error "views sdc: a budget from a falling edge is not resolved: $line"
    }
    set options " $before $after "
    set side [expr {[string first " -max " $options] >= 0 ? "max" : [string first " -min " $options] >= 0 ? "min" : ""}]
    if {$side eq ""} {
        error "views sdc: a budget with neither -min nor -max is not resolved: $line"
    }
    set edge [dict get {input,max late input,min early output,max early output,min late} $direction,$side]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set number [expr {$value + $sign * [dict get $arrivals $pin $edge]}]
    lappend body [format "%s %.4f %s %s" $command $number $before $after]
    incr resolved
}
if {!$resolved} {
    error "views sdc: $block_sdc holds no budget with a reference pin"
}

# Write the view
set view $views_dir/$view_name.$mode.$corner.sdc
set handle [open $view w]
puts $handle "# $top $mode constraints at $corner, written by flow/views_sdc.tcl from $sdc on the final layout"
puts $handle "# Port budgets are numbers from the clock port's ideal edge. They hold the rising clock arrival at the"
puts $handle "# register nearest the mean arrival, late or early as each check takes it:"
dict for {pin values} $arrivals {
    puts $handle [format "#   %s: early %.1f ps, late %.1f ps, mean over the registers %.1f ps" \
        [dict get $values clock] [dict get $values early] [dict get $values late] [dict get $values mean]]
}
puts $handle [join $body \n]
close $handle
puts "views sdc: wrote [file tail $view] with $resolved budgets resolved"
