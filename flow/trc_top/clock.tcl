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
