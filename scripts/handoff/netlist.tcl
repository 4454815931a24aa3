source [file join [file dirname [info script]] common.tcl]
set file $::env(HANDOFF_NETLIST)
set check $::env(HANDOFF_CHECK)
set work $::env(HANDOFF_WORK)
if {$check eq "sdc"} {
    set view "sdc [file tail $::env(HANDOFF_SDC)]"
} else {
    set view "netlist [file tail $file]"
}

proc warnings {output} {
    set found {}
    foreach line [split $output \n] {
        if {[regexp {Warning|Error} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# the kit's slow Liberty, and each macro's own: a level's from its hand-off views, an SRAM's from the kit
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries {*}[lsort [glob -nocomplain $kit/asap7sc7p5t_*_${vt}_SS_nldm_2*]]
}
if {[llength $libraries] != 15} {
    give_up $view "[llength $libraries] of the kit's 15 slow Liberty files found in $kit"
}
set macros {}
foreach entry $facts(masters) {
    lassign $entry name type
    if {$type ne "BLOCK"} {
        continue
    }
    lappend macros $name
    set level [file join $::env(HANDOFF_DIR) $name ${name}_slow.lib]
    if {[file exists $level]} {
        lappend libraries $level
    } elseif {[file exists $kit/$name.lib]} {
        lappend libraries $kit/$name.lib
    } else {
        give_up $view "no Liberty for the macro $name"
    }
}
sta::redirect_string_begin
set failed [catch {
    foreach library $libraries {
        read_liberty $library
    }
} message]
sta::redirect_string_end
if {$failed} {
    give_up $view "a Liberty file did not read: $message"
}

# link, where a missing cell becomes a black box with a warning
sta::redirect_string_begin
set failed [catch {
    read_verilog $file
    link_design $design
} message]
set output [sta::redirect_string_end]
if {$failed} {
    give_up $view "the netlist did not link: $message"
}
set problems [warnings $output]
set cells [get_cells *]
set unresolved 0
foreach cell $cells {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        incr unresolved
    }
}
if {$unresolved} {
    lappend problems "$unresolved cells without a Liberty cell"
}
if {[llength $cells] != $facts(instances)} {
    lappend problems "[llength $cells] cells, the database has $facts(instances) without fill, taps and decaps"
}
set ports {}
foreach port [get_ports *] {
    lappend ports [get_full_name $port]
}
foreach pin $facts(pins) {
    lassign $pin name direction type
    if {$type eq "SIGNAL" && $name ni $ports} {
        lappend problems "no port $name"
    }
}

if {$check ne "sdc"} {
    set blocks 0
    foreach cell $cells {
        if {[get_property $cell ref_name] in $macros} {
            incr blocks
        }
    }
    set failed [verdict $view $problems "[llength $cells] cells linked, none unresolved, $blocks of them macros, [llength $ports] ports"]
    if {$check eq "netlist"} {
        exit $failed
    }
    if {$failed} {
        give_up "spef [file tail $::env(HANDOFF_SPEF)]" "not read, as the netlist did not link cleanly"
    }
    set view "spef [file tail $::env(HANDOFF_SPEF)]"

    # every warning of the reader names a net or pin that the netlist lacks
    sta::redirect_string_begin
    set failed [catch {read_spef $::env(HANDOFF_SPEF)} message]
    set output [sta::redirect_string_end]
    if {$failed} {
        give_up $view "read_spef stopped: $message"
    }
    set problems [warnings $output]

    # Only drivers without wire may be left out: inputs that nothing reads, the tree's dummy
    # loads, whose outputs have no net, and cell outputs whose net has no load, such as a clock
    # buffer whose registers the ECO moved up their branch.
    set report [file join $work annotation.rpt]
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set section none
    set counts {}
    set unread {}
    set open {}
    set unloaded {}
    foreach line $lines {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            dict set counts unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            dict set counts partial $count
            if {$count} {
                lappend problems "$count partially annotated drivers, see $report"
            }
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section ne "unannotated"} {
                continue
            }
            set port [get_ports -quiet $name]
            set pin [get_pins -quiet $name]
            if {[llength $port] && [get_property $port direction] eq "input" && $name in $facts(unwired)} {
                lappend unread $name
            } elseif {[llength $pin] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
                lappend open $name
            } elseif {[llength $pin] && [get_property $pin direction] eq "output"
                      && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
                      && ![llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
                lappend unloaded $name
            } else {
                lappend problems "unannotated driver $name"
            }
        } elseif {[string trim $line] ne ""} {
            lappend problems "unread report line '$line'"
        }
    }
    if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
        give_up $view "report_parasitic_annotation gave no counts, see $report"
    }
    set listing [file join $work unannotated.txt]
    set channel [open $listing w]
    foreach name $unread {
        puts $channel "$name input read by no cell, so it has no wire"
    }
    foreach name $open {
        puts $channel "$name output with no net, a dummy load of the clock tree"
    }
    foreach name $unloaded {
        puts $channel "$name output whose net has no load"
    }
    close $channel
    set nets [llength [get_nets *]]
    exit [verdict $view $problems "$nets nets, every driver with wire annotated; [llength $unread] unread inputs, [llength $open] dummy-load outputs and [llength $unloaded] outputs without a load have no wire, listed in $listing"]
}

# a mode's constraints, where every warning names an object that the netlist lacks
if {[llength $problems]} {
    give_up $view "not read, as the netlist did not link cleanly"
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
set output [sta::redirect_string_end]
set problems [warnings $output]
if {$failed} {
    lappend problems "read_sdc stopped: $message"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
    lappend problems "no clock"
}
exit [verdict $view $problems "read on the linked netlist without a warning, clocks [join $clocks {, }]"]
