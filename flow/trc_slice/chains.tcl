source $::env(LIB_FLOW_DIR)/scan.tcl

# restitch by placement
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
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
