source $::env(LIB_FLOW_DIR)/revision.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The ID value enters the register core's read-data mux, whose result leaves through the
# register port on csr_rdata, on the east edge. The pairs therefore stand in a column of
# consecutive rows 10 um in from the core's east edge, centred on the csr_rdata pins, one
# pair a row with its TIEHI west of its TIELO. A pair that would overlap a tap or a macro
# moves west by a site until it is clear.
set top_y 0
set bottom_y 1e30
foreach bterm [$block getBTerms] {
    if {[string match csr_rdata* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set top_y [tcl::mathfunc::max $top_y [$box yMax]]
        set bottom_y [tcl::mathfunc::min $bottom_y [$box yMin]]
    }
}
if {$top_y == 0} {
    error "revision: no csr_rdata pins"
}
set core [$block getCoreArea]
set column_x [expr {[$core xMax] - 10 * $units}]
set middle_y [expr {($top_y + $bottom_y) / 2}]

# rows of the column, the middle one nearest the pins' centre
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $column_x && [$box xMax] > $column_x} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -index 0 $rows]
set nearest 0
set index 0
foreach entry $rows {
    if {abs([lindex $entry 0] - $middle_y) < abs([lindex $rows $nearest 0] - $middle_y)} {
        set nearest $index
    }
    incr index
}
set first [tcl::mathfunc::max 0 [expr {$nearest - 4}]]
if {$first + 8 > [llength $rows]} {
    error "revision: fewer than eight rows at x [expr {$column_x / double($units)}] um"
}

# placed cells and macros that a pair must clear
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend taken [$inst getBBox]
    }
}
proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

set row_index $first
dict for {bit pair} [revision_pairs] {
    lassign [lindex $rows $row_index] y row
    lassign $pair high low
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$column_x - ($column_x - $origin) % $site}]
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set height [[$row getSite] getHeight]
    while {[overlaps $taken $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        set x [expr {$x - $site}]
        if {$x < $origin} {
            error "revision: no free place in the row at y [expr {$y / double($units)}] um"
        }
    }
    foreach inst [list $high $low] {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts [format "revision: bit %d pair at %.3f %.3f um" $bit \
        [expr {[lindex [$high getLocation] 0] / double($units)}] [expr {$y / double($units)}]]
    incr row_index
}
