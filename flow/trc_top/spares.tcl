source $::env(LIB_FLOW_DIR)/scan.tcl
source $::env(LIB_FLOW_DIR)/spares.tcl
source $::env(LIB_FLOW_DIR)/revision.tcl

# spares on the core tree's ungated clock
set block [ord::get_db_block]
set clock_net [[[$block findInst u_core_clock_mux.u_clock_select] findITerm Y] getNet]
set spares [insert_spare_groups $clock_net [[$block findBTerm scan_en] getNet]]

# Each spare flop goes just ahead of a core-tree flop, so that no chain gains a crossing
# between the trees and every chain keeps its last flop, and the chains stay within one flop.
set lengths {}
set candidates {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [trace_scan_chain "scan_top_in\[$chain\]"]
    lappend lengths [llength $flops]
    set core_flops {}
    foreach inst $flops {
        if {[clock_root $inst] eq "u_core_clock_mux.u_clock_select"} {
            lappend core_flops $inst
        }
    }
    lappend candidates $core_flops
}
splice_spare_flops $spares $candidates [spare_quotas $lengths [llength $spares]]

# supplies of the revision ties, which were dont_touch before the grid existed
connect_supplies [concat {*}[dict values [revision_pairs]]]
