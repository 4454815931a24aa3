# The tree builder gives macros a tree of their own, clocked well before the registers. Their
# clock pins are taken off before clock_tree_synthesis and put on the register tree after it.
proc disconnect_macro_clocks {} {
    set ::macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set library_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
            if {![llength $library_pin] || ![get_property [lindex $library_pin 0] is_clock]} continue

            # registers on the same net, whose leaf nets the pin joins after the tree
            set registers {}
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                set master [$load_inst getMaster]
                if {$load_inst ne $inst && ![$master isBlock] && ![string match ICG* [$master getName]] && [$load isInputSignal]} {
                    lappend registers $load
                }
            }
            lappend ::macro_clocks [list $iterm $net $registers]
            $iterm disconnect
        }
    }
    puts "clock: [llength $::macro_clocks] macro clock pins taken off the tree"
}

proc reconnect_macro_clocks {} {
    foreach entry $::macro_clocks {
        lassign $entry iterm root registers
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set best 1e30
        foreach register $registers {
            lassign [[$register getInst] getLocation] register_x register_y
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $register
            }
        }
        set net [expr {$nearest eq "" ? $root : [$nearest getNet]}]
        $iterm connect $net
        puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
}
