source [file join [file dirname [info script]] bumps.tcl]

# a square M9 pad at each bump, over the straps of its column, which is also the net's pin
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($::pad_size / 2.0 * $units)}]
foreach {x rail} $::bump_columns {
    set net [$block findNet $rail]
    set wire [odb::dbSWire_create $net ROUTED]
    set port [$block findBTerm $rail]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $rail]
        $port setIoType INOUT
        $port setSigType [$net getSigType]
    }
    foreach y $::bump_rows {
        set cx [expr {round($x * $units)}]
        set cy [expr {round($y * $units)}]
        set box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
        odb::dbSBox_create $wire $m9 {*}$box STRIPE
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m9 {*}$box
        $pin setPlacementStatus FIRM
    }
}
