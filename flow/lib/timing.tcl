foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(TIMING_DATABASE)

# a database with a clock tree is timed with propagated clocks, and port budgets from its mean arrival
if {[llength [get_cells -quiet clkbuf*]] || [llength [get_cells -quiet clkload*]]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
file mkdir [file dirname $report]

# logic depth of the worst paths, counted in cells from launch to capture
proc path_depth {path_end} {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    return [expr {$depth - 1}]
}

proc list_paths {channel title paths} {
    puts $channel "\n$title"
    puts $channel [format "%8s %6s  %-56s %s" slack depth startpoint endpoint]
    foreach path_end $paths {
        puts $channel [format "%8.1f %6d  %-56s %s" [get_property $path_end slack] [path_depth $path_end] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

set channel [open $report w]
puts $channel "database: [file tail $::env(TIMING_DATABASE)], corner: slow (SS), parasitics: placement estimate, constraints: [file tail $::env(FUNC_SDC_FILE)]"
puts $channel [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $channel [format "hold wns %.1f ps, tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
set registers [all_registers]
list_paths $channel "register to register" [find_timing_paths -path_delay max -from $registers -to $registers \
    -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
list_paths $channel "inputs to registers" [find_timing_paths -path_delay max -from [all_inputs] \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
list_paths $channel "registers to outputs" [find_timing_paths -path_delay max -to [all_outputs] \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns >> $report
report_wns >> $report
puts [exec head -3 $report]
