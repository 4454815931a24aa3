# openroad -no_init -exit eco/export_peak/chains.tcl
# env: ODB (database); prints the flops of each of the top's own chains

read_db $::env(ODB)
set block [ord::get_db_block]

# the next scan input or lockup latch after a net, through buffers and delay cells only
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set total 0
set failed 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_top_out\[$chain\]"]
    set net [[$block findBTerm "scan_top_in\[$chain\]"] getNet]
    set flops 0
    set latches {}
    for {set step 0} {$step < 100000} {incr step} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} break
        lassign [lindex $loads 0] kind inst
        if {$kind eq "flop"} {
            incr flops
            set net [[$inst findITerm QN] getNet]
        } else {
            lappend latches [$inst getName]
            set net [[$inst findITerm Q] getNet]
        }
    }
    # the chain ends where its net reaches the scan output, through buffers only
    set reached 0
    set nets [list $net]
    while {[llength $nets] && !$reached} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$port getNet] eq $current} {
            set reached 1
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    if {!$reached} {
        puts "FAIL chain $chain ends after $flops flops without reaching scan_top_out\[$chain\]"
        incr failed
        continue
    }
    puts "chain $chain: $flops flops[expr {[llength $latches] ? ", lockup latches $latches" : ""}]"
    incr total $flops
}
puts "chains: $total flops"
if {$failed} {
    exit 1
}
