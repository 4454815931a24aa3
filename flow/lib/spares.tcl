proc spare_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macro and placement blockage boxes
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    return $boxes
}

# blocked spans of a row along x, in dbu, merged
proc spare_row_blocked {row obstacles} {
    set box [$row getBBox]
    set spans {}
    foreach other $obstacles {
        if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
        set low [tcl::mathfunc::max [$other xMin] [$box xMin]]
        set high [tcl::mathfunc::min [$other xMax] [$box xMax]]
        if {$low < $high} {
            lappend spans [list $low $high]
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [tcl::mathfunc::max $high [lindex $merged end 1]]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

# Free standard-cell area in um2: the rows outside macros and placement blockages. The
# tapcell step cuts the rows around each macro by its halo, so the halos are already out.
proc spare_free_area {} {
    set obstacles [spare_obstacles]
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set width [$box dx]
        foreach span [spare_row_blocked $row $obstacles] {
            set width [expr {$width - ([lindex $span 1] - [lindex $span 0])}]
        }
        set area [expr {$area + [spare_um $width] * [spare_um [$box dy]]}]
    }
    return $area
}

proc spare_own_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        incr count
    }
    return $count
}

# free spans of the rows at each height: y, row height, x spans in dbu and one of the rows
proc spare_free_rows {} {
    set obstacles [spare_obstacles]
    set levels [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set x [$box xMin]
        set free {}
        foreach span [spare_row_blocked $row $obstacles] {
            if {[lindex $span 0] > $x} {
                lappend free [list $x [lindex $span 0]]
            }
            set x [tcl::mathfunc::max $x [lindex $span 1]]
        }
        if {$x < [$box xMax]} {
            lappend free [list $x [$box xMax]]
        }
        set y [$box yMin]
        if {[dict exists $levels $y]} {
            dict set levels $y [list $y [$box dy] [concat [lindex [dict get $levels $y] 2] $free] $row]
        } else {
            dict set levels $y [list $y [$box dy] $free $row]
        }
    }
    return [lsort -integer -index 0 [dict values $levels]]
}

# x spans, in dbu, free in two rows that abut, each pair as the lower row's entry and the spans
proc spare_row_pairs {rows} {
    set pairs {}
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
        set lower [lindex $rows $index]
        set upper [lindex $rows $index+1]
        if {[lindex $upper 0] != [lindex $lower 0] + [lindex $lower 1]} continue
        set spans {}
        foreach first [lindex $lower 2] {
            foreach second [lindex $upper 2] {
                set low [tcl::mathfunc::max [lindex $first 0] [lindex $second 0]]
                set high [tcl::mathfunc::min [lindex $first 1] [lindex $second 1]]
                if {$low < $high} {
                    lappend spans [list $low $high]
                }
            }
        }
        lappend pairs [list $lower $upper $spans]
    }
    return $pairs
}

# free places for a group of the given width, about every micron across and up: centre x,
# the line between the two rows, and the rows
proc spare_places {pairs width} {
    set step [spare_dbu 1.08]
    set places {}
    set index 0
    foreach pair $pairs {
        lassign $pair lower upper spans
        if {$index % 4 == 0} {
            foreach span $spans {
                lassign $span low high
                for {set x [expr {$low + $width / 2}]} {$x <= $high - $width / 2} {incr x $step} {
                    lappend places [list $x [lindex $upper 0] [list $lower $upper]]
                }
            }
        }
        incr index
    }
    return $places
}

# the rows for a group centred at x, y where it fits as it stands, or an empty list
proc spare_fit_at {pairs x y width} {
    foreach pair $pairs {
        lassign $pair lower upper spans
        if {$y < [lindex $lower 0] + [lindex $lower 1] / 2 || $y >= [lindex $upper 0] + [lindex $upper 1] / 2} continue
        foreach span $spans {
            if {$x - $width / 2 >= [lindex $span 0] && $x + $width / 2 <= [lindex $span 1]} {
                return [list $lower $upper]
            }
        }
    }
    return {}
}

# global_connect passes over dont_touch cells, so their supply pins are joined with the mark
# lifted for the moment
proc connect_supplies {insts} {
    foreach inst $insts {
        $inst setDoNotTouch 0
    }
    global_connect
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
}

# Spare groups after global placement: each holds two NAND2, two NOR2, two inverters, a
# buffer, an AOI22, an XOR2 and a scan flop of the design's own type, with one TIELO on every
# gate input and on the flop's D. The gates and the tie are dont_touch with their nets, and
# their outputs stay open. The flop is left free of dont_touch, because the tree builder
# stops on such a flop (ODB-0370), and is clocked from the level's ungated clock net and
# enabled by scan_en. Returns the spare flops.
proc insert_spare_groups {clock_net enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # the scan flop that the design uses most
    set flop_masters [dict create]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDF* $name]} {
            dict incr flop_masters $name
        }
    }
    set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
    if {$flop_master eq ""} {
        error "spares: no scan flop in the design"
    }

    # cells of a group, in two rows
    set cells {tie TIELOx1 nand_1 NAND2x1 nand_2 NAND2x1 nor_1 NOR2x1 nor_2 NOR2x1
               inverter_1 INVx1 inverter_2 INVx1 buffer BUFx2 aoi22 AOI22x1 xor XOR2x1}
    set layout {{tie nand_1 nand_2 nor_1 nor_2 inverter_1 inverter_2 buffer} {aoi22 xor flop}}
    set masters [dict create flop [$db findMaster $flop_master]]
    foreach {role cell} $cells {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "spares: no master ${cell}_ASAP7_75t_R"
        }
        dict set masters $role $master
    }
    set width 0
    foreach roles $layout {
        set row_width 0
        foreach role $roles {
            incr row_width [[dict get $masters $role] getWidth]
        }
        set width [tcl::mathfunc::max $width $row_width]
    }

    # count and pitch, with the cell count kept in the database for the floorplan check
    set own [spare_own_cells]
    odb::dbIntProperty_create $block spare_own_cells $own
    set groups [expr {round(0.01 * $own / 10.0)}]
    set free_area [spare_free_area]
    set pitch [expr {sqrt($free_area / $groups)}]

    # The grid has as many columns as the pitch gives across the core and as many lines as
    # the count then needs, each point at the centre of its tile. A point on a macro, its halo
    # or a blockage moves to the nearest free place that is at least 0.6 pitches from every
    # other group, after the points that need no move are taken, so no group is over a macro
    # and moved groups do not bunch up at a macro's edge. The floorplan check wants half a
    # pitch, and the margin is for detailed placement, which moved a group 0.5 um.
    set core [$block getCoreArea]
    set columns [tcl::mathfunc::max 1 [expr {round([spare_um [$core dx]] / $pitch)}]]
    set lines [expr {($groups + $columns - 1) / $columns}]
    set pairs [spare_row_pairs [spare_free_rows]]
    set targets {}
    set points [dict create]
    for {set index 0} {$index < $groups} {incr index} {
        set line [expr {$index / $columns}]
        set in_line [tcl::mathfunc::min $columns [expr {$groups - $line * $columns}]]
        set x [expr {[$core xMin] + ([$core dx] * (2 * ($index % $columns) + 1)) / (2 * $in_line)}]
        set y [expr {[$core yMin] + ([$core dy] * (2 * $line + 1)) / (2 * $lines)}]
        set fit [spare_fit_at $pairs $x $y $width]
        if {[llength $fit]} {
            dict set points $index [list $x [lindex $fit 1 0] $fit]
        } else {
            lappend targets [list $index $x $y]
        }
    }
    set places [spare_places $pairs $width]
    set spacing [expr {0.6 * [spare_dbu $pitch]}]
    foreach target $targets {
        lassign $target index x y
        set best {}
        set best_distance 1e30
        foreach place $places {
            lassign $place place_x place_y
            set distance [expr {hypot($place_x - $x, $place_y - $y)}]
            if {$distance >= $best_distance} continue
            set crowded 0
            foreach other [dict values $points] {
                if {hypot([lindex $other 0] - $place_x, [lindex $other 1] - $place_y) < $spacing} {
                    set crowded 1
                    break
                }
            }
            if {!$crowded} {
                set best $place
                set best_distance $distance
            }
        }
        if {![llength $best]} {
            error "spares: no free place for group $index"
        }
        dict set points $index $best
    }
    puts [format "spares: %d own cells, %d groups on %d by %d, %d moved off macros, free area %.1f um2, pitch %.2f um" \
        $own $groups $columns $lines [llength $targets] $free_area $pitch]

    # cells of each group side by side in two rows, legalized later by detailed placement
    set site_width [[[lindex $pairs 0 0 3] getSite] getWidth]
    set flops {}
    set kept {}
    foreach index [lsort -integer [dict keys $points]] {
        lassign [dict get $points $index] x y fit
        set prefix spare_$index
        set low [odb::dbNet_create $block ${prefix}_low]
        foreach roles $layout entry $fit {
            lassign $entry y height free row
            set place_x [expr {$x - $width / 2}]
            set place_x [expr {$place_x - ($place_x - [[$row getBBox] xMin]) % $site_width}]
            foreach role $roles {
                set inst [odb::dbInst_create $block [dict get $masters $role] ${prefix}_$role]
                $inst setOrient [$row getOrient]
                $inst setLocation $place_x $y
                $inst setPlacementStatus PLACED
                incr place_x [[$inst getMaster] getWidth]
                if {$role eq "flop"} {
                    [$inst findITerm D] connect $low
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE] connect $enable_net
                    lappend flops $inst
                    continue
                }
                lappend kept $inst
                if {$role eq "tie"} {
                    [$inst findITerm L] connect $low
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
        }
        $low setDoNotTouch 1
    }
    connect_supplies $kept
    return $flops
}
