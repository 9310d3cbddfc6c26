# Stand-alone constraints in a plain timing session

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEW_CHECK_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
# Name of the grade's constraint views, such as tile_prescheduler_950
set view_name $::env(VIEW_SDC_NAME)

# Read the corner's Liberty, the delivered netlist and its parasitics
# Nothing of the project is sourced here. A view that sources a helper by its path still loads on this machine,
# so the comparison that follows also holds the view's text to plain SDC commands.
set corner_libs {ss SLOW_LIBS ff FAST_LIBS}
if {![dict exists $corner_libs $corner]} {
    error "sdc check: unknown corner '$corner', expected one of [dict keys $corner_libs]"
}
foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
}
read_verilog $views_dir/$top.v
link_design $top
read_spef $views_dir/$top.$corner.spef

# Read the view and stop on any name that matches nothing
set view $views_dir/$view_name.$mode.$corner.sdc
utl::teeStringBegin
set failed [catch {read_sdc $view} message]
set log [utl::teeStringEnd]
if {$failed} {
    error "sdc check: $view does not load: $message"
}
set misses [regexp -all -inline -line {^.*(?:not found|there is no|matches nothing|WARNING).*$} $log]
if {[llength $misses]} {
    error "sdc check: $view loads with [llength $misses] warning(s), first: [lindex $misses 0]"
}
puts [format "sdc check %s %s: %s loaded, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [file tail $view] \
    [worst_slack -max] [worst_slack -min]]

# Write the constraints as this session holds them, and the netlist's ports
file mkdir $check_dir
write_sdc $check_dir/$view_name.$mode.$corner.loaded.sdc
set handle [open $check_dir/$view_name.$mode.$corner.ports w]
foreach port [get_ports *] {
    puts $handle [list [get_full_name $port] [get_property $port direction]]
}
close $handle
puts "sdc check: wrote $top.$mode.$corner.loaded.sdc and the list of [llength [get_ports *]] ports"
