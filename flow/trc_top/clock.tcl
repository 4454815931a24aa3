source $::env(LIB_FLOW_DIR)/macro_clocks.tcl
disconnect_macro_clocks

# The slices stay on the tree as sinks, so that their clock pins are balanced against the
# top's registers. Only the SRAM clock pins wait for the register tree.
set sram_clocks {}
foreach entry $::macro_clocks {
    lassign $entry iterm net
    if {[[[$iterm getInst] getMaster] getName] eq "trc_slice"} {
        $iterm connect $net
    } else {
        lappend sram_clocks $entry
    }
}
set ::macro_clocks $sram_clocks


# Each slice's clock mux stands at the slice's clock pin, and every mux's select inverter
# beside its AO22, so that the mux output and the select net stay short. The select is held
# by case analysis in both modes, so no repair buffers it later.
set block [ord::get_db_block]
foreach mux [$block getInsts] {
    if {![string match *clock_mux.u_clock_select [$mux getName]]} continue
    set clock_net [[$mux findITerm Y] getNet]
    foreach load [$clock_net getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "trc_slice"} {
            lassign [$load getAvgXY] found x y
            $mux setLocation [expr {int($x)}] [expr {int($y)}]
            puts "clock: [$mux getName] moved to [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
    }
    set inverter [$block findInst [regsub {u_clock_select$} [$mux getName] u_select_inverter]]
    lassign [$mux getLocation] x y
    $inverter setLocation $x $y
}
detailed_placement

# The shift-phase distribution. The gate of phases 1 to 3 stands beside its slice's mux, which
# is its only load. The phase 0 gate has three loads, the slice 0 mux at the west end and the
# core and register-port muxes in the middle of the north edge, so it stands halfway between
# them, and each of its muxes gets a buffer beside its shift input, fed from one of two
# buffers beside the gate, west and east, over nets of about equal length. Each gate also
# clocks its slice's lockup latches through a buffer of theirs. The tree is built afterwards
# on test_clk up to the gates, and no gate needs a clone.
proc find_instance {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "clock: no instance $name"
}

proc move_to {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc sta_pin {inst pin} {
    return [get_pins [get_full_name [sta::find_instance [$inst getName]]]/$pin]
}

proc buffer_beside {loads at name} {
    lassign [$at getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net]
    return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

set core_mux [find_instance u_core_clock_mux.u_clock_select]
set port_mux [find_instance u_port_clock_mux.u_clock_select]
for {set phase 0} {$phase < 4} {incr phase} {
    set gate [find_instance "u_shift_clocks.g_phase\[$phase\].u_gate.u_icg"]
    set slice_mux [find_instance "g_slice_clock\[$phase\].u_slice_clock_mux.u_clock_select"]
    lassign [$slice_mux getLocation] x y
    if {$phase == 0} {
        lassign [$core_mux getLocation] core_x core_y
        set x [expr {($x + $core_x) / 2}]
        set y [expr {($y + $core_y) / 2}]
    }
    move_to $gate $x $y
    # the tie cell of the gate's test enable goes with it
    set tie [[[$gate findITerm SE] getNet] getFirstOutput]
    if {$tie ne "NULL"} {
        move_to [$tie getInst] $x $y
    }
    puts "clock: [$gate getName] moved to [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]"
    if {$phase == 0} {
        set gate_zero $gate
        set slice_zero_mux $slice_mux
    }
}

# The lockup latches of each slice's scan inputs stand at its south edge, over 120 um from
# their phase gate. They hang on a buffer beside them, fed from a buffer beside the gate, so
# that the gate's loads stay together.
for {set slice 0} {$slice < 4} {incr slice} {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_${slice}_* [$inst getName]]} continue
        lappend pins [sta_pin $inst CLK]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
        -buffer_name lockup_clock_buffer_$slice -net_name lockup_clock_net_$slice]
    set buffer [$block findInst [get_full_name $buffer]]
    set gate [find_instance "u_shift_clocks.g_phase\[$slice\].u_gate.u_icg"]
    buffer_beside [list [sta_pin $buffer A]] $gate lockup_clock_feed_$slice
    puts "clock: $count lockup latches of u_slice_$slice on their phase gate through lockup_clock_buffer_$slice"
}

set west [buffer_beside [list [sta_pin $slice_zero_mux B1]] $slice_zero_mux shift_clock_slice_0]
set core [buffer_beside [list [sta_pin $core_mux B1]] $core_mux shift_clock_core]
set port [buffer_beside [list [sta_pin $port_mux B1]] $port_mux shift_clock_port]
buffer_beside [list [sta_pin $west A]] $gate_zero shift_clock_west
buffer_beside [list [sta_pin $core A] [sta_pin $port A]] $gate_zero shift_clock_east
detailed_placement

# test_mode reaches the six muxes across the die, and case analysis keeps every repair off it,
# so each mux's select pair gets a buffer of its own beside it.
set index 0
foreach mux [$block getInsts] {
    if {![string match *clock_mux.u_clock_select [$mux getName]]} continue
    set inverter [$block findInst [regsub {u_clock_select$} [$mux getName] u_select_inverter]]
    set loads [list [get_pins [get_full_name [sta::find_instance [$mux getName]]]/B2] \
        [get_pins [get_full_name [sta::find_instance [$inverter getName]]]/A]]
    lassign [$mux getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name test_mode_buffer_$index -net_name test_mode_select_$index
    incr index
}
detailed_placement

source $::env(FLOW_SDC_FILE)

# The functional SDC holds test_clk low, which would leave the johnson counter and the four
# phase gates without a tree. The tree builder is given test_clk as a clock of its own.
unset_case_analysis [get_ports test_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# clock wires are routed on the upper layers, not at the platform's average
set_wire_rc -clock -layer M5
