read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]

set channel [open $::env(ECO_CHANGED)]
set changed [dict create]
foreach name [split [read $channel] \n] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $channel

# The picture shows the cells and only the wires of the changed nets, over the box that holds
# their cells with 5 um to spare. The power grid and every other wire are left out; the database is
# not written.
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {![dict exists $changed [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
}
set margin [ord::microns_to_dbu 5]
set area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
    [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]]
puts "image: area $area um"
set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 900.0}] $::env(IMAGE_FILE)
