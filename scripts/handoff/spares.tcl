# the spare cells of a level for metal-only changes: instance, cell, lower-left corner in um,
# and whether a metal-only change has taken the cell into the function
read_db $::env(SPARES_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y

    # A gate is used once its output has a net. The flop is used once its D leaves the group's
    # tie, since its clock, enable and scan pins are connected from the start.
    set used no
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
        if {[$data getNet] ne "NULL" && ![string match spare_*_low [[$data getNet] getName]]} {
            set used yes
        }
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_*_low [[$iterm getNet] getName]]} {
                set used yes
            }
        }
    }
    lappend rows [list $group [$inst getName] [[$inst getMaster] getName] [expr {$x / $units}] [expr {$y / $units}] $used]
}
if {![llength $rows]} {
    puts "FAIL spares: no spare cells in $::env(SPARES_DATABASE)"
    exit 1
}

set channel [open $::env(SPARES_LIST) w]
puts $channel "instance,cell,x_um,y_um,used"
set used 0
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    lassign $row group name master x y in_use
    puts $channel [format "%s,%s,%.3f,%.3f,%s" $name $master $x $y $in_use]
    incr used [expr {$in_use eq "yes"}]
}
close $channel
puts "spares: [llength $rows] cells written to $::env(SPARES_LIST), $used of them used"
