source [file join [file dirname [info script]] plan.tcl]

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc place_firm {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set block [ord::get_db_block]

# slices, port order west to east
set slices [instances_of trc_slice]
set banks [instances_of fakeram_256x128]
set logs [instances_of fakeram_256x64]
if {[llength $slices] != 4 || [llength $banks] != 2 || [llength $logs] != 1} {
    error "macros: expected 4 slices, 2 record banks and 1 log SRAM, found\
        [llength $slices], [llength $banks] and [llength $logs]"
}
foreach name $slices origin [slice_origins] {
    place_firm $name {*}$origin R0
}

# record banks and event log at the east end
set places [ram_places]
place_firm [lindex $banks 0] {*}[dict get $places bank0]
place_firm [lindex $banks 1] {*}[dict get $places bank1]
place_firm [lindex $logs 0] {*}[dict get $places log]

# channels between slices stay free of cells
set slice_boxes {}
foreach name $slices {
    lappend slice_boxes [[$block findInst $name] getBBox]
}
for {set port 0} {$port < 3} {incr port} {
    set west [lindex $slice_boxes $port]
    set east [lindex $slice_boxes [expr {$port + 1}]]
    odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}
