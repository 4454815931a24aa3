set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# the four sketch rows, in name order
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend rows [$inst getName]
    }
}
set rows [lsort -dictionary $rows]
if {[llength $rows] != 4} {
    error "macros: expected four fakeregfile_128x64, found [llength $rows]"
}

# rows 0 and 1 on the west edge facing east, rows 2 and 3 on the east edge facing west
set master [[$block findInst [lindex $rows 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($units)}]
set macro_height [expr {[$master getHeight] / double($units)}]
set gap 6.48
set grid 2.16
set lower [expr {$core_bottom + $grid * round((($core_top - $core_bottom) / 2.0 - $gap / 2.0 - $macro_height) / $grid)}]
set upper [expr {$lower + $macro_height + $gap}]
set west $core_left
set east [expr {$core_right - $macro_width}]

place_macro -macro_name [lindex $rows 0] -location [list $west $lower] -orientation MY
place_macro -macro_name [lindex $rows 1] -location [list $west $upper] -orientation MY
place_macro -macro_name [lindex $rows 2] -location [list $east $lower] -orientation R0
place_macro -macro_name [lindex $rows 3] -location [list $east $upper] -orientation R0

foreach name $rows {
    [$block findInst $name] setPlacementStatus FIRM
}
