source $::env(LIB_FLOW_DIR)/scan.tcl

# scan flops for the top's own registers, since the slices bring their own chains
replace_scan_flops scan_en

# eight chains on phase 0, in clock net and name order
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        lappend flops [list [$clock_net getName] [$inst getName] $inst]
    }
}
set ordered {}
foreach entry [lsort -index 1 [lsort -index 0 $flops]] {
    lappend ordered [lindex $entry 2]
}

# A chain that ends on the first stage of a synchronizer makes that stage drive a port,
# which the crossing check rejects, so such a flop is moved one place up its chain.
set chain_count 8
set flop_count [llength $ordered]
set last -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr last [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    if {[string match *meta_q* [[lindex $ordered $last] getName]]} {
        set previous [expr {$last - 1}]
        set ordered [lreplace $ordered $previous $last [lindex $ordered $last] [lindex $ordered $previous]]
    }
}

set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend scan_inputs "scan_top_in\[$chain\]"
    lappend scan_outputs "scan_top_out\[$chain\]"
}
stitch_scan_chains $ordered $scan_inputs $scan_outputs
