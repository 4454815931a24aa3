# In shift mode the core, the register port and slice 0 share shift_clk0, and the scan inputs
# of each slice count from their phase's own edge, while the flow's constraints see only the
# functional mode. Two sessions after the tree time the shift constraints: the first balances
# the three phase 0 trees at their muxes' shift inputs, and the second, whose constraints then
# count from the balanced trees, delays every shift-mode hold path that still misses.
# Each session loads one corner (SHIFT_CORNER): with both loaded, the latency of a generated
# clock mixes them, and the hold session of trc_top-11 saw the register-port to core paths
# 30 ps better than sign-off did at SS. The hold step runs at SS, then at FF.
set shift_corner $::env(SHIFT_CORNER)
set ::env(CORNERS) $shift_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set step $::env(SHIFT_STEP)
set prefix [expr {$step eq "hold" ? "shift_hold_$shift_corner" : "shift_$step"}]

# buffers of an earlier run of this step go first, so that it can be repeated
set earlier {}
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        lappend earlier [$inst getName]
    }
}
if {[llength $earlier]} {
    remove_buffers {*}$earlier
}
estimate_parasitics -placement

proc find_instance {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "shift hold: no instance $name"
}

# the slice's mean register latency at FF, from its view
set channel [open $::env(SLICE_LATENCY)]
set ::slice_latency [string trim [read $channel]]
close $channel

# Mean shift_clk0 arrival at FF, in ps, of the core tree's registers, the register-port tree's
# and slice 0's, whose registers lie behind its clock pin by the latency of its view.
proc shift_means {} {
    set sums {core 0.0 port 0.0}
    set counts {core 0 port 0}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies shift_clk0] {
        if {[string match DLL* [[[$pin instance] cell] name]]} continue
        set domain [expr {[regexp {^u_(register_port|port_reset_sync)\.} [get_full_name $pin]] ? "port" : "core"}]
        dict set sums $domain [expr {[dict get $sums $domain] + [dict get $corners fast]}]
        dict incr counts $domain
    }
    set path [find_timing_paths -to [get_pins u_slice_0/rec_ready] -path_delay min -corner fast]
    return [dict create \
        core [expr {[dict get $sums core] / [dict get $counts core] * 1e12}] \
        port [expr {[dict get $sums port] / [dict get $counts port] * 1e12}] \
        slice_0 [expr {[$path target_clk_delay] * 1e12 + $::slice_latency}]]
}

# In shift mode the phase 0 gate clocks the core, the register port and slice 0, each behind
# its own mux. The earliest of the three gets a delay buffer before its mux's shift input, one
# at a time, until all three means lie within 10 ps of each other at FF, where hold is
# decided. The functional clocks enter the muxes elsewhere and are not touched.
if {$step eq "balance"} {
    set muxes [dict create \
        core [find_instance u_core_clock_mux.u_clock_select] \
        port [find_instance u_port_clock_mux.u_clock_select] \
        slice_0 [find_instance "g_slice_clock\[0\].u_slice_clock_mux.u_clock_select"]]
    set added {core 0 port 0 slice_0 0}
    for {set round 0} {$round < 30} {incr round} {
        set means [shift_means]
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set earliest ""
        dict for {group mean} $means {
            if {$earliest eq "" || $mean < [dict get $means $earliest]} {
                set earliest $group
            }
        }
        if {[dict get $means $earliest] > $latest - 10} break
        set mux [dict get $muxes $earliest]
        lassign [$mux getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [list [get_pins [get_full_name [sta::find_instance [$mux getName]]]/B1]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name shift_balance -net_name shift_balance_net
        dict incr added $earliest
        estimate_parasitics -placement
    }
    dict for {group mean} [shift_means] {
        puts [format "shift balance: %s registers at %.1f ps in shift mode at FF, %d buffers before its mux" \
            $group $mean [dict get $added $group]]
    }
} else {
    # Every shift-mode hold path that still misses is delayed beside its endpoint, with HB4 delay
    # cells while more than 40 ps is missing and BUFx2 after.
    set margin $::env(HOLD_SLACK_MARGIN)
    set inserted 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach name [lsort -unique $endpoints] {
        for {set round 0} {$round < 60} {incr round} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "shift hold: no pin $name"
            }
            set slack [get_property [find_timing_paths -to $pin -path_delay min] slack]
            if {$slack >= $margin} break
            set cell [expr {$margin - $slack > 40 ? "HB4xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin ne "NULL"} {
                lassign [$db_pin getAvgXY] found x y
                insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name $prefix -net_name ${prefix}_net
            } else {
                # an output port: the whole net in front of it is delayed, beside the port
                set bterm [$block findBTerm $name]
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
                    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
                    -buffer_name $prefix -net_name ${prefix}_net
            }
            incr inserted
            estimate_parasitics -placement
        }
        puts [format "shift hold: %s %.1f ps at %s" $name $slack $shift_corner]
    }
    puts "shift hold: $inserted cells inserted at $shift_corner"
}
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
