source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] common.tcl]
eco_load $::env(ECO_INPUT)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORTS)
record_state

# the routed patch's extraction, from the flow's find step
set spef [file rootname $::env(ECO_LIST)].spef
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
puts [format "eco: routed patch, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set margin $::env(HOLD_SLACK_MARGIN)
set shift_margin $::env(ECO_SHIFT_MARGIN)
set functional {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend functional [get_full_name [get_property $path endpoint]]
}
set shift [dict create]
foreach corner {slow fast} {
    set corner_margin [expr {$corner eq "slow" ? $shift_margin : $margin}]
    set channel [open [file rootname $::env(ECO_LIST)]_shift_$corner.txt]
    foreach miss [lsearch -all -inline -not [split [read $channel] \n] ""] {
        lassign $miss name slack
        set delay [expr {$corner_margin - $slack}]
        if {![dict exists $shift $name] || $delay > [dict get $shift $name]} {
            dict set shift $name $delay
        }
    }
    close $channel
}
puts "eco: [llength $functional] functional and [dict size $shift] shift-mode hold endpoints under their margins"

remove_fillers
keep_guides_off_slice_edges
global_route -start_incremental

# No setup repair here: after global_route -start_incremental the resizer builds the trees of
# the nets that it changes from the global routes, and on the routed patch it stopped on a
# kept net with RSZ-0074 ("found route to 1 pins, expected 25"). Setup is repaired before
# routing, in the patch session.

# Removing the fill leaves the estimator's state inconsistent (EST-0104), so it is made again.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
# Nets that the flow's find step lists over the ECO's slew limit on the extraction: the half
# of the loads farthest from the driver moves to a new buffer at their centre. The decode net
# _06717_, which the patch gave new loads, came out of the first routed patch at 346 ps on
# two of its 21 loads at SS against 320, where the placement estimate had kept it under.
set channel [open $::env(ECO_LIST)]
set slow_nets [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel
set splits 0
foreach name $slow_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] driver_x driver_y
    set ranked {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_xy $iterm] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    if {[llength $ranked] < 2} continue
    set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign $entry distance x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $far] / double($units)}] [expr {$sum_y / [llength $far] / double($units)}]]
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $pins -location $location \
        -buffer_name eco_slew -net_name eco_slew_net
    puts "eco: $name split, [llength $far] of its loads on a buffer at $location"
    incr splits
}

unset_dont_use $::env(ECO_DELAY_CELL)

# Delay cells go before each endpoint, one at a time while the functional mode is timed and
# by the missing time (about 15 ps a cell at FF) in shift mode, and none where less than
# 100 ps of functional setup would remain.
proc setup_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}
proc delay_before {pin name} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name ${name}_net
}
set cells 0
foreach name [lsort -unique $functional] {
    set pin [sta::find_pin $name]
    for {set round 0} {$round < 8} {incr round} {
        set slack [get_property [find_timing_paths -to $pin -path_delay min] slack]
        if {$slack >= $margin || [setup_slack $pin] < 100} break
        delay_before $pin eco_hold
        incr cells
    }
    puts [format "eco: %s at %.1f ps of hold after %d delay cells" $name \
        [get_property [find_timing_paths -to $pin -path_delay min] slack] $round]
}
dict for {name delay} $shift {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "eco: shift-mode endpoint $name is not a pin"
    }
    if {[setup_slack $pin] < 100} {
        puts [format "eco: %s short by %.1f ps in shift mode, left for lack of functional setup" $name $delay]
        continue
    }
    set count [expr {int(ceil($delay / 15.0))}]
    for {set round 0} {$round < $count} {incr round} {
        delay_before $pin eco_shift_hold
        incr cells
    }
    puts [format "eco: %s short by %.1f ps in shift mode, %d delay cells" $name $delay $count]
}
set_dont_use $::env(ECO_DELAY_CELL)
lassign [changes] added resized moved
if {!$added && !$resized} {
    puts "eco: nothing to repair"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit
}

legalize
set rerouted [route_changes $report_dir/hold_drc.rpt]
restore_fill
puts "eco: $cells delay cells, [llength $rerouted] nets rerouted"
set channel [open $report_dir/hold_rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel
write_db $::env(ECO_OUTPUT)
