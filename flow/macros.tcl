# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Snap toward the core's inside so that the macro pins land on M4 tracks
proc snap_up {value} {
    expr {ceil($value / $::macro_grid - 1e-6) * $::macro_grid}
}
proc snap_down {value} {
    expr {floor($value / $::macro_grid + 1e-6) * $::macro_grid}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Place the tile banks in the east band
# Bank b is the pair 2b (bits 63:0, mirrored so its pins face east) and 2b+1 (pins facing west) around one channel.
# Banks 0 and 1 form the north row and banks 2 and 3 the south row, with bank 0 and 2 in the west column.
lassign [master_size fakeram_256x64] bank_width bank_height
set right_offset [snap_up [expr {$bank_width + $bank_pair_channel}]]
set column_pitch [snap_up [expr {$right_offset + $bank_width + $bank_column_gap}]]
set east_band_x [snap_down [expr {$core_x1 - $column_pitch - $right_offset - $bank_width}]]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp {^u_tile_regfile\.u_sram_([0-7])\.u_macro$} $name -> index]} {
        error "macros: $name is not a tile bank macro"
    }
    set bank [expr {$index / 2}]
    set column [expr {$bank % 2}]
    set half [expr {$index % 2}]
    set x [expr {$east_band_x + $column * $column_pitch + $half * $right_offset}]
    if {$bank < 2} {
        set y [snap_down [expr {$core_y1 - $bank_height}]]
    } else {
        set y [snap_up $core_y0]
    }
    set orientation [expr {$half == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr placed
}
if {$placed != 8} {
    error "macros: found $placed tile bank macros, not 8"
}

# Place the payload queue in the west band
# The four macros stand in one column, lane 0 (0 and 1) to the north, all mirrored so that their pins face east.
lassign [master_size fakeregfile_64x64] payload_width payload_height
set gap [expr {($core_y1 - $core_y0 - 4 * $payload_height) / 5.0}]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set name [$inst getName]
    if {![regexp {^u_payload_queue\.u_sram_([0-3])\.u_macro$} $name -> index]} {
        error "macros: $name is not a payload macro"
    }
    set x [snap_up [expr {$core_x0 + $payload_west_offset}]]
    set y [snap_down [expr {$core_y1 - ($index + 1) * ($gap + $payload_height)}]]
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    incr placed
}
if {$placed != 4} {
    error "macros: found $placed payload macros, not 4"
}

# Keep cells off the macro edges
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}
check_macros
