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
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 stand closer than the cut spacing rules allow, so give them a wider pitch.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_upper
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_upper

# Define the memory grids
# The memories' supply pins are M4 bars across their whole width, so the core's M5 straps that cross them take vias down.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
