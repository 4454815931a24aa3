# The slice's abstract blocks M1 to M6 over its core only. The strips between its core and
# its outline are blocked too, so that no top wire lands where the slice may route.
#
# This script runs before the route stage's global route and again in every ECO session
# before its incremental global route (ECO_GLOBAL_ROUTE_TCL). The ECO reads a database that
# already holds the strips, so they are made only where the database has none.
proc strip_exists {block layer x_min y_min x_max y_max} {
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $x_min && [$box yMin] == $y_min
            && [$box xMax] == $x_max && [$box yMax] == $y_max} {
            return 1
        }
    }
    return 0
}

# in a procedure of its own, so that its variables stay out of the script that sources it
proc close_slice_strips {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set margin [ord::microns_to_dbu 0.2]
    set strips {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trc_slice"} continue
        set outline [$inst getBBox]
        set obstructions {}
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq "M4"} {
                set obstructions $obstruction
            }
        }
        set core_left [expr {[$outline xMin] + [$obstructions xMin]}]
        set core_right [expr {[$outline xMin] + [$obstructions xMax]}]
        # On M5 and M6 the strips reach 0.2 um past the outline: a via stack at x = 324.880 um
        # beside slice 3's east edge put its M6 landing over the slice's obstruction, a short
        # that neither the flow's route nor the ECO's cleared (run trc_top-11).
        foreach layer {M1 M2 M3 M4 M5 M6} {
            set tech_layer [$tech findLayer $layer]
            set outside [expr {$layer in {M5 M6} ? $margin : 0}]
            set boxes {}
            if {$core_left > [$outline xMin]} {
                lappend boxes [list [expr {[$outline xMin] - $outside}] [$outline yMin] $core_left [$outline yMax]]
            }
            if {$core_right < [$outline xMax]} {
                lappend boxes [list $core_right [$outline yMin] [expr {[$outline xMax] + $outside}] [$outline yMax]]
            }
            foreach box $boxes {
                lassign $box x_min y_min x_max y_max
                if {![strip_exists $block $layer $x_min $y_min $x_max $y_max]} {
                    odb::dbObstruction_create $block $tech_layer $x_min $y_min $x_max $y_max
                }
            }
        }
        if {$core_left > [$outline xMin]} {
            lappend strips [list [expr {[$outline xMin] - $margin}] [$outline yMin] $core_left [$outline yMax]]
        }
        if {$core_right < [$outline xMax]} {
            lappend strips [list $core_right [$outline yMin] [expr {[$outline xMax] + $margin}] [$outline yMax]]
        }
    }

    # Global route counts a layer's capacity at the edges between its cells, and a cell that
    # holds a slice edge keeps its full horizontal capacity on M2 to M6 as long as the tracks
    # cross into the free cell beside it, however little of its own area is free. In trc_top-22
    # it gave net3234 an M7 run down the column x = 324.33 to 324.90 um, which is all over slice
    # 3's blocked strip but for 36 nm, and a turn onto M4 in that column: the via stack down
    # from M7 could land only on the strip, and the route and the ECO each left it a short
    # there. Every cell that a strip (with the 0.2 um margin) touches therefore gets no capacity
    # on M2 to M6, so that a net comes down from M7 only in a column that is free. No slice has a
    # pin on its east or west edge, so no pin loses its access by this.
    foreach strip $strips {
        set region {}
        foreach coordinate $strip {
            lappend region [ord::dbu_to_microns $coordinate]
        }
        foreach layer {M2 M3 M4 M5 M6} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
    puts "route: [llength $strips] slice strips closed to global route on M2 to M6"
}
close_slice_strips
