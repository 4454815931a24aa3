read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(HANDOFF_FACTS) w]
puts $channel "design [$block getName]"
set die [$block getDieArea]
puts $channel [format "die %.4f %.4f" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]

# ports, with the box of each signal pin
foreach term [$block getBTerms] {
    set box [$term getBBox]
    set layer none
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    puts $channel [format "pin %s %s %s %s %.4f %.4f %.4f %.4f" [$term getName] [$term getIoType] [$term getSigType] \
        $layer [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# instances that the netlist view keeps, as views.tcl leaves out fill, taps and decaps
set logical 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]} {
        incr logical
    }
}
puts $channel "instances $logical"
dict for {name master} $masters {
    puts $channel [format "master %s %s %.4f %.4f %d" $name [$master getType] \
        [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}] [llength [$master getMTerms]]]
}

# signal nets that routing left without wire
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        puts $channel "unwired [$net getName]"
    }
}
close $channel
