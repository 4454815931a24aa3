foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(CHECK_DATABASE)
read_sdc $::env(CHECK_SDC)
set failures 0

# OpenSTA passes no edge through an ICG whose test enable is held at 1, which would leave the
# gated registers of the shift mode unclocked here, so the test enable is left free as in the flow
foreach port [get_ports -quiet $::env(CHECK_FREE_PORTS)] {
    unset_case_analysis $port
}

proc verdict {name ok detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name $detail"
    if {!$ok} {
        incr ::failures
    }
}

# constraints: every endpoint, input and output timed, one clock each, no loop
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks]
verdict constraints $clean "check_setup on [file tail $::env(CHECK_SDC)]"

# macros inside the core, on the grid, apart and placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict "macro $name placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED PLACED}}] [$inst getPlacementStatus]
    verdict "macro $name in core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] ""
    verdict "macro $name on grid" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] ""
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] \
            || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
        if {!$apart} {
            verdict "macro $name apart" 0 "overlaps [$other getName]"
        }
    }
}

# supplies: every supply pin on a net of its kind once the level's rules are applied to the
# cells that placement added, and each grid connected; cells join the rails only when legalized
global_connect
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply pins" [expr {[llength $loose] == 0}] "[llength $loose] unconnected: [lrange $loose 0 4]"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        verdict "grid [$net getName]" [expr {![catch {check_power_grid -net [$net getName] -floorplanning} message]}] $message
    }
}

if {$failures} {
    puts "GPL CHECK FAIL ($failures)"
    exit 1
}
puts "GPL CHECK PASS"
