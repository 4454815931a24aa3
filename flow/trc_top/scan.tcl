source $::env(LIB_FLOW_DIR)/scan.tcl
source $::env(LIB_FLOW_DIR)/revision.tcl

# Both cells of every revision bit are dont_touch before dead-logic removal and tie repair.
# Tie repair here works only on the platform's L-flavour ties and passes over the R-flavour
# pairs anyway, but it replaces any tie of its own flavour unless that tie is dont_touch.
dict for {bit pair} [revision_pairs] {
    foreach inst $pair {
        $inst setDoNotTouch 1
    }
}

# scan flops for the top's own registers, since the slices bring their own chains
replace_scan_flops scan_en

# The top's flops lie on two trees that both carry shift_clk0 in shift mode: the core tree
# behind u_core_clock_mux and the register-port tree behind u_port_clock_mux. Each tree's
# flops are kept together, in clock net and name order, so that only the last chain passes
# from one tree to the other, once, through a lockup latch. The register port's flops come
# first in that chain, because its scan output is timed on clk in the functional mode and
# must leave from a core flop.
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
set core_count [llength [dict get $domains core]]
set port_count [llength [dict get $domains port]]
set chain_count 8
set flop_count [expr {$core_count + $port_count}]
set last_length [expr {$flop_count / $chain_count}]
if {$port_count >= $last_length} {
    error "scan: $port_count register-port flops do not fit in the last chain"
}
set core_flops {}
foreach entry [lsort -index 1 [lsort -index 0 [dict get $domains core]]] {
    lappend core_flops [lindex $entry 2]
}
set port_flops {}
foreach entry [lsort -index 1 [lsort -index 0 [dict get $domains port]]] {
    lappend port_flops [lindex $entry 2]
}

# A synchronizer's first stage must not drive the lockup latch, so such a flop does not end
# the register port's run.
if {[string match *meta_q* [[lindex $port_flops end] getName]]} {
    set port_flops [linsert [lrange $port_flops 0 end-1] end-1 [lindex $port_flops end]]
}
set split [expr {$flop_count - $last_length}]
set ordered [concat [lrange $core_flops 0 [expr {$split - 1}]] $port_flops [lrange $core_flops $split end]]

# A chain that ends on the first stage of a synchronizer makes that stage drive a port,
# which the crossing check rejects, so such a flop is moved one place up its chain.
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

# the lockup latch between the last register-port flop and the next core flop, on the port flop's clock
set last_port [lindex $ordered [expr {$split + $port_count - 1}]]
set next_core [lindex $ordered [expr {$split + $port_count}]]
insert_lockup_latch scan_lockup_top [[$last_port findITerm CLK] getNet] [[$last_port findITerm QN] getNet] \
    [$next_core findITerm SI]
puts "scan: chain 7 holds $port_count register-port flops, then scan_lockup_top and [expr {$last_length - $port_count}] core flops"

# Each slice scan input passes a lockup latch on its slice's shift phase, taken at the phase
# gate ahead of the slice's mux. A scan bit launched at the phase's edge is held until the
# phase clock falls, after the slice's registers, about 300 ps behind the gate, have taken the
# previous bit.
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_shift_clocks\.g_phase\\?\[(\d)\\?\]\.u_gate\.u_icg$} [$inst getName] -> phase]} {
        dict set gates $phase $inst
    }
}

# In the functional mode the latch is passed by: an AO22 gives the slice its scan input
# straight from the port while test_mode is low and from the latch while it is high, so that
# the slice sees the same input in both netlists of the functional mode. Each slice has one
# inverter of test_mode for its eight bypass gates.
set db [ord::get_db]
set and_or [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
if {$and_or eq "NULL" || $inverter_master eq "NULL"} {
    error "scan: no AO22x1_ASAP7_75t_R or INVx1_ASAP7_75t_R for the lockup bypass"
}
set test_mode [[$block findBTerm test_mode] getNet]
set latches 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "trc_slice"} continue
    regexp {(\d+)$} [$slice getName] -> index
    set clock_net [[[dict get $gates $index] findITerm GCLK] getNet]
    set inverter [odb::dbInst_create $block $inverter_master scan_bypass_select_$index]
    [$inverter findITerm A] connect $test_mode
    set select_n [odb::dbNet_create $block scan_bypass_select_${index}_n]
    [$inverter findITerm Y] connect $select_n
    for {set bit 0} {$bit < 8} {incr bit} {
        set pin [$slice findITerm "scan_in\[$bit\]"]
        set port_net [$pin getNet]
        set latch [insert_lockup_latch "scan_lockup_${index}_$bit" $clock_net $port_net $pin]
        set gate [odb::dbInst_create $block $and_or scan_bypass_${index}_$bit]
        [$gate findITerm A1] connect $test_mode
        [$gate findITerm A2] connect [[$latch findITerm Q] getNet]
        [$gate findITerm B1] connect $select_n
        [$gate findITerm B2] connect $port_net
        set output [odb::dbNet_create $block scan_bypass_${index}_${bit}_y]
        [$gate findITerm Y] connect $output
        $pin disconnect
        $pin connect $output
        incr latches
    }
}
if {$latches != 32} {
    error "scan: $latches lockup latches at the slice scan inputs, expected 32"
}
puts "scan: $latches lockup latches at the slice scan inputs, each with its test_mode bypass"
