# the spare cells of a level for metal-only changes: instance, cell, and lower-left corner in um
read_db $::env(SPARES_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    lappend rows [list $group [$inst getName] [[$inst getMaster] getName] [expr {$x / $units}] [expr {$y / $units}]]
}
if {![llength $rows]} {
    puts "FAIL spares: no spare cells in $::env(SPARES_DATABASE)"
    exit 1
}

set channel [open $::env(SPARES_LIST) w]
puts $channel "instance,cell,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    lassign $row group name master x y
    puts $channel [format "%s,%s,%.3f,%.3f" $name $master $x $y]
}
close $channel
puts "spares: [llength $rows] cells written to $::env(SPARES_LIST)"
