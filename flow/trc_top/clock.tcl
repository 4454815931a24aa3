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
