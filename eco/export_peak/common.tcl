proc eco_load {database} {
    read_db $database
    read_sdc $::env(ECO_START_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set_propagated_clock [all_clocks]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# every cell's master, place and status, the fill, and every net's pins
proc record_state {} {
    set block [ord::get_db_block]
    set ::masters [dict create]
    set ::locations [dict create]
    set ::statuses [dict create]
    set ::fill {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set ::masters $name [[$inst getMaster] getName]
        dict set ::locations $name [$inst getLocation]
        dict set ::statuses $name [$inst getPlacementStatus]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend ::fill [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    set ::connections [dict create]
    foreach net [$block getNets] {
        dict set ::connections [$net getName] [net_pins $net]
    }
}

# new cells are legalized with every recorded cell held in place
proc legalize {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $::masters [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $held {
        $inst setPlacementStatus [dict get $::statuses [$inst getName]]
    }
}

# detailed_route, once more for each untouched pin that it finds without an access point
# (DRT-1231), with that pin's net routed again from new guides
proc route_detail {report} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 30} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $output -> name]} {
            error $message
        }
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error $message
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        puts "eco: $name has no access point, [$net getName] routed again"
        global_route -start_incremental
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        global_route -end_incremental
    }
    error "eco: detailed_route stopped on pins without access points five times"
}

# Nets whose pins changed are routed again, and so are the nets of recorded cells within half
# a micron of a new cell in its row, so that no old via of theirs stays against a new pin:
# with those wires kept, the router stopped at 353 violations against them. Kept clock wires
# lose their rule while the router runs, as in the flow's own ECO.
proc route_changes {report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set rows [dict create]
    set new {}
    foreach inst [$block getInsts] {
        if {[dict exists $::masters [$inst getName]]} {
            dict lappend rows [[$inst getBBox] yMin] $inst
        } else {
            lappend new $inst
        }
    }
    set reach [expr {round(0.5 * $units)}]
    set rerouted [dict create]
    foreach inst $new {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach neighbour [dict get $rows [$box yMin]] {
            set other [$neighbour getBBox]
            if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
            foreach iterm [$neighbour getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set rerouted [$net getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
            dict set rerouted $name 1
        }
    }
    foreach name [dict keys $rerouted] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set rules [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $rerouted [$net getName]]} {
            dict set rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    global_route -end_incremental
    route_detail $report

    # Nets in markers that the router leaves get new guides and another route.
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        set channel [open $report]
        set text [read $channel]
        close $channel
        set boxes [regexp -all -inline -line {bbox = \(([-\d.]+), ([-\d.]+)\)} $text]
        if {![llength $boxes]} break
        set nets [dict create]
        foreach name [regexp -all -inline {net:\S+} $text] {
            dict set nets [string range $name 4 end] 1
        }
        puts "eco: [expr {[llength $boxes] / 3}] violations after detailed_route, their [dict size $nets] nets routed again"
        global_route -start_incremental
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            dict set rerouted $name 1
        }
        global_route -end_incremental
        route_detail $report
    }
    dict for {name rule} $rules {
        [$block findNet $name] setNonDefaultRule $rule
    }
    set channel [open $report]
    set markers [regexp -all -inline -line {^\s*bbox = .*$} [read $channel]]
    close $channel
    if {[llength $markers]} {
        write_db [file rootname $report].odb
        error "eco: detailed_route left [llength $markers] violations, see $report and [file rootname $report].odb"
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted"
    }
    return [lsort [dict keys $rerouted]]
}

# New fill closes the gaps. filler_placement names each cell by its row and site, so the fill
# away from the new cells comes back under its recorded names, which is counted.
proc restore_fill {} {
    set block [ord::get_db_block]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    set same 0
    foreach entry $::fill {
        lassign $entry name master x y orient
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]
            && [$inst getOrient] eq $orient} {
            incr same
        }
    }
    puts "eco: [llength $::fill] fill cells before the step, $same of them again in place under their names"
}

# cells added, resized and moved since the recorded state, fill aside
proc changes {} {
    set added 0
    set moved 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![dict exists $::masters $name]} {
            incr added
        } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[dict get $::locations $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    return [list $added $resized $moved]
}

# The released cells keep their masters and places, and nets without an ECO cell keep their
# connections, while the repairs run: only the ECO's own cells are sized and only its nets
# buffered.
proc hold_released {names_file} {
    set block [ord::get_db_block]
    set channel [open $names_file]
    set released [dict create]
    foreach name [split [read $channel] \n] {
        dict set released $name 1
    }
    close $channel
    set own [dict create]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            lappend held $inst
        } else {
            dict set own $inst 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set touched 0
        foreach iterm [$net getITerms] {
            if {[dict exists $own [$iterm getInst]]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            lappend held $net
        }
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    return $held
}

proc free_held {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# The global router keeps its new guides 1 um clear of the strips along the slices' edges,
# which the flow's route blocks (flow/trc_top/route.tcl). Without this, every attempt of the
# first trials routed one net of the register core's decode through the strip at slice 3's
# east edge and left it shorted to the obstruction.
proc keep_guides_off_slice_edges {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trc_slice"} continue
        set box [$inst getBBox]
        set low [ord::dbu_to_microns [$box yMin]]
        set high [ord::dbu_to_microns [$box yMax]]
        foreach edge [list [$box xMin] [$box xMax]] {
            set x [ord::dbu_to_microns $edge]
            foreach layer {M2 M3 M4 M5 M6} {
                set_global_routing_region_adjustment [list [expr {$x - 2.0}] $low [expr {$x + 1.0}] $high] \
                    -layer $layer -adjustment 0.9
            }
        }
    }
}

