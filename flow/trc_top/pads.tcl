source [file join [file dirname [info script]] bumps.tcl]

# The deck allows M9 shapes 2 um wide at most, so a bump lands on the M9 straps of its column.
# Each strap under the pad carries a pin as long as the pad, and together they are the rail's
# pin at that bump.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set half [expr {round($::pad_size / 2.0 * $units)}]
foreach {x rail} $::bump_columns {
    set net [$block findNet $rail]
    set port [$block findBTerm $rail]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $rail]
        $port setIoType INOUT
        $port setSigType [$net getSigType]
    }
    set cx [expr {round($x * $units)}]

    # straps whose centre line lies under the pad
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {abs($centre - $cx) <= $half} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -unique $straps]
    if {![llength $straps]} {
        error "pads: no M9 strap of $rail under the bump column at $x um"
    }

    foreach y $::bump_rows {
        set cy [expr {round($y * $units)}]
        foreach strap $straps {
            lassign $strap left right
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] $left [expr {$cy - $half}] $right [expr {$cy + $half}]
            $pin setPlacementStatus FIRM
        }
    }
    puts "pads: $rail at x $x um on [llength $straps] straps"
}
