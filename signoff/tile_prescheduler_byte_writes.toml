# Tile prescheduler sign-off: byte-lane register writes, a functional ECO on the release 1.2 layout
include = "signoff/tile_prescheduler.limits.toml"
design = "build/eco/byte_writes/src/design.json"
# The audit of the SS timing session on the filled layout ran past an hour at the default patience
patience = 6

# Build folders of the base layout and of the ECO
[vars]
base = "build/flow"
flow = "build/eco/byte_writes/flow"

# The reference netlist is the patched RTL resynthesized
[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Release 1.2's final layout, which the ECO edits
# The ECO adds cells in the sites of cleared decoupling and filler cells and moves no base cell. Its lane registers
# are new sinks of the fabric clock's leaf that clocks data_phase_write, and take no other clock tree cell.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb_registers.data_phase_lanes*"]
reason = "the lane registers are the ECO's only new clock sinks"

[[mode]]
name = "func"
sdc = ["constraints/tile_prescheduler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_prescheduler.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Ports that the specification gives no budget in functional mode
# Resets and scan ports come from registers of the clock that samples them, so each takes half that clock's period.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# AHB-Lite inputs that the register map does not decode
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "registers are 32-bit words at offsets 0x00 to 0xFC: haddr[31:8], hburst and hprot are not decoded, and htrans[1] alone tells a transfer from IDLE and BUSY"

# AHB-Lite responses that never change
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and answers every transfer OKAY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Handshake crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "request and acknowledge of the two four-phase handshakes, each into a two-flop bit_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_latency"]
to = ["u_config_crossing.snapshot_latency"]
reason = "the held latency stays stable while the acknowledge is high, and the core loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_status"]
to = ["u_status_crossing.report_status"]
reason = "the held status stays stable while the acknowledge is high, and the fabric loads it only on the synchronized acknowledge"

# Released views, rebuilt from the final layout by make views
[[rebuilt]]
committed = "views/byte_writes/tile_prescheduler.lef"
built = "$flow/views/tile_prescheduler.lef"

[[rebuilt]]
committed = "views/tile_prescheduler.pins.csv"
built = "$flow/views/tile_prescheduler.pins.csv"

# Targets of the ECO, beside the specification's
# Moved cells, added cells and rerouted nets are counted against release 1.2's final layout, fill aside.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 400

# Slack as in release 1.2
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

# core_clk insertion and skew at SS within 1 ps of release 1.2's 320.6 ps and 77.5 ps
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.3196
max = 0.3216

[[goal]]
figure = "clock_skew_ns"
min = 0.0765
max = 0.0785

[power]
workload = "test=workload"

# Feed points of the core's grid
# The core's straps above M9 run east to west, VDD and VSS in turn every 10.8 um, so each rail has a strap every
# 21.6 um. Each one feeds the block at every crossing with an M9 strap of its own net. This pitch is an assumption of
# the block, not a figure of the specification, and the IR figures are estimates that rest on the macro power above.
# Feed points, generated by scripts/power_sources.py from the final DEF
sources.VDD = [
    ["M9", 7.36, 5.4], ["M9", 18.16, 5.4], ["M9", 28.96, 5.4], ["M9", 39.76, 5.4], ["M9", 50.56, 5.4], ["M9", 61.36, 5.4], ["M9", 72.16, 5.4], ["M9", 82.96, 5.4], ["M9", 93.76, 5.4], ["M9", 104.56, 5.4], ["M9", 115.36, 5.4], ["M9", 126.16, 5.4], ["M9", 136.96, 5.4], ["M9", 147.76, 5.4], ["M9", 158.56, 5.4], ["M9", 169.36, 5.4], ["M9", 180.16, 5.4], ["M9", 190.96, 5.4], ["M9", 201.76, 5.4], ["M9", 212.56, 5.4],
    ["M9", 7.36, 27], ["M9", 18.16, 27], ["M9", 28.96, 27], ["M9", 39.76, 27], ["M9", 50.56, 27], ["M9", 61.36, 27], ["M9", 72.16, 27], ["M9", 82.96, 27], ["M9", 93.76, 27], ["M9", 104.56, 27], ["M9", 115.36, 27], ["M9", 126.16, 27], ["M9", 136.96, 27], ["M9", 147.76, 27], ["M9", 158.56, 27], ["M9", 169.36, 27], ["M9", 180.16, 27], ["M9", 190.96, 27], ["M9", 201.76, 27], ["M9", 212.56, 27],
    ["M9", 7.36, 48.6], ["M9", 18.16, 48.6], ["M9", 28.96, 48.6], ["M9", 39.76, 48.6], ["M9", 50.56, 48.6], ["M9", 61.36, 48.6], ["M9", 72.16, 48.6], ["M9", 82.96, 48.6], ["M9", 93.76, 48.6], ["M9", 104.56, 48.6], ["M9", 115.36, 48.6], ["M9", 126.16, 48.6], ["M9", 136.96, 48.6], ["M9", 147.76, 48.6], ["M9", 158.56, 48.6], ["M9", 169.36, 48.6], ["M9", 180.16, 48.6], ["M9", 190.96, 48.6], ["M9", 201.76, 48.6], ["M9", 212.56, 48.6],
    ["M9", 7.36, 70.2], ["M9", 18.16, 70.2], ["M9", 28.96, 70.2], ["M9", 39.76, 70.2], ["M9", 50.56, 70.2], ["M9", 61.36, 70.2], ["M9", 72.16, 70.2], ["M9", 82.96, 70.2], ["M9", 93.76, 70.2], ["M9", 104.56, 70.2], ["M9", 115.36, 70.2], ["M9", 126.16, 70.2], ["M9", 136.96, 70.2], ["M9", 147.76, 70.2], ["M9", 158.56, 70.2], ["M9", 169.36, 70.2], ["M9", 180.16, 70.2], ["M9", 190.96, 70.2], ["M9", 201.76, 70.2], ["M9", 212.56, 70.2],
    ["M9", 7.36, 91.8], ["M9", 18.16, 91.8], ["M9", 28.96, 91.8], ["M9", 39.76, 91.8], ["M9", 50.56, 91.8], ["M9", 61.36, 91.8], ["M9", 72.16, 91.8], ["M9", 82.96, 91.8], ["M9", 93.76, 91.8], ["M9", 104.56, 91.8], ["M9", 115.36, 91.8], ["M9", 126.16, 91.8], ["M9", 136.96, 91.8], ["M9", 147.76, 91.8], ["M9", 158.56, 91.8], ["M9", 169.36, 91.8], ["M9", 180.16, 91.8], ["M9", 190.96, 91.8], ["M9", 201.76, 91.8], ["M9", 212.56, 91.8],
    ["M9", 7.36, 113.4], ["M9", 18.16, 113.4], ["M9", 28.96, 113.4], ["M9", 39.76, 113.4], ["M9", 50.56, 113.4], ["M9", 61.36, 113.4], ["M9", 72.16, 113.4], ["M9", 82.96, 113.4], ["M9", 93.76, 113.4], ["M9", 104.56, 113.4], ["M9", 115.36, 113.4], ["M9", 126.16, 113.4], ["M9", 136.96, 113.4], ["M9", 147.76, 113.4], ["M9", 158.56, 113.4], ["M9", 169.36, 113.4], ["M9", 180.16, 113.4], ["M9", 190.96, 113.4], ["M9", 201.76, 113.4], ["M9", 212.56, 113.4],
    ["M9", 7.36, 135], ["M9", 18.16, 135], ["M9", 28.96, 135], ["M9", 39.76, 135], ["M9", 50.56, 135], ["M9", 61.36, 135], ["M9", 72.16, 135], ["M9", 82.96, 135], ["M9", 93.76, 135], ["M9", 104.56, 135], ["M9", 115.36, 135], ["M9", 126.16, 135], ["M9", 136.96, 135], ["M9", 147.76, 135], ["M9", 158.56, 135], ["M9", 169.36, 135], ["M9", 180.16, 135], ["M9", 190.96, 135], ["M9", 201.76, 135], ["M9", 212.56, 135],
]
sources.VSS = [
    ["M9", 4.16, 16.2], ["M9", 14.96, 16.2], ["M9", 25.76, 16.2], ["M9", 36.56, 16.2], ["M9", 47.36, 16.2], ["M9", 58.16, 16.2], ["M9", 68.96, 16.2], ["M9", 79.76, 16.2], ["M9", 90.56, 16.2], ["M9", 101.36, 16.2], ["M9", 112.16, 16.2], ["M9", 122.96, 16.2], ["M9", 133.76, 16.2], ["M9", 144.56, 16.2], ["M9", 155.36, 16.2], ["M9", 166.16, 16.2], ["M9", 176.96, 16.2], ["M9", 187.76, 16.2], ["M9", 198.56, 16.2], ["M9", 209.36, 16.2], ["M9", 220.16, 16.2],
    ["M9", 4.16, 37.8], ["M9", 14.96, 37.8], ["M9", 25.76, 37.8], ["M9", 36.56, 37.8], ["M9", 47.36, 37.8], ["M9", 58.16, 37.8], ["M9", 68.96, 37.8], ["M9", 79.76, 37.8], ["M9", 90.56, 37.8], ["M9", 101.36, 37.8], ["M9", 112.16, 37.8], ["M9", 122.96, 37.8], ["M9", 133.76, 37.8], ["M9", 144.56, 37.8], ["M9", 155.36, 37.8], ["M9", 166.16, 37.8], ["M9", 176.96, 37.8], ["M9", 187.76, 37.8], ["M9", 198.56, 37.8], ["M9", 209.36, 37.8], ["M9", 220.16, 37.8],
    ["M9", 4.16, 59.4], ["M9", 14.96, 59.4], ["M9", 25.76, 59.4], ["M9", 36.56, 59.4], ["M9", 47.36, 59.4], ["M9", 58.16, 59.4], ["M9", 68.96, 59.4], ["M9", 79.76, 59.4], ["M9", 90.56, 59.4], ["M9", 101.36, 59.4], ["M9", 112.16, 59.4], ["M9", 122.96, 59.4], ["M9", 133.76, 59.4], ["M9", 144.56, 59.4], ["M9", 155.36, 59.4], ["M9", 166.16, 59.4], ["M9", 176.96, 59.4], ["M9", 187.76, 59.4], ["M9", 198.56, 59.4], ["M9", 209.36, 59.4], ["M9", 220.16, 59.4],
    ["M9", 4.16, 81], ["M9", 14.96, 81], ["M9", 25.76, 81], ["M9", 36.56, 81], ["M9", 47.36, 81], ["M9", 58.16, 81], ["M9", 68.96, 81], ["M9", 79.76, 81], ["M9", 90.56, 81], ["M9", 101.36, 81], ["M9", 112.16, 81], ["M9", 122.96, 81], ["M9", 133.76, 81], ["M9", 144.56, 81], ["M9", 155.36, 81], ["M9", 166.16, 81], ["M9", 176.96, 81], ["M9", 187.76, 81], ["M9", 198.56, 81], ["M9", 209.36, 81], ["M9", 220.16, 81],
    ["M9", 4.16, 102.6], ["M9", 14.96, 102.6], ["M9", 25.76, 102.6], ["M9", 36.56, 102.6], ["M9", 47.36, 102.6], ["M9", 58.16, 102.6], ["M9", 68.96, 102.6], ["M9", 79.76, 102.6], ["M9", 90.56, 102.6], ["M9", 101.36, 102.6], ["M9", 112.16, 102.6], ["M9", 122.96, 102.6], ["M9", 133.76, 102.6], ["M9", 144.56, 102.6], ["M9", 155.36, 102.6], ["M9", 166.16, 102.6], ["M9", 176.96, 102.6], ["M9", 187.76, 102.6], ["M9", 198.56, 102.6], ["M9", 209.36, 102.6], ["M9", 220.16, 102.6],
    ["M9", 4.16, 124.2], ["M9", 14.96, 124.2], ["M9", 25.76, 124.2], ["M9", 36.56, 124.2], ["M9", 47.36, 124.2], ["M9", 58.16, 124.2], ["M9", 68.96, 124.2], ["M9", 79.76, 124.2], ["M9", 90.56, 124.2], ["M9", 101.36, 124.2], ["M9", 112.16, 124.2], ["M9", 122.96, 124.2], ["M9", 133.76, 124.2], ["M9", 144.56, 124.2], ["M9", 155.36, 124.2], ["M9", 166.16, 124.2], ["M9", 176.96, 124.2], ["M9", 187.76, 124.2], ["M9", 198.56, 124.2], ["M9", 209.36, 124.2], ["M9", 220.16, 124.2],
    ["M9", 4.16, 145.8], ["M9", 14.96, 145.8], ["M9", 25.76, 145.8], ["M9", 36.56, 145.8], ["M9", 47.36, 145.8], ["M9", 58.16, 145.8], ["M9", 68.96, 145.8], ["M9", 79.76, 145.8], ["M9", 90.56, 145.8], ["M9", 101.36, 145.8], ["M9", 112.16, 145.8], ["M9", 122.96, 145.8], ["M9", 133.76, 145.8], ["M9", 144.56, 145.8], ["M9", 155.36, 145.8], ["M9", 166.16, 145.8], ["M9", 176.96, 145.8], ["M9", 187.76, 145.8], ["M9", 198.56, 145.8], ["M9", 209.36, 145.8], ["M9", 220.16, 145.8],
]
# End of the feed points

# Byte lanes taken in the data phase from the live haddr[1:0] of the next transfer
[[fault]]
patch = "eco/byte_writes/faults/live_address_lanes.patch"
fails = "bench"

# Byte lanes 1 and 2 swapped
[[fault]]
patch = "eco/byte_writes/faults/swapped_lanes.patch"
fails = "bench"

# Halfword at offset 2 written to lanes 0 and 1
[[fault]]
patch = "eco/byte_writes/faults/upper_halfword_low.patch"
fails = "bench"

# W1C of STATUS that ignores the byte lanes
[[fault]]
patch = "eco/byte_writes/faults/w1c_without_lanes.patch"
fails = "bench"

# Illegal 64-bit transfer that writes like a word
[[fault]]
patch = "eco/byte_writes/faults/illegal_size_writes.patch"
fails = "bench"

# W1C that wins over a report setting the bit in the same cycle
[[fault]]
patch = "eco/byte_writes/faults/w1c_beats_report.patch"
fails = "bench"

# Narrow LATENCY write that beats a fabric reset in its data phase
[[fault]]
patch = "eco/byte_writes/faults/write_beats_fabric_reset.patch"
fails = "bench"

# AHB registers that also take the core reset, so that a core reset in a narrow write's data phase loses it
[[fault]]
patch = "eco/byte_writes/faults/registers_take_core_reset.patch"
fails = "bench"
