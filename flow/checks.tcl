# Layout checks that stop the flow

# Read an SDC and fail on any name that matches nothing
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $file stopped: $message"
    }
    set misses [regexp -all -inline -line {^.*(?:not found|there is no|matches nothing).*$} $log]
    if {[llength $misses]} {
        error "constraints: [llength $misses] name(s) in $file match nothing, first: [lindex $misses 0]"
    }
    puts "constraints: read $file, every name matched"
}

# Fail on unconstrained endpoints, unclocked registers and loops
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        error "constraints: check_setup is not clean: [lindex [split $log \n] 0]"
    }
    puts "constraints: check_setup is clean"
}

# Fail on a macro outside the core, off the grid, unplaced or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    puts "macros: [expr {[llength $boxes] / 5}] fixed inside the core, on the grid, none overlapping"
}

# Fail on a supply pin without a net, or a supply net whose grid falls apart
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] has no net" }
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pin(s) left unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "supplies: every supply pin is on its net, and both grids hold together"
}

# Save the database and a DEF of a stage
proc save_stage {name} {
    set flow_dir $::env(FLOW_DIR)
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
    puts "saved $flow_dir/$name.odb and $name.def"
}
