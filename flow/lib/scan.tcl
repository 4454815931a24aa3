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

# a chain end may sit behind the port buffers that global placement adds
proc chain_entry_net {bterm} {
    set net [$bterm getNet]
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

proc chain_exit_pin {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

proc pin_location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [lindex [[lindex [$object getBPins] 0] getBoxes] 0]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange [$object getAvgXY] 1 2]
}

# Groups of one clock net are taken along a path up the west half and down the east half, and the
# flops of a group by nearest neighbour, so that neighbours on a chain share a leaf of the tree.
proc order_flops_by_placement {flops start} {
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set height [$core dy]

    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y - [$core yMin]}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        lappend keyed [list [expr {$x < $middle ? $y : 2 * $height - $y}] $members]
    }

    set ordered {}
    lassign $start here_x here_y
    foreach entry [lsort -real -index 0 $keyed] {
        set left {}
        foreach inst [lindex $entry 1] {
            lappend left [list $inst {*}[$inst getLocation]]
        }
        while {[llength $left]} {
            set best 0
            set best_distance 1e30
            set index 0
            foreach item $left {
                set distance [expr {abs([lindex $item 1] - $here_x) + abs([lindex $item 2] - $here_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $index
                }
                incr index
            }
            lassign [lindex $left $best] inst here_x here_y
            lappend ordered $inst
            set left [lreplace $left $best $best]
        }
    }
    return $ordered
}

# relink every chain in the order given, through any port buffers, and drop buffers left without a
# load (the spare buffers and inverters are dont_touch and stay)
proc restitch_scan_chains {flops input_ports output_ports} {
    set block [ord::get_db_block]
    set chain_count [llength $input_ports]
    set flop_count [llength $flops]
    set first 0
    set lengths {}

    # ends are found before any chain moves
    set entries {}
    set exits {}
    foreach input $input_ports output $output_ports {
        lappend entries [chain_entry_net [$block findBTerm $input]]
        lappend exits [chain_exit_pin [$block findBTerm $output]]
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
        set previous [lindex $entries $chain]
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
        lappend lengths $length

        set exit [lindex $exits $chain]
        $exit disconnect
        $exit connect $previous
    }

    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
    puts "scan: chains of $lengths flops restitched by placement, $removed unloaded buffers removed"
}

# The clock mux or port at the root of a register's clock, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            error "scan: [$inst getName] has an unconnected clock"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return [$source getName]
        }
    }
    error "scan: no clock root found for [$inst getName]"
}

# A lockup latch, open while its clock is low, between a chain's last flop on one clock tree
# and its first on the next. It holds the shifted bit through the launching clock's high
# phase, so that a later capture clock on the other tree cannot take the next bit.
proc insert_lockup_latch {name clock_net data_net load_iterm} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "scan: no DLLx1_ASAP7_75t_R for the lockup latch"
    }
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $load_iterm disconnect
    $load_iterm connect $output
    return $latch
}

# the next scan input or lockup latch input that a net reaches, through the resizer's buffers
proc next_chain_element {net} {
    set frontier [list $net]
    set visited [dict create]
    while {[llength $frontier]} {
        set following {}
        foreach candidate $frontier {
            if {$candidate eq "NULL" || [dict exists $visited [$candidate getName]]} continue
            dict set visited [$candidate getName] 1
            foreach iterm [$candidate getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
                    return $inst
                }
            }
            foreach iterm [$candidate getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend following [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $following
    }
    return NULL
}

# the flops of a chain in order from its scan input, through buffers and lockup latches
proc trace_scan_chain {input_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $input_port] getNet]
    set flops {}
    set seen [dict create]
    while {$net ne "NULL"} {
        set next [next_chain_element $net]
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} break
        dict set seen [$next getName] 1
        if {[$next findITerm SI] eq "NULL"} {
            set net [[$next findITerm Q] getNet]
            continue
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# spares for each chain, each to the shortest chain at the time, so the lengths stay within one
proc spare_quotas {lengths count} {
    set quotas [lrepeat [llength $lengths] 0]
    for {set spare 0} {$spare < $count} {incr spare} {
        set shortest 0
        for {set chain 1} {$chain < [llength $lengths]} {incr chain} {
            if {[lindex $lengths $chain] < [lindex $lengths $shortest]} {
                set shortest $chain
            }
        }
        lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
        lset quotas $shortest [expr {[lindex $quotas $shortest] + 1}]
    }
    return $quotas
}

# Each spare flop joins a chain, its quota at most, nearest pairs first, and is spliced in
# just ahead of the chain's nearest candidate flop, so that the two share a leaf of the tree.
proc splice_spare_flops {spares candidates quotas} {
    set block [ord::get_db_block]
    set pairs {}
    foreach spare $spares {
        lassign [$spare getLocation] spare_x spare_y
        set chain 0
        foreach flops $candidates {
            set best NULL
            set best_distance 1e30
            foreach flop $flops {
                lassign [$flop getLocation] x y
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$distance < $best_distance} {
                    set best $flop
                    set best_distance $distance
                }
            }
            if {$best ne "NULL"} {
                lappend pairs [list $best_distance $spare $chain $best]
            }
            incr chain
        }
    }

    set placed [dict create]
    set taken [lrepeat [llength $quotas] 0]
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance spare chain flop
        if {[dict exists $placed [$spare getName]] || [lindex $taken $chain] >= [lindex $quotas $chain]} continue
        set scan_in [$flop findITerm SI]
        set previous [$scan_in getNet]
        $scan_in disconnect
        [$spare findITerm SI] connect $previous
        set output [odb::dbNet_create $block "[$spare getName]_scan"]
        [$spare findITerm QN] connect $output
        $scan_in connect $output
        dict set placed [$spare getName] $chain
        lset taken $chain [expr {[lindex $taken $chain] + 1}]
    }
    if {[dict size $placed] != [llength $spares]} {
        error "scan: [expr {[llength $spares] - [dict size $placed]}] spare flops found no chain"
    }
    puts "scan: spare flops per chain $taken"
}
