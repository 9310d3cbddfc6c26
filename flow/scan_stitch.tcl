# Scan chain stitching

# Clock port behind a clock pin, traced back through clock gates and buffers
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::clock_port_cache $name]} {
            set port [dict get $::clock_port_cache $name]
            break
        }
        lappend seen $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                break
            }
        }
        if {$driver eq ""} {
            error "scan: clock net $name has no driver"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "scan: clock net $name is driven by $master"
        }
    }
    foreach name $seen {
        dict set ::clock_port_cache $name $port
    }
    return $port
}

# Snake order: columns of one strip width, up one column and down the next
proc snake_order {cells strip} {
    set keyed {}
    foreach cell $cells {
        lassign [$cell getLocation] x y
        set column [expr {int($x / $strip)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along [$cell getName] $cell]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Put each synchronizer's first stage right before its second stage
proc keep_synchronizers_together {cells} {
    set first_stages {}
    set rest {}
    foreach cell $cells {
        if {[regexp {^(.*)\.first_stage(\W.*)?$} [$cell getName] -> prefix]} {
            dict set first_stages $prefix $cell
        } else {
            lappend rest $cell
        }
    }
    set ordered {}
    foreach cell $rest {
        if {[regexp {^(.*)\.second_stage(\W.*)?$} [$cell getName] -> prefix] && [dict exists $first_stages $prefix]} {
            lappend ordered [dict get $first_stages $prefix]
            dict unset first_stages $prefix
        }
        lappend ordered $cell
    }
    if {[dict size $first_stages]} {
        error "scan: [dict size $first_stages] synchronizer first stage(s) without a second stage in the same domain"
    }
    return $ordered
}

# Output net of a pin, made if the pin drives nothing yet
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

# Join one chain from its scan_in port to its scan_out port
proc stitch_chain {index cells} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach cell $cells {
        [$cell findITerm SI] connect $net
        set net [net_of [$cell findITerm QN]]
    }

    # The tied-off output is driven by a buffer, which now takes the chain's last stage
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    set driver ""
    if {$old ne "NULL"} {
        foreach pin [$old getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $net
    } else {
        $scan_out disconnect
        $scan_out connect $net
    }
}

proc stitch_scan_chains {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::clock_port_cache {}

    # Sort the scan flops by clock domain
    set domains {core_clk {} fabric_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [clock_port_of [$inst findITerm CLK]]
        if {![dict exists $domains $port]} {
            error "scan: [$inst getName] is clocked from $port"
        }
        dict lappend domains $port $inst
    }

    # Cut each domain's snake into chains of equal length, never between a synchronizer's two stages
    set channel [open $report w]
    set chain 0
    foreach {port count} [list core_clk $::scan_chains_core fabric_clk $::scan_chains_fabric] {
        set cells [snake_order [dict get $domains $port] [expr {round($::scan_strip_width * $dbu)}]]
        set cells [keep_synchronizers_together $cells]
        set total [llength $cells]
        set start 0
        for {set part 1} {$part <= $count} {incr part} {
            set end [expr {($total * $part) / $count - 1}]
            while {$end < $total - 1 && [string match *.first_stage* [[lindex $cells $end] getName]]} {
                incr end
            }
            set members [lrange $cells $start $end]
            if {![llength $members]} {
                error "scan: chain $chain of $port is empty"
            }
            stitch_chain $chain $members
            puts $channel "chain $chain $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
            puts "scan: chain $chain on $port, [llength $members] flops"
            set start [expr {$end + 1}]
            incr chain
        }
    }
    close $channel

    # Remove tie cells that drive nothing now
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set nets {}
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            lappend nets $net
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            foreach net $nets {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "scan: $chain chains stitched"
}

# Flop or port that drives a scan input, traced back through buffers and inverters
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [lindex [$net getBTerms] 0]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan: net [$net getName] before [[$iterm getInst] getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            error "scan: [[$iterm getInst] getName] is reached through $master"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan: [[$iterm getInst] getName] has an open scan input"
}

# Latest clock arrival at a flop's clock pin, over corners
proc clock_pin_arrival {inst} {
    set pin [get_pins [$inst getName]/CLK]
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set arrival [[$paths next] arrival]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    if {$latest eq ""} {
        error "scan: [$inst getName] has no clock arrival"
    }
    return $latest
}

# Order each chain from its latest to its earliest clocked leaf group
# A shift path from one flop to the next has no logic, so it meets hold only where the capture clock is not later
# than the launch clock. Within a group of flops on one leaf clock net the order by location stays.
proc order_chains_by_clock {report} {
    set block [ord::get_db_block]
    set next {}
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [scan_source [$inst findITerm SI]] kind source
        if {$kind eq "port"} {
            dict set heads [$source getName] $inst
        } else {
            dict set next [$source getName] $inst
        }
    }
    set channel [open $report w]
    set moved 0
    foreach {port head} [lsort -stride 2 -dictionary $heads] {
        if {![regexp {^scan_in\[(\d+)\]$} $port -> index]} {
            error "scan: [$head getName] follows port $port"
        }
        set members [list $head]
        while {[dict exists $next [[lindex $members end] getName]]} {
            lappend members [dict get $next [[lindex $members end] getName]]
        }

        # Group the members by leaf clock net, in chain order, and rank the groups by their latest arrival
        set groups {}
        set latest {}
        foreach inst $members {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend groups $leaf $inst
            set arrival [clock_pin_arrival $inst]
            if {![dict exists $latest $leaf] || $arrival > [dict get $latest $leaf]} {
                dict set latest $leaf $arrival
            }
        }
        set ranked [lsort -real -decreasing -stride 2 -index 1 $latest]
        set ordered {}
        foreach {leaf arrival} $ranked {
            lappend ordered {*}[dict get $groups $leaf]
        }
        set ordered [keep_synchronizers_together $ordered]
        if {[string match *.first_stage* [[lindex $ordered end] getName]]} {
            error "scan: chain $index would end on a synchronizer's first stage"
        }

        # Connect the scan inputs in the new order, from the net that fed the old head
        # Each scan input joins its new predecessor's output directly, so the buffers and inverters that placement
        # put on the old shift wires drop out, and with them any inversion that they added.
        set net [[$head findITerm SI] getNet]
        set tail_net [net_of [[lindex $members end] findITerm QN]]
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $net} {
                $si disconnect
                $si connect $net
                incr moved
            }
            set net [net_of [$inst findITerm QN]]
        }

        # Move the cells before scan_out from the old last flop to the new one
        # Only the cells that serve scan_out alone move, so that a buffer which also drives logic keeps its input.
        set input ""
        set chain_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set exclusive 1
        while {$chain_net ne "NULL" && $chain_net ne $tail_net} {
            set driver [$chain_net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} break
            if {$exclusive} {
                set input [[$driver getInst] findITerm A]
            }
            set chain_net [[[$driver getInst] findITerm A] getNet]
            if {[llength [$chain_net getITerms]] > 2 || [llength [$chain_net getBTerms]]} {
                set exclusive 0
            }
        }
        if {$input eq "" || $chain_net ne $tail_net} {
            error "scan: scan_out\[$index\] is not reached from the last flop of its chain through buffers"
        }
        $input disconnect
        $input connect $net

        puts $channel "chain $index [llength $ordered] groups [dict size $groups] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
    }
    close $channel

    # Remove the buffers and inverters that the shift wires no longer pass
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "scan: chains ordered by clock arrival, $moved scan inputs moved, $removed idle buffers removed"
}
