# Tile prescheduler, functional mode, 950 MHz grade
# Written by scripts/grade_files.py from constraints/grades.toml and constraints/templates/func.sdc.in; edit those, not this file.

# core_clk, 950 MHz
create_clock -name core_clk -period 1052 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk, 500 MHz
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Crossings between core_clk and fabric_clk
# Status request and data and the configuration acknowledge are held stable for two flops of the far side, so one core period bounds them.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Configuration request and data and the status acknowledge are held the same way, with the same bound.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Scan held off
# Functional mode never shifts, so scan_en stays low and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they take twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
# The memories have a typical view only, so they take twice the margin of the cells.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port budgets from the mean clock arrival at the registers
# The core-clock budgets are the specification's absolute external delays at every grade, because the chip keeps the
# block's slot, its neighbours and their wires; only the reset and scan ports below follow the grade's period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Rename link, west
set_input_delay {*}$core_outside -max 530 [get_ports {rename_valid[*] rename_uop[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rename_valid[*] rename_uop[*]}]
set_output_delay {*}$core_outside -max 530 [get_ports rename_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rename_ready]

# Load return, east
set_input_delay {*}$core_outside -max 590 [get_ports {load_valid load_tag[*] load_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {load_valid load_tag[*] load_data[*]}]
set_output_delay {*}$core_outside -max 590 [get_ports {load_ready load_release_valid load_release_tag[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {load_ready load_release_valid load_release_tag[*]}]

# Engine port, east
set_output_delay {*}$core_outside -max 470 [get_ports {engine_valid[*] engine_uop[*] engine_operand[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {engine_valid[*] engine_uop[*] engine_operand[*]}]

# Pass-through, south in and north out
set_input_delay {*}$core_outside -max 650 [get_ports {pass_in_data[*] pass_in_control[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pass_in_data[*] pass_in_control[*]}]
set_output_delay {*}$core_outside -max 530 [get_ports {pass_out_data[*] pass_out_control[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pass_out_data[*] pass_out_control[*]}]

# AHB-Lite slave, west
set_input_delay {*}$fabric_outside -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]

# Resets and scan ports, west
# These have no budget of their own, so each takes half the period of the clock that samples it.
set_input_delay {*}$core_outside -max 526 [get_ports {core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core_outside -max 526 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$fabric_outside -max 1000 [get_ports {fabric_rst_n scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {fabric_rst_n scan_in[15]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports scan_out[15]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[15]]
