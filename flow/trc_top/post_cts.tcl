# The shift-phase distribution gives no phase gate loads far apart, so the tree builder
# should clone none. A clone of a phase gate would carry test_clk itself past the shift_clk
# generated clock that the shift SDC puts on the gate, so any clone is merged back into its
# gate, and the log says so.
set block [ord::get_db_block]
foreach clone [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(u_shift_clocks\.g_phase.*)$} [$clone getName] -> original_name]} continue
    set original_net [[[$block findInst $original_name] findITerm GCLK] getNet]
    set clone_net [[$clone findITerm GCLK] getNet]
    foreach load [$clone_net getITerms] {
        if {[$load getInst] eq $clone} continue
        $load disconnect
        $load connect $original_net
    }
    puts "clock: [$clone getName] merged into $original_name"
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
}

# The tree builder can move a clock mux to the middle of its tree's sinks, as it did with the
# register-port mux, which left its select inverter 190 um away (0.66 ns of slew at SS). The
# select inverter, the test_mode buffer and the shift input's buffer follow their mux.
set block [ord::get_db_block]
foreach mux [$block getInsts] {
    if {![string match *clock_mux.u_clock_select [$mux getName]]} continue
    lassign [$mux getLocation] x y
    set inverter [$block findInst [regsub {u_clock_select$} [$mux getName] u_select_inverter]]
    set followers [list $inverter]
    foreach driven [list [$inverter findITerm A] [$mux findITerm B2] [$mux findITerm B1]] {
        set driver [[$driven getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(test_mode_buffer|shift_clock_(core|port|slice))} [[$driver getInst] getName]]} {
            lappend followers [$driver getInst]
        }
    }
    foreach follower [lsort -unique $followers] {
        $follower setLocation $x $y
        $follower setPlacementStatus PLACED
    }
}
detailed_placement

# test_mode is held by case analysis in both modes, so no repair buffers it, and its loads
# lie across the whole die: the six mux buffers, the slices' lockup bypasses and their pins,
# the shift-clock counter. They are gathered into four columns of 100 um, each behind a
# buffer at its loads' centre; the two west columns hang on one buffer between them, the two
# east ones on another, and both on a buffer at the port.
proc test_mode_buffer {loads x y name} {
    set pins {}
    foreach iterm $loads {
        set inst [sta::find_instance [[$iterm getInst] getName]]
        lappend pins [get_pins [get_full_name $inst]/[[$iterm getMTerm] getName]]
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    $inst setPlacementStatus PLACED
    return $inst
}
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set columns [dict create]
foreach iterm [$test_mode getITerms] {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {min(3, int([ord::dbu_to_microns $x] / 100))}] [list $iterm $x $y]
}
set sides [dict create]
foreach column [lsort -integer [dict keys $columns]] {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach entry [dict get $columns $column] {
        lassign $entry iterm x y
        lappend loads $iterm
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set buffer [test_mode_buffer $loads $x $y test_mode_column_$column]
    dict lappend sides [expr {$column < 2 ? "west" : "east"}] [list [$buffer findITerm A] $x $y]
    puts "clock: test_mode_column_$column drives $count test_mode pins"
}
set side_buffers {}
dict for {side entries} $sides {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign $entry iterm x y
        lappend loads $iterm
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    lappend side_buffers [test_mode_buffer $loads [expr {$sum_x / $count}] [expr {$sum_y / $count}] test_mode_$side]
}
set port_box [lindex [[lindex [[$block findBTerm test_mode] getBPins] 0] getBoxes] 0]
set loads {}
foreach buffer $side_buffers {
    lappend loads [$buffer findITerm A]
}
test_mode_buffer $loads [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {min([$port_box yMin], [[$block getCoreArea] yMax] - [ord::microns_to_dbu 2.0])}] test_mode_port
detailed_placement

source $::env(LIB_FLOW_DIR)/macro_clocks.tcl
buffer_macro_clocks $::env(MACRO_CLOCK_BUFFER)
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# The tree builder delays the register branch and each slice branch alike to allow for the
# slices' insertion delay, which left the slices' registers up to 100 ps after the top's at SS
# behind 190 ps of delay buffers. The core clock's delay buffers are removed, and each slice
# branch is delayed by hand after its mux until the slice's registers, at the mean latency
# of its view, are clocked with the top's registers at FF, where hold across the boundary is
# decided. Balanced at SS instead, flat timing found the slices 12 to 45 ps late at FF.
set delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^delaybuf_\d+_clk$} [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
puts "clock: [llength $delay_buffers] delay buffers removed from the core clock tree"
estimate_parasitics -placement

set channel [open $::env(SLICE_LATENCY)]
set slice_latency [string trim [read $channel]]
close $channel
set core_mean [mean_clock_arrival clk fast]
set delay_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "trc_slice"} continue
    for {set stage 0} {$stage < 20} {incr stage} {
        set path [find_timing_paths -to [get_pins [$slice getName]/rec_ready] -path_delay min -corner fast]
        set pin_arrival [expr {[$path target_clk_delay] * 1e12}]
        if {$pin_arrival + $slice_latency > $core_mean - 7} break
        set net [[$block findInst [$slice getName]] findITerm clk]
        insert_buffer -buffer_cell $delay_buffer -net [get_nets [[$net getNet] getName]] \
            -buffer_name slice_clock_delay -net_name slice_clock_delay_net
        estimate_parasitics -placement
    }
    puts [format "clock: %s delayed by %d buffers, registers at %.1f against %.1f for the top at FF" \
        [$slice getName] $stage [expr {$pin_arrival + $slice_latency}] $core_mean]
}
detailed_placement
estimate_parasitics -placement

# A register left on an upper net of the tree, far from that net's driver, broke the clock
# slew limit (193 ps at TT against 60 in trc_top-06). Each register clock pin more than 40 um
# from its driver gets a buffer of its own beside it. Clock gates are left as they are, since
# a buffer there delays the whole branch behind the gate.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set far_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$clock_pin getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $units} {
        lappend far_pins [list [$inst getName] $x $y]
    }
}
foreach entry $far_pins {
    lassign $entry name x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [list [get_pins [get_full_name [sta::find_instance $name]]/CLK]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name far_clock_buffer -net_name far_clock_net
    puts "clock: $name given a buffer of its own"
}
detailed_placement
estimate_parasitics -placement

# The register-port tree is not delayed to the core's here: reg_clk is asynchronous in the
# functional mode, and in shift mode the step after this one balances the two trees by
# delaying the shift input of the earlier tree's mux, and a lockup latch joins their chains.

detailed_placement
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# After routing, the SRAM clock buffers read slower at FF than the placement estimate, and
# 65 SRAM inputs missed hold by up to 15 ps (trc_top-06). The repair here sees 20 ps more
# hold uncertainty at the SRAM clock pins.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend sram_clocks [get_pins [get_full_name [sta::find_instance [$inst getName]]]/clk]
    }
}
set_clock_uncertainty -hold 28 $sram_clocks

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
