source $::env(LIB_FLOW_DIR)/scan.tcl

# scan flops for the top's own registers, since the slices bring their own chains
replace_scan_flops scan_en

# The top's flops lie on two trees that both carry shift_clk0 in shift mode: the core tree
# behind u_core_clock_mux and the register-port tree behind u_port_clock_mux. Each tree's
# flops are kept together, in clock net and name order, the core's first, so that only the
# last chain passes from one tree to the other, once, through a lockup latch.
set block [ord::get_db_block]
set domains {core {} port {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {$root eq "u_core_clock_mux.u_clock_select"} {
        set domain core
    } elseif {$root eq "u_port_clock_mux.u_clock_select"} {
        set domain port
    } else {
        error "scan: [$inst getName] is clocked from $root, on neither top tree"
    }
    dict lappend domains $domain [list [[[$inst findITerm CLK] getNet] getName] [$inst getName] $inst]
}
set ordered {}
foreach domain {core port} {
    foreach entry [lsort -index 1 [lsort -index 0 [dict get $domains $domain]]] {
        lappend ordered [lindex $entry 2]
    }
}
set core_count [llength [dict get $domains core]]
set port_count [llength [dict get $domains port]]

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
if {$port_count >= [expr {$flop_count / $chain_count}]} {
    error "scan: $port_count register-port flops do not fit in the last chain"
}

set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend scan_inputs "scan_top_in\[$chain\]"
    lappend scan_outputs "scan_top_out\[$chain\]"
}
stitch_scan_chains $ordered $scan_inputs $scan_outputs

# the lockup latch between the last core flop and the first register-port flop, on the core flop's clock
set last_core [lindex $ordered [expr {$core_count - 1}]]
set first_port [lindex $ordered $core_count]
insert_lockup_latch scan_lockup_top [[$last_core findITerm CLK] getNet] [[$last_core findITerm QN] getNet] \
    [$first_port findITerm SI]
puts "scan: $core_count core flops, then $port_count register-port flops behind scan_lockup_top in chain 7"

# Each slice scan input passes a lockup latch on the slice's own clock net at the top, so that
# a scan input bit launched at the phase's edge is held until the phase's clock falls, after
# the slice's registers, about 300 ps behind the edge, have taken the previous bit.
set latches 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "trc_slice"} continue
    regexp {(\d+)$} [$slice getName] -> index
    set clock_net [[$slice findITerm clk] getNet]
    for {set bit 0} {$bit < 8} {incr bit} {
        set pin [$slice findITerm "scan_in\[$bit\]"]
        insert_lockup_latch "scan_lockup_${index}_$bit" $clock_net [$pin getNet] $pin
        incr latches
    }
}
if {$latches != 32} {
    error "scan: $latches lockup latches at the slice scan inputs, expected 32"
}
puts "scan: $latches lockup latches at the slice scan inputs"
