# Power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add the straps of one layer from a settings entry
proc add_straps {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_straps core M7 $m7_strap
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# Define the memory grids
# The memories' supply pins are thin M4 bars across their whole width. The core's M5 straps cross a payload macro only
# once or twice a net, which left most of the block's drop in the bars and their few vias, so the memories get M5
# straps of their own at a finer pitch, each joined to every bar below and to the core's M6 straps above.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_straps memories M5 $memory_m5_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Clear the M7 straps from the pass-through channel
# The channel's 544 vertical wires take half of its M7 tracks, and the straps there left global routing one track
# short. The M6 straps cross the channel and reach M7 straps on both sides of it, so no cell there loses its supply.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_x0 [expr {round(([[$block getCoreArea] xMin] / double($dbu) + $pass_channel_west) * $dbu)}]
set channel_x1 [expr {$channel_x0 + round($pass_channel_width * $dbu)}]
set cleared 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < $channel_x0 || [$box xMax] > $channel_x1} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"M7" ni $layers} continue
            odb::dbSBox_destroy $box
            incr cleared
        }
    }
}
puts "power grid: $cleared M7 strap and via shapes cleared from the pass-through channel"
