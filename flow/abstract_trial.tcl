# Trial of the abstract in a small top

set views_dir $::env(VIEWS_DIR)
set trial_dir $::env(TRIAL_DIR)
set top $::env(TOP)
file mkdir $trial_dir
set failures {}

# Read the technology and the abstract alone
read_lef $::env(TECH_LEF)
read_lef $views_dir/$top.lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    error "trial: the abstract has no macro $top"
}

# Size the top around two copies, one above the other
# Every offset is a multiple of 0.96 um, which the routing pitches of M4 to M9 all divide, so the copies' pins fall
# on the top's tracks.
set grid [expr {round(0.96 * $dbu)}]
set margin [expr {10 * $grid}]
set width [$master getWidth]
set height [$master getHeight]
set pitch [expr {(($height + $grid) / $grid + 1) * $grid}]
set die_width [expr {(($width + 2 * $margin + $grid - 1) / $grid) * $grid}]
set die_height [expr {(($pitch + $height + 2 * $margin + $grid - 1) / $grid) * $grid}]
puts [format "trial: die %.3f x %.3f um, copies %.3f um apart, gap %.3f um" [expr {$die_width / double($dbu)}] \
    [expr {$die_height / double($dbu)}] [expr {$pitch / double($dbu)}] [expr {($pitch - $height) / double($dbu)}]]

# Make the top and place the copies in R0
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip abstract_trial]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
$block setCoreArea [odb::new_Rect 0 0 $die_width $die_height]
set copies {}
foreach {name y} [list lower $margin upper [expr {$margin + $pitch}]] {
    set inst [odb::dbInst_create $block $master u_$name]
    $inst setOrient R0
    $inst setLocation $margin $y
    $inst setPlacementStatus FIRM
    lappend copies $inst
}
lassign $copies lower upper
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Sort the signal pins of the abstract by edge, each by its shape on the die edge
proc pin_centre {mterm} {
    set master [$mterm getMaster]
    set boxes [[lindex [$mterm getMPins] 0] getGeometry]
    set box [lindex $boxes 0]
    foreach candidate $boxes {
        if {[$candidate xMin] == 0 || [$candidate yMin] == 0 || [$candidate xMax] == [$master getWidth] ||
                [$candidate yMax] == [$master getHeight]} {
            set box $candidate
            break
        }
    }
    list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

array set edge_pins {west {} east {} south {} north {}}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_centre $mterm] layer x y x0 y0 x1 y1
    if {$x0 == 0} {
        lappend edge_pins(west) [list $y [$mterm getName] $layer]
    } elseif {$x1 == $width} {
        lappend edge_pins(east) [list $y [$mterm getName] $layer]
    } elseif {$y0 == 0} {
        lappend edge_pins(south) [list $x [$mterm getName] $layer]
    } elseif {$y1 == $height} {
        lappend edge_pins(north) [list $x [$mterm getName] $layer]
    }
}
puts "trial: abstract pins: [join [lmap edge {west east south north} {format {%d %s} [llength $edge_pins($edge)] $edge}] {, }]"

proc join_net {net_name terms} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    foreach {inst pin} $terms {
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# Join the lower copy's pass-through outputs to the upper copy's inputs
# The pins face each other bit for bit, so each net is a straight wire across the gap.
set offsets {}
foreach item $edge_pins(north) {
    lassign $item x pin_name
    set input_name [string map {pass_out_ pass_in_} $pin_name]
    set input [$master findMTerm $input_name]
    if {$input eq "NULL"} {
        error "trial: no $input_name opposite $pin_name"
    }
    lappend offsets [expr {$x - [lindex [pin_centre $input] 1]}]
    join_net [string map {[ _ ] {}} $pin_name] [list $lower $pin_name $upper $input_name]
}
set offsets [lsort -unique $offsets]
if {$offsets ne "0"} {
    error "trial: pass-through pins stand apart by $offsets database units across the gap"
}
puts "trial: [llength $edge_pins(north)] pass-through nets from u_lower to u_upper"

# Place a top pin on the die edge, on the track of a copy's pin
set pin_length 0.2
proc place_top_pin {pin_name net_name layer x y} {
    set bterm [odb::dbBTerm_create [[ord::get_db_block] findNet $net_name] $pin_name]
    $bterm setIoType INPUT
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    set inward [expr {$x == 0 ? $::pin_length / 2 : -$::pin_length / 2}]
    place_pin -pin_name $pin_name -layer $layer -pin_size [list $::pin_length $width] \
        -location [list [expr {$x / double($::dbu) + $inward}] [expr {$y / double($::dbu)}]]
}

# Gap from a pin to the nearest obstruction on its layer
proc obstruction_gap {mterm} {
    lassign [pin_centre $mterm] layer x y x0 y0 x1 y1
    set gap inf
    foreach box [[$mterm getMaster] getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer} {
            set dx [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax])}]
            set dy [expr {max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
            set gap [expr {min($gap, max($dx, $dy))}]
        }
    }
    return $gap
}

# Take pins of the west and east interfaces of both copies out to top pins
# Six are spread along each edge, and the two that stand closest to an obstruction are added.
set spread 6
set top_pins 0
foreach edge {west east} {
    set pins [lsort -real -index 0 $edge_pins($edge)]
    set chosen [lrange [lmap step [lsearch -all $pins *] {
        expr {$step % ([llength $pins] / $spread) == [llength $pins] / $spread / 2 ? [lindex $pins $step] : [continue]}
    }] 0 [expr {$spread - 1}]]
    set nearest [lrange [lsort -real -index 0 [lmap item $pins {
        list [obstruction_gap [$master findMTerm [lindex $item 1]]] $item
    }]] 0 1]
    set closest [lmap pair $nearest {lindex $pair 1}]
    puts "trial: $edge pins closest to an obstruction: [join [lmap pair $nearest {
        format {%s (%.3f um)} [lindex $pair 1 1] [expr {[lindex $pair 0] / double($dbu)}]
    }] {, }]"
    foreach inst $copies {
        foreach item [lsort -unique [concat $chosen $closest]] {
            lassign $item y pin_name layer
            set net_name "[string range [$inst getName] 2 end]_[string map {[ _ ] {}} $pin_name]"
            join_net $net_name [list $inst $pin_name]
            set x [expr {$edge eq "west" ? 0 : $die_width}]
            place_top_pin $net_name $net_name $layer $x [expr {[lindex [$inst getLocation] 1] + $y}]
            incr top_pins
        }
    }
}

# Give the clock pins of both copies one top pin each
set clock_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "CLOCK" ? [$mterm getName] : [continue]}}]
if {![llength $clock_pins]} {
    lappend failures "the abstract marks no clock pin"
}
foreach clock_pin $clock_pins {
    lassign [pin_centre [$master findMTerm $clock_pin]] layer x y
    join_net $clock_pin [list $lower $clock_pin $upper $clock_pin]
    place_top_pin $clock_pin $clock_pin $layer 0 [expr {$margin + $y}]
    incr top_pins
}

# Cross over each copy from the west edge to the east edge, which only M8 and M9 between the straps allow
# The pins go on an M4 track, which the kit starts 12 nm above each multiple of the grid.
set m4_track_offset 0.012
foreach inst $copies {
    set net_name "over_[string range [$inst getName] 2 end]"
    odb::dbNet_create $block $net_name
    set y [expr {[lindex [$inst getLocation] 1] + $height / 2}]
    set y [expr {($y / $grid) * $grid + round($m4_track_offset * $dbu)}]
    place_top_pin ${net_name}_west $net_name M4 0 $y
    place_top_pin ${net_name}_east $net_name M4 $die_width $y
    incr top_pins 2
}
puts "trial: $top_pins top pins"

# Join both copies' supplies to a top grid of Pad straps, one per rail every 21.6 um
# The straps lie where the integration notes put the chip's own: VDD at 5.4 um and VSS at 16.2 um above the lower
# copy's edge, plus multiples of 21.6 um.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top_grid -pins Pad -starts_with POWER
set strap_width 1.6
set first [expr {fmod($margin / double($dbu) + 5.4, 21.6) - $strap_width / 2}]
add_pdn_stripe -grid top_grid -layer Pad -width $strap_width -pitch 21.6 -spacing [expr {10.8 - $strap_width}] \
    -offset $first -extend_to_boundary

# Tie the Pad straps together with M9 straps beside the copies, as the chip's bumps would
set side_pitch [expr {($die_width - $margin) / double($dbu)}]
add_pdn_stripe -grid top_grid -layer M9 -width $strap_width -pitch $side_pitch -spacing [expr {3 - $strap_width}] \
    -offset [expr {$margin / double($dbu) / 4}] -extend_to_boundary
add_pdn_connect -grid top_grid -layers {M9 Pad}
define_pdn_grid -macro -name copy_grid -instances {u_lower u_upper} -grid_over_boundary
add_pdn_connect -grid copy_grid -layers {M9 Pad}
pdngen

# Count the feeds of every M9 strap of both copies
# Each M8 strap meets M9 straps of its own net inside the copy, so it is fed through them.
set unfed 0
set shorted 0
foreach inst $copies {
    lassign [$inst getLocation] inst_x inst_y
    foreach net_name {VDD VSS} {
        set vias {}
        foreach other {VDD VSS} {
            foreach swire [[$block findNet $other] getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} {
                        continue
                    }
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    if {[[$via getBottomLayer] getName] eq "M9"} {
                        lappend vias [list $other [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
        }
        set straps {M8 0 M9 0}
        set feeds 0
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                dict incr straps $layer
                if {$layer ne "M9"} {
                    continue
                }
                set x0 [expr {$inst_x + [$box xMin]}]
                set y0 [expr {$inst_y + [$box yMin]}]
                set x1 [expr {$inst_x + [$box xMax]}]
                set y1 [expr {$inst_y + [$box yMax]}]
                set own 0
                foreach via $vias {
                    lassign $via via_net vx0 vy0 vx1 vy1
                    if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
                        if {$via_net eq $net_name} { incr own } else { incr shorted }
                    }
                }
                incr feeds $own
                if {!$own} { incr unfed }
            }
        }
        set iterm [$inst findITerm $net_name]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
            error "trial: [$inst getName]/$net_name is not on the top net $net_name"
        }
        puts "trial: [$inst getName] $net_name: [dict get $straps M9] M9 straps with $feeds feeds from the top grid,\
[dict get $straps M8] M8 straps"
    }
}
if {$unfed || $shorted} {
    lappend failures "$unfed M9 straps without a feed, $shorted feeds of the other net"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "$net_name grid not joined ($message)"
    }
}

# Route the signal nets globally and in detail
set_routing_layers -signal M4-M9
global_route -verbose
detailed_route -output_drc $trial_dir/abstract_trial_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "trial: $violations violations after detailed routing"
if {$violations} {
    lappend failures "the router left $violations violations, see $trial_dir/abstract_trial_drc.rpt"
}

# Check the routed nets by their metal, where the tool folder gives a check
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands hook_check_routed] eq ""} {
    lappend failures "no check of the routed nets in the tool folder"
} elseif {[catch hook_check_routed message]} {
    lappend failures $message
}

# Measure each crossing net on M8 and M9 over its own copy, which must span the copy
foreach inst $copies {
    set net_name "over_[string range [$inst getName] 2 end]"
    lassign [$inst getLocation] copy_x0
    set copy_x1 [expr {$copy_x0 + $width}]
    set over 0
    set wire [[$block findNet $net_name] getWire]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    if {$wire ne "NULL"} {
        $shapes begin $wire
    }
    while {$wire ne "NULL" && [$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
            set over [expr {$over + max(0, min([$shape xMax], $copy_x1) - max([$shape xMin], $copy_x0))}]
        }
    }
    puts [format "trial: %s runs %.1f um on M8 and M9 over the %.1f um of %s" $net_name [expr {$over / double($dbu)}] \
        [expr {$width / double($dbu)}] [$inst getName]]
    if {$over < $width} {
        lappend failures "$net_name goes around [$inst getName] instead of over it"
    }
}

write_def $trial_dir/abstract_trial.def
puts "trial: wrote $trial_dir/abstract_trial.def"

if {[llength $failures]} {
    error "trial: FAIL, [join $failures {; }]"
}
puts "trial: PASS"
