source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set list_file $::env(ECO_LIST)

proc exact {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Extraction drops the router's patches from the database in memory, so the
# violators are found in one session and repaired from a fresh load in another.
if {$::env(ECO_STEP) eq "find"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $list_file].spef
    write_spef $spef
    read_spef $spef

    # The flow's two-corner session reads slews about 7% below sign-off's, so
    # the search uses a tighter limit than the libraries' 320 ps.
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
    set report [file rootname $list_file].rpt
    report_check_types -max_slew -violators -digits 4 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend nets [[sta::sta_to_db_net [get_nets -of_objects [get_pins [exact $pin]]]] getName]
        }
    }
    set nets [lsort -unique $nets]
    set channel [open $list_file w]
    puts $channel [join $nets \n]
    close $channel
    puts "eco: [llength $nets] nets over their slew limit: $nets"
    exit
}

set channel [open $list_file]
set nets [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel

set block [ord::get_db_block]
set touched {}
set inserted {}
remove_fillers
global_route -start_incremental

# A macro clock pin on a register leaf loads it with tens of fF, which breaks the
# clock slew limit and delays the registers. Each macro's clock pins get their own buffer.
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set groups [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set library_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
        if {![llength $library_pin] || ![get_property [lindex $library_pin 0] is_clock]} continue
        dict lappend groups [$net getName] $iterm
    }
    dict for {name iterms} $groups {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set units [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / [llength $iterms] / double($units)}] [expr {$sum_y / [llength $iterms] / double($units)}]]
        insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location $location \
            -buffer_name eco_macro_clock_$index -net_name eco_macro_clock_net_$index
        lappend inserted eco_macro_clock_$index
        puts "eco: [$inst getName] clock pins on eco_macro_clock_$index at $location"
        incr index
    }
}

# nets over the slew limit: the half of the loads farthest from the driver moves to a new buffer
set index 0
foreach name $nets {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
        } else {
            lappend loads $iterm
        }
    }
    set ranked {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign $entry distance x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $far] / double($units)}] [expr {$sum_y / [llength $far] / double($units)}]]
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $pins -location $location \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    lappend inserted eco_slew_$index
    puts "eco: $name split, [llength $far] loads on eco_slew_$index at $location"
    incr index
}

# legalize, then reroute every net of a cell that moved
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $inserted || [dict get $before $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets to reroute"

foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
