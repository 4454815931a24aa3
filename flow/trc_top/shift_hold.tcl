# In shift mode the scan inputs of slices 1 to 3 count from their phase's own edge, and the
# register port and the core share shift_clk0, while the flow's constraints see only the
# functional mode. This step times the tree-built database with the shift constraints,
# balances the register-port tree against the core tree, and delays each shift-mode hold
# path that ends on a scan input, a phase gate's enable or a register-port flop.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# buffers of an earlier run of this step go first, so that it can be repeated
set earlier {}
foreach inst [$block getInsts] {
    if {[string match shift_hold* [$inst getName]]} {
        lappend earlier [$inst getName]
    }
}
if {[llength $earlier]} {
    remove_buffers {*}$earlier
}
estimate_parasitics -placement

# register-port and core registers on shift_clk0 at SS, in ps
proc domain_means {} {
    set sums {port 0.0 core 0.0}
    set counts {port 0 core 0}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies shift_clk0] {
        set domain [expr {[regexp {^u_(register_port|port_reset_sync)\.} [get_full_name $pin]] ? "port" : "core"}]
        dict set sums $domain [expr {[dict get $sums $domain] + [dict get $corners slow]}]
        dict incr counts $domain
    }
    return [list [expr {[dict get $sums port] / [dict get $counts port] * 1e12}] \
        [expr {[dict get $sums core] / [dict get $counts core] * 1e12}]]
}

# The flow delays the register-port tree to the core's mean at SS from reg_clk, but in shift
# mode both trees start at the phase 0 gate, where the core tree's root buffers are not in
# front of the core mux. Delay buffers come off the port tree until the two means meet.
set removed 0
for {set round 0} {$round < 12} {incr round} {
    lassign [domain_means] port_mean core_mean
    if {$port_mean < $core_mean + 11} break
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match port_clock_delay* [$inst getName]]} {
            lappend chain [$inst getName]
        }
    }
    if {![llength $chain]} break
    remove_buffers [lindex [lsort -dictionary $chain] end]
    estimate_parasitics -placement
    incr removed
}
puts [format "shift hold: %d port delay buffers removed, port tree %.1f ps against %.1f ps for the core" \
    $removed $port_mean $core_mean]

# Hold paths ending on scan inputs, phase gate enables and register-port flops are delayed
# beside their endpoint, with HB4 delay cells while more than 40 ps is missing and BUFx2
# after. The data pins of other flops are left to the flow, which times them in the
# functional mode.
set margin $::env(HOLD_SLACK_MARGIN)
set fixable {^(u_slice_\d/scan_in\[\d+\]|.*/SI|u_shift_clocks\..*/ENA|u_(register_port|port_reset_sync)\..*/D)$}
set inserted 0
set left {}
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach name [lsort -unique $endpoints] {
    if {![regexp $fixable $name]} {
        lappend left $name
        continue
    }
    for {set round 0} {$round < 60} {incr round} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "shift hold: no pin $name"
        }
        set slack [get_property [find_timing_paths -to $pin -path_delay min] slack]
        if {$slack >= $margin} break
        set cell [expr {$margin - $slack > 40 ? "HB4xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name shift_hold -net_name shift_hold_net
        incr inserted
        estimate_parasitics -placement
    }
    puts [format "shift hold: %s %.1f ps" $name $slack]
}
puts "shift hold: $inserted cells inserted"
foreach name $left {
    puts "shift hold: left to the flow $name"
}
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
