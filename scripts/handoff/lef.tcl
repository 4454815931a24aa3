source [file join [file dirname [info script]] common.tcl]
set file $::env(HANDOFF_LEF)
set view "lef [file tail $file]"

if {[catch {read_lef $::env(HANDOFF_TECH_LEF)} message]} {
    give_up $view "the kit's technology LEF did not read: $message"
}
if {[catch {read_lef $file} message]} {
    give_up $view "read_lef stopped: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    give_up $view "no macro $design"
}
set units [expr {double([[$master getLib] getDbUnitsPerMicron])}]
set problems {}

# outline
if {[$master getType] ne "BLOCK"} {
    lappend problems "class [$master getType] where BLOCK is expected"
}
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]
lassign $facts(die) die_width die_height
if {![same $width $die_width] || ![same $height $die_height]} {
    lappend problems "size $width x $height um against the die's $die_width x $die_height um"
}

# pins against the database's ports, each signal pin on the same layer and box
set shapes 0
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend boxes $shape
        }
    }
    set found([$mterm getName]) [list [$mterm getIoType] [$mterm getSigType] $boxes]
    incr shapes [llength $boxes]
}
foreach pin $facts(pins) {
    lassign $pin name direction type layer x0 y0 x1 y1
    if {![info exists found($name)]} {
        lappend problems "no pin $name"
        continue
    }
    lassign $found($name) lef_direction lef_type boxes
    unset found($name)
    if {$lef_direction ne $direction || $lef_type ne $type} {
        lappend problems "pin $name is $lef_direction $lef_type, the database has $direction $type"
    }
    if {![llength $boxes]} {
        lappend problems "pin $name has no shape"
        continue
    }
    if {$type ne "SIGNAL"} {
        continue
    }
    set lef_layer [[[lindex $boxes 0] getTechLayer] getName]
    set lef_box [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    set matched [expr {$lef_layer eq $layer}]
    foreach lef $lef_box database [list $x0 $y0 $x1 $y1] {
        if {![same [expr {$lef / $units}] $database]} {
            set matched 0
        }
    }
    if {!$matched} {
        lappend problems "pin $name on $lef_layer [format {%.3f %.3f %.3f %.3f} {*}[lmap value $lef_box {expr {$value / $units}}]], the database has $layer $x0 $y0 $x1 $y1"
    }
}
foreach name [array names found] {
    lappend problems "pin $name is not in the database"
}
set obstructions [llength [$master getObstructions]]
if {!$obstructions} {
    lappend problems "no obstruction"
}

# a child level placed here must match its own hand-off LEF
set children {}
foreach entry $facts(masters) {
    lassign $entry name type placed_width placed_height pins
    set child [file join $::env(HANDOFF_DIR) $name $name.lef]
    if {$type ne "BLOCK" || ![file exists $child]} {
        continue
    }
    if {[catch {read_lef $child} message]} {
        lappend problems "$name.lef did not read: $message"
        continue
    }
    set macro [[ord::get_db] findMaster $name]
    set child_units [expr {double([[$macro getLib] getDbUnitsPerMicron])}]
    set child_width [expr {[$macro getWidth] / $child_units}]
    set child_height [expr {[$macro getHeight] / $child_units}]
    set child_pins [llength [$macro getMTerms]]
    if {![same $child_width $placed_width] || ![same $child_height $placed_height] || $child_pins != $pins} {
        lappend problems "$name.lef is $child_width x $child_height um with $child_pins pins, the $name placed here $placed_width x $placed_height um with $pins pins"
    } else {
        lappend children "$name.lef matches the $name placed here"
    }
}

set summary "macro $design $width x $height um, [llength $facts(pins)] pins with $shapes shapes, $obstructions obstructions"
if {[llength $children]} {
    append summary ", [join $children {, }]"
}
exit [verdict $view $problems $summary]
