# Worst paths through SLVT cells

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set report_dir $::env(VT_REPORT_DIR)
set top $::env(TOP)
source [file join [file dirname [info script]] checks.tcl]

# Read the slow Liberty and the final block
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/6_final.odb

# Read the extracted parasitics, or estimate them from placement
set spef $views_dir/$top.ss.spef
if {[file exists $spef]} {
    read_spef $spef
    puts "vt paths: parasitics from $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "vt paths: $spef is missing, so the parasitics are estimated from placement"
}

# Read the constraints with the clock tree built
set clock_tree_built 1
read_constraints $::env(SDC_FUNC)
puts [format "vt paths: setup WNS %.1f ps" [worst_slack -max]]

# Collect the SLVT cells, leaving out fillers, decaps and taps
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match *_ASAP7_75t_SL [$master getName]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    error "vt paths: $flow_dir/6_final.odb holds no SLVT cell"
}
puts "vt paths: [llength $cells] SLVT cells"

# Write the worst setup path through each cell's outputs
file mkdir $report_dir
set table $report_dir/slvt_paths.tsv
set channel [open $table w]
puts $channel "instance\tmaster\tstartpoint\tendpoint\tslack_ps"
set started [clock seconds]
set done 0
set timed 0
foreach inst $cells {
    set cell [sta::db_inst_to_sta $inst]
    set name [get_full_name $cell]
    set master [[$inst getMaster] getName]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set row [list $name $master "" "" none]
    if {[llength $outputs]} {
        set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        if {$worst ne ""} {
            set row [list $name $master [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]] [format %.1f [expr {[$worst slack] * 1e12}]]]
            incr timed
        }
    }
    puts $channel [join $row \t]
    incr done
    if {$done % 1000 == 0} {
        puts "vt paths: $done of [llength $cells] cells in [expr {[clock seconds] - $started}] s"
    }
}
close $channel
puts "vt paths: wrote $table, $done SLVT cells, $timed on a timed path, in [expr {[clock seconds] - $started}] s"
