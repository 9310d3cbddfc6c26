# Byte-lane register writes on the release 1.2 layout

set stage_input $::env(ECO_BASE_DIR)/6_final.odb
set stage_parasitics $::env(ECO_BASE_DIR)/6_final.spef
set clock_tree_built 1
source flow/corners.tcl
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set physical_only [concat [list $tap_master] $decap_cells $filler_cells]
set eco_prefix eco_byte_writes
# Cell of the flow's own hold buffers
set hold_buffer BUFx2_ASAP7_75t_R

# Find objects of the base layout
proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name in the libraries"
    }
    return $master
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$name is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

# Register of the AHB block by its RTL name, whatever suffix synthesis gave it
# The database keeps the escapes of bus brackets in instance names, so they are dropped before comparing.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[string first "u_ahb_registers.$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named u_ahb_registers.$name"
    }
    return [lindex $found 0]
}

# Net on the far side of any buffers in front of a pin
proc net_behind_buffers {net} {
    while {[regexp {^BUF} [master_of [driver $net]]]} {
        set net [pin_net [[driver $net] getInst] A]
    }
    return $net
}

# Make a cell and connect its pins, given as pin and net pairs
proc add_cell {name master_name connections} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name"
    }
    foreach {pin_name net} $connections {
        [pin $inst $pin_name] connect $net
    }
    lappend ::added_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: cannot make net $name"
    }
    return $net
}

# Move a pin to another net
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Give a net's driver a new net, so that a new cell can drive the old one and its loads keep their wires
proc new_net_for_driver {net name} {
    set new [add_net $name]
    move_pin [driver $net] $new
    return $new
}

# Record master, place and pin nets of every logic cell
proc cell_states {} {
    global physical_only
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $physical_only} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list $master [$inst getOrigin] [$inst getOrient] $nets]
    }
    return $states
}

# Measure the layout at both corners on extracted wires
proc measure {name} {
    global flow_dir platform_dir reports
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/$name.spef
    }
    report_corners $name
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_wns_$corner [worst_slack -corner $corner -max]
        dict set figures hold_wns_$corner [worst_slack -corner $corner -min]
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

set added_cells {}
set cells_before [cell_states]
set_max_transition $eco_max_slew [current_design]
set before [measure ${eco_prefix}_input]

# Find the registers and nets that the change uses
set write_register [register data_phase_write]
set fabric_clock [pin_net $write_register CLK]
set scan_enable [pin_net $write_register SE]
set write_next [net_behind_buffers [pin_net $write_register D]]
set write_qn [pin_net $write_register QN]
set word_qn {}
foreach bit {0 1 2 3 4 5} {
    lappend word_qn [pin_net [register data_phase_word\[$bit\]] QN]
}

# Data input behind a port's buffer
proc port_data {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set buffers [loads [$bterm getNet]]
    if {[llength $buffers] != 1 || [master_of [lindex $buffers 0]] ne $::port_buffer} {
        error "eco: $port does not drive one port buffer"
    }
    pin_net [[lindex $buffers 0] getInst] Y
}

# Find each latency bit's reset gate, an AND2 or OR2 of the hwdata bit and the reset ahead of the flop's hold buffer
set latency_gates {}
set reset_low ""
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register latency\[$bit\]]
    set gate_inst [[driver [net_behind_buffers [pin_net $flop D]]] getInst]
    set kind [[$gate_inst getMaster] getName]
    set data [port_data ahb_hwdata\[$bit\]]
    if {![regexp {^(AND2|OR2)x} $kind] || $data ni [list [pin_net $gate_inst A] [pin_net $gate_inst B]]} {
        error "eco: latency\[$bit\] is not set by a reset gate of its hwdata bit"
    }
    if {[regexp {^AND2} $kind]} {
        set reset_low [expr {[pin_net $gate_inst A] eq $data ? [pin_net $gate_inst B] : [pin_net $gate_inst A]}]
    }
    dict set latency_gates $bit [list $flop $gate_inst]
}
if {$reset_low eq ""} {
    error "eco: no latency bit resets to 0, so the reset's low level was not found"
}

# Whether a net reaches a pin within some levels of logic
proc reaches {net target levels} {
    set nets [list $net]
    for {set level 0} {$level <= $levels} {incr level} {
        set next {}
        foreach current $nets {
            foreach load [loads $current] {
                if {$load eq $target} {
                    return 1
                }
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return 0
}

# Find the write decodes of CONTROL and STATUS among the gates on data_phase_write
# The CONTROL decode is an OR of the inverted terms, so it is low to write; the STATUS decode is high to write.
set control_write_low ""
set status_write ""
foreach load [loads $write_qn] {
    set output [pin_net [$load getInst] Y]
    if {[reaches $output [pin [register interrupt_enable\[0\]] D] 3]} {
        lappend control_write_low $output
    } elseif {[reaches $output [pin [register late] D] 4]} {
        lappend status_write $output
    }
}
if {[llength $control_write_low] != 1 || [llength $status_write] != 1} {
    error "eco: found [llength $control_write_low] CONTROL and [llength $status_write] STATUS write decodes"
}
puts "eco: CONTROL decode [$control_write_low getName], STATUS decode [$status_write getName]"

# Find the read data nets of bits 0 and 1 ahead of their output buffers
set read_data {}
foreach bit {0 1} {
    lappend read_data [pin_net [[driver [[$block findBTerm ahb_hrdata\[$bit\]] getNet]] getInst] A]
}

# Open an incremental global route over the edits
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# Buffer the new address and size inputs at their pins
set port_inputs {}
foreach port {ahb_haddr[0] ahb_haddr[1] ahb_hsize[0] ahb_hsize[1] ahb_hsize[2]} {
    set bterm [$block findBTerm $port]
    if {[llength [loads [$bterm getNet]]]} {
        error "eco: $port is already read"
    }
    set stem [string map {[ _ ] {}} $port]
    set net [add_net ${eco_prefix}_${stem}]
    add_cell ${eco_prefix}_input_${stem} $port_buffer [list A [$bterm getNet] Y $net]
    dict set port_inputs $port $net
}
set address0 [dict get $port_inputs ahb_haddr\[0\]]
set address1 [dict get $port_inputs ahb_haddr\[1\]]
set size0 [dict get $port_inputs ahb_hsize\[0\]]
set size1 [dict get $port_inputs ahb_hsize\[1\]]
set size2 [dict get $port_inputs ahb_hsize\[2\]]

# Decode the byte lanes of a write in the address phase
# A lane is selected by a byte at its address, a halfword at the lane pair's address or a word at 0. Sizes over a
# word and misaligned transfers select none, so they write nothing.
proc gate {name master_name connections} {
    set net [add_net ${::eco_prefix}_$name]
    add_cell ${::eco_prefix}_${name}_gate $master_name [concat $connections [list Y $net]]
    return $net
}
set address0_low [gate address0_low INVx1_ASAP7_75t_R [list A $address0]]
set address1_low [gate address1_low INVx1_ASAP7_75t_R [list A $address1]]
set size0_low [gate size0_low INVx1_ASAP7_75t_R [list A $size0]]
set size2_low [gate size2_low INVx1_ASAP7_75t_R [list A $size2]]
set size_under_2 [gate size_under_2 NOR2x1_ASAP7_75t_R [list A $size2 B $size1]]
set byte_at {}
lappend byte_at [gate byte_at_0 NOR2x1_ASAP7_75t_R [list A $address1 B $address0]]
lappend byte_at [gate byte_at_1 NOR2x1_ASAP7_75t_R [list A $address1 B $address0_low]]
lappend byte_at [gate byte_at_2 NOR2x1_ASAP7_75t_R [list A $address1_low B $address0]]
lappend byte_at [gate byte_at_3 AND2x2_ASAP7_75t_R [list A $address1 B $address0]]
set byte_write [gate byte_write AND3x1_ASAP7_75t_R [list A $write_next B $size_under_2 C $size0_low]]
set half_write [gate half_write AND4x1_ASAP7_75t_R [list A $write_next B $size_under_2 C $size0 D $address0_low]]
set word_write [gate word_write AND5x1_ASAP7_75t_R \
    [list A $write_next B $size2_low C $size1 D $size0_low E [lindex $byte_at 0]]]
set lane_next {}
foreach lane {0 1 2 3} half_address [list $address1_low $address1_low $address1 $address1] {
    lappend lane_next [gate lane_next_$lane AO221x1_ASAP7_75t_R [list A1 [lindex $byte_at $lane] A2 $byte_write \
        B1 $half_address B2 $half_write C $word_write]]
}

# Add the lane registers to the fabric clock and its scan chain ahead of data_phase_write
# Their names keep the escaped brackets of the synthesized registers, as the DEF and netlist readers expect.
set chain_in [pin_net $write_register SI]
set lane_qn {}
for {set lane 0} {$lane < 4} {incr lane} {
    set qn [add_net ${eco_prefix}_lane_qn_$lane]
    add_cell "u_ahb_registers.data_phase_lanes\\\[$lane\\\]\$_SDFF_PP0_" [[$write_register getMaster] getName] [list \
        CLK $fabric_clock D [lindex $lane_next $lane] SE $scan_enable SI $chain_in QN $qn]
    lappend lane_qn $qn
    set chain_in $qn
}
move_pin [pin $write_register SI] $chain_in

# Select, for each byte of LATENCY, the written or the held value
# Each reset gate becomes its inverse, and an AOI22 picks its output or the flop's QN, so the flop takes the written
# byte, or its reset value, where the lane or the reset is high, and keeps its value elsewhere.
set take_new {}
set keep_old {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend take_new [gate take_new_$lane NAND2x1_ASAP7_75t_R [list A $reset_low B [lindex $lane_qn $lane]]]
    lappend keep_old [gate keep_old_$lane AND2x2_ASAP7_75t_R [list A $reset_low B [lindex $lane_qn $lane]]]
}
set swapped_cells {}
dict for {bit found} $latency_gates {
    lassign $found flop gate_inst
    set lane [expr {$bit / 8}]
    set inverse [expr {[regexp {^AND2} [[$gate_inst getMaster] getName]] ? "NAND2x1_ASAP7_75t_R" : "NOR2x1_ASAP7_75t_R"}]
    lappend swapped_cells [list [$gate_inst getName] [[$gate_inst getMaster] getName] $inverse]
    if {![replace_cell [$gate_inst getName] $inverse]} {
        error "eco: cannot change [$gate_inst getName] to $inverse"
    }
    set merged [pin_net $gate_inst Y]
    set written_low [new_net_for_driver $merged ${eco_prefix}_latency_written_low_$bit]
    add_cell ${eco_prefix}_latency_select_${bit}_gate AOI22x1_ASAP7_75t_R [list A1 [lindex $take_new $lane] \
        A2 $written_low B1 [lindex $keep_old $lane] B2 [pin_net $flop QN] Y $merged]
}

# Qualify the CONTROL and STATUS writes with lane 0
set control_any_lane [new_net_for_driver $control_write_low ${eco_prefix}_control_write_low_any_lane]
add_cell ${eco_prefix}_control_write_low_gate OR2x2_ASAP7_75t_R [list A $control_any_lane B [lindex $lane_qn 0] \
    Y $control_write_low]
set lane0 [gate lane_0 INVx1_ASAP7_75t_R [list A [lindex $lane_qn 0]]]
set status_any_lane [new_net_for_driver $status_write ${eco_prefix}_status_write_any_lane]
add_cell ${eco_prefix}_status_write_gate AND2x2_ASAP7_75t_R [list A $status_any_lane B $lane0 Y $status_write]

# Read the new ID, 0x4D495132, where the data phase word is 0
# Bit 0 is cleared and bit 1 set there, ahead of the read data's output buffers.
set word_low_a [gate word_low_a NAND3x1_ASAP7_75t_R [list A [lindex $word_qn 0] B [lindex $word_qn 1] C [lindex $word_qn 2]]]
set word_low_b [gate word_low_b NAND3x1_ASAP7_75t_R [list A [lindex $word_qn 3] B [lindex $word_qn 4] C [lindex $word_qn 5]]]
set read0 [new_net_for_driver [lindex $read_data 0] ${eco_prefix}_read_data_0_old]
add_cell ${eco_prefix}_read_data_0_gate OA21x2_ASAP7_75t_R [list A1 $word_low_a A2 $word_low_b B $read0 \
    Y [lindex $read_data 0]]
set id_word [gate id_word NOR2x1_ASAP7_75t_R [list A $word_low_a B $word_low_b]]
set read1 [new_net_for_driver [lindex $read_data 1] ${eco_prefix}_read_data_1_old]
add_cell ${eco_prefix}_read_data_1_gate OR2x2_ASAP7_75t_R [list A $read1 B $id_word Y [lindex $read_data 1]]
puts "eco: [llength $added_cells] cells added, [llength $swapped_cells] reset gates changed to their inverse"

# Clear the decoupling and filler cells around the AHB registers
# The new cells go into the sites that these held, and the rows are filled again after routing.
set window_margin 3.0
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match u_ahb_registers.* [$inst getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
foreach port [dict keys $port_inputs] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {round($window_margin * $dbu)}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set cleared 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [concat $decap_cells $filler_cells]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 2] &&
            [$box yMax] > [lindex $window 1] && [$box yMin] < [lindex $window 3]} {
        odb::dbInst_destroy $inst
        incr cleared
    }
}
puts [format "eco: %d decoupling and filler cells cleared from %.1f %.1f to %.1f %.1f um" $cleared \
    {*}[lmap value $window {expr {$value / double($dbu)}}]]

# Start each new cell at the middle of the placed cells that it joins
# Port buffers start at their pins; the others take two rounds, so that cells joined only to new cells follow them.
foreach port [dict keys $port_inputs] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set buffer [[driver [dict get $port_inputs $port]] getInst]
    $buffer setLocation [expr {[$box xMax] + round(2.0 * $dbu)}] [$box yMin]
    $buffer setPlacementStatus PLACED
}
for {set round 0} {$round < 2} {incr round} {
    foreach inst $added_cells {
        if {[string match ${eco_prefix}_input_* [$inst getName]]} continue
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
                set box [$other_inst getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added_cells {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] joins no placed cell"
    }
}

# Legalize the new cells around the others, which stay where they are
# Decoupling and filler cells within reach of a new cell are cleared first, to give it sites.
proc legalize_new_cells {} {
    global block dbu decap_cells filler_cells movable reports eco_prefix cleared
    set reach [expr {round(4.0 * $dbu)}]
    set boxes {}
    foreach name $movable {
        set inst [$block findInst $name]
        if {![$inst isPlaced]} {
            error "eco: $name has no place"
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [concat $decap_cells $filler_cells]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            if {[$box xMax] > [lindex $area 0] && [$box xMin] < [lindex $area 2] &&
                    [$box yMax] > [lindex $area 1] && [$box yMin] < [lindex $area 3]} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -report_file_name $reports/${eco_prefix}_unplaced.rpt
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set movable [lmap inst $added_cells {$inst getName}]
legalize_new_cells

# Pad the hold misses of the routed change with a buffer at each missing register input
# The flow's hold repair also pads base ends that meet the margin narrowly, so the misses are padded here one
# buffer at a time, each beside its input, until every end meets the margin at both corners.
proc pad_hold_misses {} {
    global block dbu movable added_cells eco_hold_margin eco_prefix
    for {set pass 0} {1} {incr pass} {
        set misses {}
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
                    -group_path_count 100 -endpoint_path_count 1] {
                dict set misses [get_full_name [$path endpoint]] [$path endpoint]
            }
        }
        if {![dict size $misses]} {
            return
        }
        if {$pass == 4} {
            error "eco: hold still misses after four buffers an input: [dict keys $misses]"
        }
        dict for {pin_name pin} $misses {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::hold_buffer -load_pins $pin \
                -buffer_name ${eco_prefix}_hold -net_name ${eco_prefix}_hold_net -location $location]]
            lappend movable [$buffer getName]
            lappend added_cells $buffer
            puts "eco: hold buffer [$buffer getName] at $pin_name"
        }
    }
}

# Cells added, removed, changed in master and moved between two states, and the nets that they touch
proc changes {before after} {
    set found [dict create added {} removed {} resized {} moved {} touched {}]
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        if {$old eq $new} continue
        if {$old eq ""} {
            dict lappend found added $name
        } elseif {$new eq ""} {
            dict lappend found removed $name
        } else {
            if {[lindex $old 0] ne [lindex $new 0]} {
                dict lappend found resized $name
            }
            if {[lrange $old 1 2] ne [lrange $new 1 2]} {
                dict lappend found moved $name
            }
        }
        # Every net of a new or changed cell, and both nets of a pin that changed net
        if {[lrange $old 0 2] ne [lrange $new 0 2]} {
            foreach {pin net} [concat [lindex $old 3] [lindex $new 3]] {
                dict lappend found touched $net
            }
        } else {
            set old_nets [lindex $old 3]
            set new_nets [lindex $new 3]
            foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
                foreach nets [list $old_nets $new_nets] {
                    if {[dict exists $nets $pin]} {
                        dict lappend found touched [dict get $nets $pin]
                    }
                }
            }
        }
    }
    dict set found touched [lsort -unique [dict get $found touched]]
    return $found
}

# Route the open nets in detail with the block's layers
proc route_in_detail {} {
    global signal_layers top_signal_layer route_iterations reports eco_prefix
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
        -output_drc $reports/${eco_prefix}_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# Close the incremental global route, lay the touched nets anew and fill the cleared rows again
proc route_changes {round before} {
    global block reports eco_prefix decap_cells filler_cells rerouted
    global_route -end_incremental -congestion_report_file $reports/${eco_prefix}_congestion_$round.rpt
    set found [changes $before [cell_states]]
    puts "eco: round $round, [llength [dict get $found added]] cells added,\
        [llength [dict get $found removed]] removed, [llength [dict get $found resized]] changed in master,\
        [llength [dict get $found moved]] moved"
    if {[llength [dict get $found removed]] || [llength [dict get $found moved]]} {
        error "eco: base cells were removed or moved: [concat [dict get $found removed] [dict get $found moved]]"
    }

    # Destroy the wires of the touched nets
    set destroyed 0
    foreach name [dict get $found touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set rerouted $name 1
        incr destroyed
    }
    puts "eco: round $round, wires of $destroyed touched nets destroyed"

    # Fill and route
    filler_placement -prefix ECO_FILLER_${round}_ [concat $decap_cells $filler_cells]
    global_connect
    check_placement -verbose
    route_in_detail
    set antenna_violations [check_antennas -report_file $reports/${eco_prefix}_antenna_$round.rpt]
    puts "eco: round $round, $antenna_violations antenna violations after detailed routing"
    if {$antenna_violations} {
        repair_antennas -jumper_only
        route_in_detail
    }
}

# Route the change
set rerouted {}
route_changes 1 $cells_before

# Pad hold on the extracted wires where the routed change misses the margin, and route once more
# The lane registers are new sinks of a fabric clock leaf, whose later arrival takes hold from the inputs of the
# leaf's other registers.
set routed [measure ${eco_prefix}_routed]
if {[dict get $routed hold_wns_slow] < $eco_hold_margin || [dict get $routed hold_wns_fast] < $eco_hold_margin} {
    set cells_routed [cell_states]
    global_route -start_incremental
    pad_hold_misses
    legalize_new_cells
    route_changes 2 $cells_routed
}

# Check the filled rows, the supplies and the wiring
global_connect
check_placement -verbose
check_macros
check_supplies
check_constrained
run_hook check_routed

# Save the final database, DEF and netlist
save_stage 6_final
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# Measure again and judge against the ECO's margins
set after [measure 6_final]
set faults {}
set channel [open $reports/${eco_prefix}_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers} {
    lappend faults "$markers router markers"
}
foreach corner {slow fast} {
    if {[dict get $after hold_wns_$corner] < $eco_hold_margin} {
        lappend faults [format "hold %.1f ps at %s" [dict get $after hold_wns_$corner] $corner]
    }
    if {[dict get $after setup_wns_$corner] < $setup_margin} {
        lappend faults [format "setup %.1f ps at %s" [dict get $after setup_wns_$corner] $corner]
    }
}
foreach key {slew capacitance fanout} {
    if {[dict get $after $key]} {
        lappend faults "[dict get $after $key] $key violators"
    }
}

# Write the ECO's record of cells, nets and figures
set cells_after [cell_states]
set found [changes $cells_before $cells_after]
set channel [open $reports/${eco_prefix}.txt w]
puts $channel [format "%-28s %12s %12s" figure before after]
foreach key {setup_wns_slow setup_wns_fast hold_wns_slow hold_wns_fast} {
    puts $channel [format "%-28s %12.1f %12.1f" $key [dict get $before $key] [dict get $after $key]]
}
foreach key {slew capacitance fanout} {
    puts $channel [format "%-28s %12d %12d" $key [dict get $before $key] [dict get $after $key]]
}
puts $channel [format "%-28s %12s %12d" "cells added" - [llength [dict get $found added]]]
puts $channel [format "%-28s %12s %12d" "cells changed in master" - [llength [dict get $found resized]]]
puts $channel [format "%-28s %12s %12d" "fill cells cleared" - $cleared]
puts $channel [format "%-28s %12s %12d" "wires destroyed and laid anew" - [dict size $rerouted]]
puts $channel "\nadded:"
foreach name [dict get $found added] {
    puts $channel "  $name [lindex [dict get $cells_after $name] 0]"
}
puts $channel "changed in master:"
foreach found $swapped_cells {
    puts $channel "  [join $found { }]"
}
close $channel
if {[llength $faults]} {
    error "eco: [join $faults {; }], see $reports/${eco_prefix}.txt"
}
puts "eco: byte-lane writes in place, see $reports/${eco_prefix}.txt"
