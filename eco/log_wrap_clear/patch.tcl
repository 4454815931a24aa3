source $::env(ECO_PLAN)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [center [$iterm getInst]]
    }
    return [list $x $y]
}

# the nearest pin of a net to a point, and its distance
proc nearest_pin {net place} {
    set best {}
    set best_distance 1e30
    foreach iterm [$net getITerms] {
        set here [pin_place $iterm]
        if {[distance $here $place] < $best_distance} {
            set best_distance [distance $here $place]
            set best $here
        }
    }
    return [list $best $best_distance]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}

# connections before the change
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}

# spare groups, each with its cells by role
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group role]} {
        dict set groups $group $role $inst
    }
}
set roles {inverter_1 nand_1 nand_2 inverter_2 aoi22 nor_1 flop buffer}
dict for {group cells} $groups {
    foreach role $roles {
        if {![dict exists $cells $role]} {
            error "patch: spare group $group has no $role"
        }
    }
}

# The group is chosen by the summed distance from its centre to the nearest pin of each
# tap, to the loads that move to its flop, and to the old flag, which its flop replaces.
set old_flop [$block findInst $plan_old_flop]
if {$old_flop eq "NULL"} {
    error "patch: no $plan_old_flop"
}
set moved {}
foreach entry $plan_moved_pins {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no $name"
    }
    lappend moved [$inst findITerm $pin]
}
set ranking {}
dict for {group cells} $groups {
    set place [center [dict get $cells flop]]
    set cost [distance $place [center $old_flop]]
    foreach iterm $moved {
        set cost [expr {$cost + [distance $place [pin_place $iterm]]}]
    }
    dict for {tap nets} $plan_taps {
        set best 1e30
        foreach name $nets {
            set best [expr {min($best, [lindex [nearest_pin [find_net $name] $place] 1])}]
        }
        set cost [expr {$cost + $best}]
    }
    lappend ranking [list $group $cost]
}
set ranking [lsort -real -index 1 $ranking]
puts "patch: spare groups by summed distance to the taps and loads, in um:"
foreach entry $ranking {
    puts [format "  spare_%s %.1f" [lindex $entry 0] [expr {[lindex $entry 1] / double($units)}]]
}
set rank [expr {[info exists ::env(ECO_SPARE_RANK)] ? $::env(ECO_SPARE_RANK) : 0}]
set group [lindex $ranking $rank 0]
set cells [dict get $groups $group]
set place [center [dict get $cells flop]]
puts "patch: spare group $group (rank $rank)"

# each tap from its candidate nearest to the group
set taps [dict create]
dict for {tap nets} $plan_taps {
    set best {}
    set best_distance 1e30
    foreach name $nets {
        set here [lindex [nearest_pin [find_net $name] $place] 1]
        if {$here < $best_distance} {
            set best $name
            set best_distance $here
        }
    }
    dict set taps $tap [find_net $best]
    puts [format "patch: %s taps %s, %.1f um from the group" $tap $best [expr {$best_distance / double($units)}]]
}

# dont_touch is lifted from the cells and nets that change and set again afterwards
set touched {}
proc touch {object} {
    global touched
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend touched $object
    }
}
proc move {iterm net} {
    touch [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
    }
    touch $net
    $iterm disconnect
    $iterm connect $net
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "patch: net $name exists"
    }
    return $net
}

# A tap named in ECO_BUFFERED_TAPS goes through the free spare buffer nearest to its net's
# nearest pin, where pre-route timing found that the far load would cost the tapped paths
# their margin.
set buffered [expr {[info exists ::env(ECO_BUFFERED_TAPS)] ? $::env(ECO_BUFFERED_TAPS) : ""}]
foreach tap $buffered {
    set net [dict get $taps $tap]
    set pin_place [lindex [nearest_pin $net $place] 0]
    set best {}
    set best_distance 1e30
    dict for {other other_cells} $groups {
        if {$other eq $group || [[[dict get $other_cells buffer] findITerm Y] getNet] ne "NULL"} continue
        set here [distance [center [dict get $other_cells buffer]] $pin_place]
        if {$here < $best_distance} {
            set best [dict get $other_cells buffer]
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "patch: no free spare buffer for $tap"
    }
    set output [new_net log_wrap_clear_${tap}_buffered]
    move [$best findITerm A] $net
    move [$best findITerm Y] $output
    dict set taps $tap $output
    puts "patch: $tap through [$best getName]"
}

# the flag's next state in the group (plan.py proves this form)
set flop [dict get $cells flop]
set flop_output [[$flop findITerm QN] getNet]
set select [new_net log_wrap_clear_status_word]
set read_n [new_net log_wrap_clear_clear_n]
set full [new_net log_wrap_clear_index_full]
set flag [new_net log_wrap_clear_flag]
set hold_n [new_net log_wrap_clear_next_n]
set next [new_net log_wrap_clear_next]
foreach {role pin net} [list \
    inverter_1 A [dict get $taps word_not_status] inverter_1 Y $select \
    nand_1 A [dict get $taps decode_own_read] nand_1 B $select nand_1 Y $read_n \
    nand_2 A [dict get $taps index_not_full] nand_2 B [dict get $taps index_not_full] nand_2 Y $full \
    inverter_2 A $flop_output inverter_2 Y $flag \
    aoi22 A1 [dict get $taps serve] aoi22 A2 $full aoi22 B1 $flag aoi22 B2 $read_n aoi22 Y $hold_n \
    nor_1 A [dict get $taps reset] nor_1 B $hold_n nor_1 Y $next] {
    move [[dict get $cells $role] findITerm $pin] $net
}

# Cells of the group named in ECO_HOLD_DELAY go in series before the flop's D, to delay the
# new paths into it. An XOR2 passes its input through, with its other input left on the tie.
set delay_stages [expr {[info exists ::env(ECO_HOLD_DELAY)] ? $::env(ECO_HOLD_DELAY) : ""}]
set stage_input $next
foreach role $delay_stages {
    set stage_output [new_net log_wrap_clear_next_delay_$role]
    move [[dict get $cells $role] findITerm A] $stage_input
    move [[dict get $cells $role] findITerm Y] $stage_output
    set stage_input $stage_output
}
move [$flop findITerm D] $stage_input

# the read multiplexer takes the new flag; the old flag keeps its chain successor
foreach iterm $moved {
    move $iterm $flop_output
}

# revision bit 0 from its TIEHI
lassign $plan_revision_ties high low
set high [$block findInst $high]
set low [$block findInst $low]
set value [[$low findITerm L] getNet]
set unused [[$high findITerm H] getNet]
touch $high
touch $low
touch $value
touch $unused
[$low findITerm L] disconnect
[$high findITerm H] disconnect
[$high findITerm H] connect $value
[$low findITerm L] connect $unused
$unused rename [string map {.high .low} [$unused getName]]
foreach object $touched {
    $object setDoNotTouch 1
}

# nets whose pins changed lose their wires and are listed for routing
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    lappend changed $net
}
set report [open $::env(ECO_REPORTS)/planned_nets.txt w]
puts $report "nets whose connections change, with their pins before and after"
set routed [open $::env(ECO_CHANGED) w]
set tapped [open $::env(ECO_TAPPED) w]
foreach net $changed {
    set name [$net getName]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "(new net)"}]
    puts $report "$name\n  before: $old\n  after:  [net_pins $net]"
    if {[llength [net_pins $net]] > 1} {
        puts $routed $name
    }

    # A net that only gains loads keeps its wire, and the route adds a branch to the new loads,
    # so that its wires on the upper layers stay. Every other changed net loses its wire.
    set gained {}
    foreach pin [net_pins $net] {
        if {$old ne "(new net)" && $pin ni $old} {
            lappend gained $pin
        }
    }
    set kept [expr {$old ne "(new net)" && [llength $gained] && [llength $gained] + [llength $old] == [llength [net_pins $net]]}]
    if {$kept && [$net getWire] ne "NULL"} {
        puts $tapped [join [list $name {*}$gained] \t]
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $report
close $routed
close $tapped
puts "patch: [llength $changed] nets change, listed in $::env(ECO_REPORTS)/planned_nets.txt"

set channel [open $::env(ECO_SPARE_FLOP) w]
puts $channel [$flop getName]
close $channel
write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
