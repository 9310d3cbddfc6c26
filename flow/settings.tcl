# Layout settings by stage

# Kit
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
# The platform's bars, and flops without a scan twin of the same polarity
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin 2.16
set tap_distance 25

# Macros
set macro_halo 1.0
set macro_grid 0.048
set bank_pair_channel 7.0
set payload_west_offset 15.0

# Pins
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5 M7}
set pin_edge_margin 2.0
set pass_channel_west 40.0
set pass_channel_width 30.0
set pass_region_density 0.5

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
# M6 straps are as wide as the V6 arrays of the M6 to M9 stacks need.
set m6_strap {width 0.544 spacing 0.192 pitch 10.8 offset 0.513}
# M8 pairs sit midway between the M6 pairs, so that no M6 to M9 via stack meets an M8 strap of the other net.
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.153}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set supply_pin_layers {M8 M9}
set top_supply_layer M9
set cut_pitch_upper 0.114

# Routing
# Signals may use M1 to M7, but M1 holds only cell pins and rails, so the router starts on M2.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Placement
set place_density_margin 0.10

# Scan
set scan_chains_core 15
set scan_chains_fabric 1
set scan_strip_width 10.0
