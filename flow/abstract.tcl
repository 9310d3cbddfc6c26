# LEF abstract of the final block

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)

read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Mark the ports of clock nets as clock pins
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $bterm setSigType CLOCK
        puts "abstract: [$bterm getName] is a clock pin"
    }
}

# Rectangle helpers
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc clip {a b} {
    list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
        [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]
}

proc subtract {rect cutters} {
    set pieces [list $rect]
    foreach cutter $cutters {
        lassign $cutter cx0 cy0 cx1 cy1
        set remaining {}
        foreach piece $pieces {
            if {![overlaps $piece $cutter]} {
                lappend remaining $piece
                continue
            }
            lassign $piece x0 y0 x1 y1
            if {$x0 < $cx0} { lappend remaining [list $x0 $y0 $cx0 $y1] }
            if {$cx1 < $x1} { lappend remaining [list $cx1 $y0 $x1 $y1] }
            set middle_x0 [expr {max($x0, $cx0)}]
            set middle_x1 [expr {min($x1, $cx1)}]
            if {$y0 < $cy0} { lappend remaining [list $middle_x0 $y0 $middle_x1 $cy0] }
            if {$cy1 < $y1} { lappend remaining [list $middle_x0 $cy1 $middle_x1 $y1] }
        }
        set pieces $remaining
    }
    return $pieces
}

proc die_edge {rect die_box} {
    lassign $rect x0 y0 x1 y1
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    if {$x0 == $die_x0} { return west }
    if {$x1 == $die_x1} { return east }
    if {$y0 == $die_y0} { return south }
    if {$y1 == $die_y1} { return north }
    return ""
}

# Collect the pin boxes by layer, signal pins by the die edge they touch
array set signal_pins {}
array set pin_boxes {}
array set supply_boxes {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$supply} {
                lappend supply_boxes($layer) $rect
                continue
            }
            set edge [die_edge $rect $die_box]
            if {$edge eq ""} {
                error "abstract: pin [$bterm getName] on $layer touches no die edge"
            }
            lappend signal_pins($layer,$edge) $rect
            lappend pin_boxes([[$bterm getNet] getName],$layer) [list $bpin $rect]
        }
    }
}
set supply_layers [array names supply_boxes]

# Merge overlapping spans along one edge
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

# Spans of [low, high] that the open spans leave covered
proc covered_spans {low high open_spans} {
    set covered {}
    set from $low
    foreach span $open_spans {
        lassign $span open_low open_high
        if {$open_low > $from} {
            lappend covered [list $from [expr {min($open_low, $high)}]]
        }
        set from [expr {max($from, $open_high)}]
    }
    if {$from < $high} {
        lappend covered [list $from $high]
    }
    return $covered
}

# Open a band at each signal pin, from the die edge to two tracks past the pin and two tracks to each side
# This kit counts an obstruction as wide metal (USEMINSPACING OBS OFF), so a wire must keep 0.072 um from it, more
# than one track leaves on M4 and M5. The block's own metal in a band is written out shape by shape further down.
proc open_bands {layer_name die_box} {
    upvar signal_pins signal_pins depth depth
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set clearance [expr {2 * [$layer getPitch]}]
    set edges [lmap edge {west east south north} {
        expr {[info exists signal_pins($layer_name,$edge)] ? $edge : [continue]}
    }]
    if {[lsearch -regexp $edges {west|east}] >= 0 && [lsearch -regexp $edges {south|north}] >= 0} {
        error "abstract: $layer_name has pins on two adjoining edges, which the bands do not handle"
    }
    foreach edge {west east south north} {
        set depth($layer_name,$edge) 0
    }
    set bands {}
    foreach edge $edges {
        set spans {}
        foreach rect $signal_pins($layer_name,$edge) {
            lassign $rect x0 y0 x1 y1
            switch $edge {
                west { set reach [expr {$x1 - $die_x0}]; set low $y0; set high $y1 }
                east { set reach [expr {$die_x1 - $x0}]; set low $y0; set high $y1 }
                south { set reach [expr {$y1 - $die_y0}]; set low $x0; set high $x1 }
                north { set reach [expr {$die_y1 - $y0}]; set low $x0; set high $x1 }
            }
            set depth($layer_name,$edge) [expr {max($depth($layer_name,$edge), $reach + $clearance)}]
            lappend spans [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
        }
        set band_depth $depth($layer_name,$edge)
        foreach span [merge_spans $spans] {
            lassign $span low high
            switch $edge {
                west { lappend bands [list $die_x0 $low [expr {$die_x0 + $band_depth}] $high] }
                east { lappend bands [list [expr {$die_x1 - $band_depth}] $low $die_x1 $high] }
                south { lappend bands [list $low $die_y0 $high [expr {$die_y0 + $band_depth}]] }
                north { lappend bands [list $low [expr {$die_y1 - $band_depth}] $high $die_y1] }
            }
        }
    }
    puts "abstract: $layer_name has [llength $bands] open bands for [join [lmap edge $edges {format {%d %s pins} [llength $signal_pins($layer_name,$edge)] $edge}] {, }]"
    return $bands
}

array set depth {}
array set bands {}
set pin_layers [lsort -unique [lmap key [array names signal_pins] {lindex [split $key ,] 0}]]
foreach layer_name $pin_layers {
    set bands($layer_name) [open_bands $layer_name $die_box]
}

# Find the strips along the die edges that hold each layer's bands
lassign $die_box die_x0 die_y0 die_x1 die_y1
array set zones {}
foreach layer_name $pin_layers {
    set zones($layer_name) [list \
        [list $die_x0 $die_y0 [expr {$die_x0 + $depth($layer_name,west)}] $die_y1] \
        [list [expr {$die_x1 - $depth($layer_name,east)}] $die_y0 $die_x1 $die_y1] \
        [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $depth($layer_name,south)}]] \
        [list $die_x0 [expr {$die_y1 - $depth($layer_name,north)}] $die_x1 $die_y1]]
}

# Collect the block's metal in the bands and on the supply layers, vias included
proc record_shape {net_name layer_name rect} {
    upvar #0 supply_layers supply_layers zones zones bands bands supply_metal supply_metal band_metal band_metal
    if {$layer_name in $supply_layers} {
        lappend supply_metal($layer_name) $rect
    } elseif {[info exists zones($layer_name)]} {
        if {![llength [lmap zone $zones($layer_name) {expr {[overlaps $rect $zone] ? 1 : [continue]}}]]} {
            return
        }
        foreach band $bands($layer_name) {
            if {[overlaps $rect $band]} {
                lappend band_metal($layer_name) [list $net_name [clip $rect $band]]
            }
        }
    }
}

proc record_via {net_name via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            record_shape $net_name [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
}

array set supply_metal {}
array set band_metal {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                record_via $net_name $via {*}[$sbox getViaXY]
            } else {
                record_shape $net_name [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            record_via $net_name $via {*}[$shape getViaXY]
        } else {
            record_shape $net_name [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# Refuse a macro in a band or with shapes on the supply layers, which only its outline could stand for
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    set outline [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    foreach layer_name $pin_layers {
        foreach band $bands($layer_name) {
            if {[overlaps $outline $band]} {
                error "abstract: macro [$inst getName] reaches into an open band of $layer_name"
            }
        }
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $supply_layers} {
            error "abstract: macro [$inst getName] has shapes on [[$box getTechLayer] getName]"
        }
    }
}

# Sort the metal in the bands
# A pin's own wire on the pin's layer joins the pin, so that a chip wire can land on it without meeting an
# obstruction at the pin's end. Every other shape is an obstruction of its own size, so that the chip's router
# keeps the narrow-metal spacing from it and not the 0.072 um of a wide one.
array set band_obstructions {}
set pin_shapes 0
foreach layer_name $pin_layers {
    set band_obstructions($layer_name) {}
    if {![info exists band_metal($layer_name)]} {
        continue
    }
    foreach item [lsort -unique $band_metal($layer_name)] {
        lassign $item net_name rect
        if {![info exists pin_boxes($net_name,$layer_name)]} {
            lappend band_obstructions($layer_name) $rect
            continue
        }
        set own [lmap pin $pin_boxes($net_name,$layer_name) {lindex $pin 1}]
        set bpin [lindex $pin_boxes($net_name,$layer_name) 0 0]
        foreach piece [subtract $rect $own] {
            odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$piece
            incr pin_shapes
        }
    }
    set band_obstructions($layer_name) [lsort -unique $band_obstructions($layer_name)]
    puts "abstract: $layer_name bands hold [llength $band_obstructions($layer_name)] obstructions of other nets' metal"
}
puts "abstract: $pin_shapes shapes of the pins' own wires added to their pins"

# Block the supply layers only where the block has metal outside its supply pins
proc inside_any {rect boxes} {
    lassign $rect x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
            return 1
        }
    }
    return 0
}

proc supply_layer_obstructions {layer_name} {
    upvar #0 supply_metal supply_metal supply_boxes supply_boxes
    set rects {}
    set shapes 0
    if {[info exists supply_metal($layer_name)]} {
        foreach rect [lsort -unique $supply_metal($layer_name)] {
            incr shapes
            if {![inside_any $rect $supply_boxes($layer_name)]} {
                lappend rects $rect
            }
        }
    }
    puts "abstract: $layer_name holds $shapes metal shapes, [llength $rects] of them outside the supply pins"
    return $rects
}

# Cover a signal pin layer outside its bands
proc outside_bands {layer_name die_box} {
    upvar #0 depth depth bands bands
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    foreach edge {west east south north} {
        set reach($edge) $depth($layer_name,$edge)
    }
    set rects {}
    if {$reach(south) || $reach(north)} {
        lappend rects [list $die_x0 [expr {$die_y0 + $reach(south)}] $die_x1 [expr {$die_y1 - $reach(north)}]]
        foreach edge {south north} {
            set y0 [expr {$edge eq "south" ? $die_y0 : $die_y1 - $reach(north)}]
            set y1 [expr {$edge eq "south" ? $die_y0 + $reach(south) : $die_y1}]
            set spans [lmap band $bands($layer_name) {
                expr {[lindex $band 1] == $y0 && [lindex $band 3] == $y1 ? [list [lindex $band 0] [lindex $band 2]] : [continue]}
            }]
            foreach span [covered_spans $die_x0 $die_x1 $spans] {
                lappend rects [list [lindex $span 0] $y0 [lindex $span 1] $y1]
            }
        }
    } else {
        lappend rects [list [expr {$die_x0 + $reach(west)}] $die_y0 [expr {$die_x1 - $reach(east)}] $die_y1]
        foreach edge {west east} {
            set x0 [expr {$edge eq "west" ? $die_x0 : $die_x1 - $reach(east)}]
            set x1 [expr {$edge eq "west" ? $die_x0 + $reach(west) : $die_x1}]
            set spans [lmap band $bands($layer_name) {
                expr {[lindex $band 0] == $x0 && [lindex $band 2] == $x1 ? [list [lindex $band 1] [lindex $band 3]] : [continue]}
            }]
            foreach span [covered_spans $die_y0 $die_y1 $spans] {
                lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
            }
        }
    }
    return [lmap rect $rects {expr {[lindex $rect 0] < [lindex $rect 2] && [lindex $rect 1] < [lindex $rect 3] ? $rect : [continue]}}]
}

# Write pins and supply pins, each used layer blocked over the die for now
set written $views_dir/$top.written.lef
write_abstract_lef -bloat_occupied_layers $written
set handle [open $written r]
set text [read $handle]
close $handle
file delete $written

# Rebuild the obstructions layer by layer in the writer's order
# Layers without pins, the lower metals and the implants, keep the writer's whole-die obstruction.
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "abstract: the written abstract has no OBS section"
}
set written_obstructions [string range $text {*}$section]
set obstructions "\n  OBS\n"
set layer_name ""
foreach line [split $written_obstructions \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        if {$layer_name in $pin_layers} {
            set rects [concat [outside_bands $layer_name $die_box] $band_obstructions($layer_name)]
        } elseif {$layer_name in $supply_layers} {
            set rects [supply_layer_obstructions $layer_name]
        } else {
            append obstructions "$line\n"
            continue
        }
        if {[llength $rects]} {
            append obstructions "    LAYER $layer_name ;\n"
        }
        foreach rect $rects {
            append obstructions "     RECT  [join [lmap value $rect {expr {$value / double($dbu)}}] { }] ;\n"
        }
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RECT\s} $line]} {
        append obstructions "$line\n"
    }
}
append obstructions "  END\n"
set text [string replace $text {*}$section $obstructions]

# Allow R0 only
# Mirrored, the pins can't all sit on the kit's tracks wherever the copy is placed. About the y axis the M5 pins need x
# at a multiple of 48 nm and the M7 pins at 40 nm over a multiple of 64 nm, and about the x axis the M4 and M6 pins
# clash the same way.
regsub -all {\n\s*SYMMETRY[^;]*;} $text {} text

# Put the view's own title in place of the writer's header
regsub {^(#[^\n]*\n)*} $text "# Abstract of $top, written by flow/abstract.tcl from the final database, for orientation R0 only\n" text
set handle [open $views_dir/$top.lef w]
puts -nonewline $handle $text
close $handle
puts "abstract: wrote $views_dir/$top.lef"
