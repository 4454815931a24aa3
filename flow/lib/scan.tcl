# odb only: OpenROAD's scan_replace crashes on ASAP7
proc replace_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set replaced 0
    set kept {}

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
            if {[regexp {^DFF} $master_name]} {
                lappend kept "[$inst getName] ($master_name)"
            }
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan flop SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
        }

        # the scan flop has the same CLK, D and QN, so its nets carry over
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr replaced
    }

    puts "scan: $replaced flops replaced, [llength $kept] kept"
    foreach entry $kept {
        puts "scan: kept $entry"
    }
    return $replaced
}

# chains follow the order given; every QN inverts, so a chain inverts at each stage
proc stitch_scan_chains {flops input_ports output_ports} {
    set block [ord::get_db_block]
    set chain_count [llength $input_ports]
    set flop_count [llength $flops]
    set first 0

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
        set previous [[$block findBTerm [lindex $input_ports $chain]] getNet]
        foreach inst [lrange $flops $first [expr {$first + $length - 1}]] {
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] ne "NULL"} {
                $scan_in disconnect
            }
            $scan_in connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
                [$inst findITerm QN] connect $previous
            }
        }
        incr first $length

        # the RTL ties the scan output low until the chain is stitched
        set port [$block findBTerm [lindex $output_ports $chain]]
        set tie_net [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
            set loads [$tie_net getITerms]
            if {[llength $loads] == 1} {
                set driver [[lindex $loads 0] getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tie_net getITerms]] == 0} {
                odb::dbNet_destroy $tie_net
            }
        }
        puts "scan: chain $chain has $length flops"
    }
}
