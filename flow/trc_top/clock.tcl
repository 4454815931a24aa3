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

source $::env(FLOW_SDC_FILE)

# The functional SDC holds test_clk low, which would leave the johnson counter and the four
# phase gates without a tree. The tree builder is given test_clk as a clock of its own.
unset_case_analysis [get_ports test_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# clock wires are routed on the upper layers, not at the platform's average
set_wire_rc -clock -layer M5
