source [file join [file dirname [info script]] common.tcl]
set file $::env(HANDOFF_LIBERTY)
set view "liberty [file tail $file]"

if {[catch {read_liberty $file} message]} {
    give_up $view "read_liberty stopped: $message"
}
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
    give_up $view "no cell $design"
}
set problems {}

# ports against the macro's pins
set directions {INPUT input OUTPUT output INOUT bidirect}
foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
        set found([get_name $port]) [get_property $port direction]
    }
}
foreach pin $facts(pins) {
    lassign $pin name direction type
    if {![info exists found($name)]} {
        lappend problems "no port $name"
        continue
    }
    if {$type eq "SIGNAL" && $found($name) ne [dict get $directions $direction]} {
        lappend problems "port $name is $found($name), the macro's pin $direction"
    }
    unset found($name)
}
foreach name [array names found] {
    lappend problems "port $name is not a pin of the macro"
}

# timing arcs from the clock pins, which get_timing_edges returns as a single list element
set clocks {}
set roles {}
foreach arcs [lindex [get_timing_edges -of_objects $cell] 0] {
    set from [$arcs from]
    if {$from ne "NULL" && [get_property $from is_clock]} {
        dict incr roles [$arcs role]
        if {[get_name $from] ni $clocks} {
            lappend clocks [get_name $from]
        }
    }
}
foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
        lappend problems "no $role arc from a clock pin"
    }
}
if {[llength $problems]} {
    exit [verdict $view $problems {}]
}

# The corners are ordered by their worst clock-to-output, timed with ideal clocks at the pins
# because the model carries the tree latency in its arcs.
set names {}
set declarations {}
foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {[$port is_bus_bit] || !($direction eq "output" || $name in $clocks)} {
        continue
    }
    set range ""
    if {[$port is_bus]} {
        set members [$port member_iterator]
        set bits {}
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
}
set probe [file join $::env(HANDOFF_WORK) probe_[file rootname [file tail $file]].v]
set channel [open $probe w]
puts $channel "module probe ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_$design ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $probe
link_design probe
create_clock -name probe -period 1000 [get_ports $clocks]
set_output_delay 0 -clock probe [all_outputs]
set paths [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
    exit [verdict $view [list "no path from a clock pin to an output"] {}]
}
set path [lindex $paths 0]
set delay [expr {1000.0 - [get_property $path slack]}]
puts [format "RESULT clock_to_output %.1f %s" $delay [get_full_name [get_property $path endpoint]]]

exit [verdict $view {} [format "cell %s, %d ports, clock pins %s with %s arcs, worst clock-to-output %.1f ps" \
    $design [llength $facts(pins)] [join $clocks {, }] \
    [join [lmap {role count} $roles {format "%d %s" $count $role}] {, }] $delay]]
