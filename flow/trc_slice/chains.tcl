source $::env(LIB_FLOW_DIR)/scan.tcl
source $::env(LIB_FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set spares [insert_spare_groups [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]]

# restitch by placement
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $spares $inst] < 0} {
        lappend flops $inst
    }
}
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set start [pin_location [$block findBTerm [lindex $scan_inputs 0]]]
restitch_scan_chains [order_flops_by_placement $flops $start] $scan_inputs $scan_outputs

# the spare flops shared evenly among the chains, so they stay equal
set chains [lmap port $scan_inputs {trace_scan_chain $port}]
if {[llength $spares] % [llength $chains]} {
    error "scan: [llength $spares] spare flops do not share evenly among [llength $chains] chains"
}
set quotas [lrepeat [llength $chains] [expr {[llength $spares] / [llength $chains]}]]
splice_spare_flops $spares $chains $quotas
