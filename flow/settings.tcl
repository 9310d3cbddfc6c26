# Layout settings by stage

# Kit
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
# The platform's bars, and flops without a scan twin of the same polarity
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
# Placement takes no SLVT, so that repair swaps to it only from the clock tree on, at the ends that miss with the tree
# built. Under ideal clocks the placer's repair took 4,691 SLVT cells, most on paths that later kept 50 ps.
set place_dont_use_cells [concat $dont_use_cells {*_ASAP7_75t_SL}]

# Floorplan
# The die is the block's slot in the chip floorplan, which every grade keeps. It was sized at the first grade for 52%
# utilization at a 1.5 aspect, which the layout check still holds the floorplan to.
set die_size {223.992 149.310}
set core_utilization 0.52
set die_aspect 1.5
set core_margin 2.16
set tap_distance 25

# Macros
set macro_halo 1.0
set macro_grid 0.048
set bank_pair_channel 7.0
# The two bank columns stand back to back, as far apart as their two keep-outs, so that their M4 obstructions keep the
# router's spacing.
set bank_column_gap 2.0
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
set memory_m5_strap {width 0.12 spacing 0.96 pitch 2.16 offset 0.48}
# M6 straps are as wide as the V6 arrays to the M7 straps need. At half the M7 pitch, each memory's M5 straps reach
# M6 every 5.4 um, which shortens the M5 and M7 runs that carried most of a payload memory's drop.
set m6_strap {width 0.544 spacing 0.192 pitch 5.4 offset 0.513}
# M7 straps lie under the M9 straps, one per M9 strap and at the same pitch, at the widest M7 that the deck allows, so
# that every M6 strap reaches M8 and M9 through a strap and no via stack lands a wide pad on M7.
set m7_strap {width 0.544 spacing 2.656 pitch 10.8 offset 2.528}
# Each M8 strap lies 1.6 um beside a chip feed of its own net (VDD feeds at 5.4 um and VSS at 16.2 um plus multiples of
# 21.6 um from the die's lower edge), so the feed current runs only a short way along the M9 strap.
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 1.64}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set supply_pin_layers {M8 M9}
set top_supply_layer M9
# The default via arrays above M6 stand closer than the deck's cut spacing allows, so each gets a wider pitch.
set cut_pitch_v6 0.08
set cut_pitch_v7 0.08
set cut_pitch_v8 0.114

# Routing
# Signals may use M1 to M7, but M1 holds only cell pins and rails, so the router starts on M2.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
# M2 keeps the platform's 25% of its tracks in hand for pin access. The upper layers keep 10%, because the vertical
# wires into the north pass-through fence crowd its lower edge, and the die is under 30% used elsewhere.
set route_adjustments {M2 0.25 M3-M7 0.10}
set route_congestion_iterations 100
set route_iterations 64
# Global routing stops the flow when setup misses by more than the repair on global routes is asked to close.
set route_setup_floor 40
# The electrical repair on the global routes keeps slews this many percent under their limits, for the change from
# global to detailed routes.
set route_slew_margin 10
# Each threshold flavour in the rows needs decoupling and filler cells of its own implant.
set decap_cells {}
set filler_cells {}
foreach flavour [string map {SLVT SL LVT L RVT R} $::env(VT_FLAVORS)] {
    foreach size {10 6 4 2 1} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Placement
set place_density_margin 0.10

# Clock tree
# Clock wires are estimated as M5, whose resistance is well under the platform's blend for clock nets.
set clock_estimate_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_max_skew 40
set clock_max_slew 60
set memory_clock_pins {clk wclk rclk}
set clock_memory_buffer BUFx12_ASAP7_75t_L
# A memory whose writers have no clock gate is fed one stage ahead of the nearest leaf buffer.
set memory_clock_lead_stages 1
# Input port registers are asked ahead of the tree. An input's minimum delay counts from the early arrival at the
# register nearest the mean, and its register takes the late arrival, so the 5% derates on two clock paths that share
# only the root cost about a tenth of the latency. The pass-through's fence has no room for hold buffers, so its
# registers are asked most. The load return is asked nothing: 4,096 of its 4,129 registers lie behind the landing
# buffer's 32 entry gates at the edge farthest from the clock pin, and asking them ahead lengthened the whole tree and
# moved hold misses onto the landing buffer's outputs. Its inputs take their hold delay behind the port buffer, where
# one buffer serves all 32 entries of a bit.
set port_register_leads {pass_in_* -60 rename_* -30}
# An input register clocked further ahead of the mean than this, in ps at slow on placement wires, gets a later leaf
set port_register_lead_limit 50
set clock_delay_buffer BUFx12_ASAP7_75t_L
# Hold misses count as clock skew where the capture clock is later than the launch clock by more than this
set clock_max_skew_hold 10
set scan_enable_fanout 64

# Ports
set port_buffer BUFx2_ASAP7_75t_R
# Each input's port buffer stands this close to its pin, in um along x and y
set port_buffer_reach 10

# Timing repair
set setup_margin 10
# The clock tree and global route stages repair hold to this margin, 3 ps above the 5 ps that the block must keep.
# The routed layout's repair aims higher again (eco_hold_margin), because sign-off read port hold at FF up to 3.4 ps
# lower than the flow's own timing (run S8).
set hold_margin 8
# The routed layout's repair mends only the ends that miss, and with both corners loaded its reference register for the
# port budgets differs from the one that sign-off picks at FF alone, which read 3.4 ps less hold at an input (run S8).
# It aims 4 ps further to keep sign-off at 8 ps or more.
set eco_hold_margin 12
# The routed layout's slews are judged and repaired 5% under the kit's 320 ps limit, because sign-off read a scan
# input at 320.2 ps where the stage read it under the limit (run S7).
set eco_max_slew 304
# A sized-up register returns to the smallest size where its paths keep this much setup slack on global routes
set register_downsize_margin 45

# Scan
set scan_chains_core 15
set scan_chains_fabric 1
set scan_strip_width 10.0
