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

# A macro clock pin on a register leaf loads it as much as several flops do, which broke the
# clock slew limit on that leaf and delayed its registers. Each pin gets a buffer of its own
# instead, fed from the input of the leaf buffer that clocks the nearest register of its net,
# so that the macro is clocked at the same depth as that register.
proc buffer_macro_clocks {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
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
        if {$nearest eq ""} {
            $iterm connect $root
            puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$root getName], no register beside it"
            continue
        }

        set leaf_net [$nearest getNet]
        set driver [$leaf_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            $iterm connect $leaf_net
            puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf_net getName]"
            continue
        }
        set source_net [[[$driver getInst] findITerm A] getNet]
        set name [regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $buffer_net
        $iterm connect $buffer_net
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [[$driver getInst] getName] through ${name}_buffer"
    }
    global_connect
}
