source $::env(LIB_FLOW_DIR)/macro_clocks.tcl
reconnect_macro_clocks

# The tree builder clones a clock gate with several loads, and a clone of a phase gate
# would carry test_clk itself past the shift_clk generated clock that the shift SDC puts
# on the gate. Such clones are merged back into their phase gate.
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

# An SRAM clock pin loads a leaf as much as six flops do, and on a leaf net its arrival came
# 130 ps after that leaf's flops. Each SRAM gets a buffer of its own instead, fed from the
# input of the nearest leaf buffer of the core tree, so that it is clocked with the flops.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk* [$inst getName]]} {
        lappend leaves $inst
    }
}
foreach entry $::macro_clocks {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set source_net [[$nearest findITerm A] getNet]
    set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_clock
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm Y] connect $buffer_net
    [$buffer findITerm A] connect $source_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "clock: [[$iterm getInst] getName] beside [$nearest getName] through ${name}_buffer"
}
global_connect
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# In shift mode shift_clk0 clocks the register port and the core alike, so the register
# port tree is delayed to the core tree's mean arrival at SS. In functional mode reg_clk
# is asynchronous and only its own port budgets see the delay.
set core_mean [mean_clock_arrival clk slow]
set delay_buffer BUFx4_ASAP7_75t_L
set port_root [[[[ord::get_db_block] findInst u_port_clock_mux.u_clock_select] findITerm Y] getNet]
set port_root [$port_root getName]
for {set stage 0} {[mean_clock_arrival reg_clk slow] < $core_mean - 12 && $stage < 40} {incr stage} {
    set buffer [insert_buffer -buffer_cell $delay_buffer -net [get_nets $port_root] -buffer_name port_clock_delay -net_name port_clock_delay_net]
    set port_root [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet]
    set port_root [$port_root getName]
}
puts "clock: reg_clk tree delayed by $stage buffers, mean [mean_clock_arrival reg_clk slow] against [format %.1f $core_mean] for clk"

detailed_placement
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
