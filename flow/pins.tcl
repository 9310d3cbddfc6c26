# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Quiet the snapping notes
utl::suppress_message PPL 70

# List the ports of each pattern in bit order
proc ports_in_order {args} {
    set names {}
    foreach pattern $args {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# Interleave two lists of equal length
proc interleave {first second} {
    set names {}
    foreach a $first b $second {
        lappend names $a $b
    }
    return $names
}

# Spread ports evenly along a vertical edge, from north to south, alternating between two layers
proc place_on_edge {names x layers} {
    set top [expr {$::die_y1 - $::pin_edge_margin}]
    set step [expr {($top - $::die_y0 - $::pin_edge_margin) / [llength $names]}]
    set index 0
    foreach name $names {
        set y [expr {$top - ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# Place the west edge
set west [ports_in_order rename_uop* rename_valid* rename_ready core_clk core_rst_n scan_en]
lappend west {*}[interleave [ports_in_order scan_in*] [ports_in_order scan_out*]]
lappend west {*}[ports_in_order fabric_clk fabric_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* \
    ahb_hprot* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq]
place_on_edge $west $die_x0 $pin_layers_west_east

# Place the east edge
set uop [ports_in_order engine_uop*]
set operand [ports_in_order engine_operand*]
set east [list engine_valid\[0\]]
lappend east {*}[interleave [lrange $uop 0 127] [lrange $operand 0 127]]
lappend east {*}[ports_in_order load_valid load_tag* load_data* load_ready load_release_valid load_release_tag*]
lappend east engine_valid\[1\]
lappend east {*}[interleave [lrange $uop 128 255] [lrange $operand 128 255]]
place_on_edge $east $die_x1 $pin_layers_west_east

# Place the pass-through, south in and north out
# Bits alternate between M5 and M7 at one M5 pitch, so the 544 bits take about 26 um of the channel.
set pass_in [ports_in_order pass_in_data* pass_in_control*]
set pass_out [ports_in_order pass_out_data* pass_out_control*]
set m5 [[[ord::get_db] getTech] findLayer [lindex $pin_layers_north_south 0]]
set pitch [expr {[$m5 getPitch] / double($dbu)}]
set channel_x0 [expr {[[$block getCoreArea] xMin] / double($dbu) + $pass_channel_west}]
set start [expr {$channel_x0 + ($pass_channel_width - [llength $pass_in] * $pitch) / 2}]
foreach track [[$block findTrackGrid $m5] getGridX] {
    if {$track >= $start * $dbu} {
        set start [expr {$track / double($dbu)}]
        break
    }
}
set index 0
foreach in $pass_in out $pass_out {
    set x [expr {$start + $index * $pitch}]
    set layer [lindex $pin_layers_north_south [expr {$index % 2}]]
    place_pin -pin_name $in -layer $layer -location [list $x $die_y0] -force_to_die_boundary
    place_pin -pin_name $out -layer $layer -location [list $x $die_y1] -force_to_die_boundary
    incr index
}

# Check that every port is placed
set placed [llength [concat $west $east $pass_in $pass_out]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pins: placed $placed of $ports ports"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}
puts "pins: $ports ports placed, [llength $west] west, [llength $east] east, [llength $pass_in] south, [llength $pass_out] north"
