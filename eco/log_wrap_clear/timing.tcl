# One corner and one mode a session, since with several corners loaded a generated clock's
# latency mixes them. ECO_STATE is "before" (release 2.0's database with its sign-off
# extraction), "after" (the patched database before routing: the changed nets estimated
# from placement, every other net extracted) or "final" (the routed change with its own
# sign-off extraction).
set eco_corner $::env(ECO_CORNER)
set eco_mode $::env(ECO_MODE)
set eco_state $::env(ECO_STATE)
set ::env(CORNERS) $eco_corner

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode the
# registers behind the gates would go untimed. The session reads copies of the sequential
# libraries without that condition, as the flow's own shift-mode ECO step does.
if {$eco_mode eq "shift"} {
    set key "[string toupper $eco_corner]_LIB_FILES"
    set copies $::env(ECO_WORK)/liberty_$eco_corner
    file mkdir $copies
    set files {}
    foreach file $::env($key) {
        if {[string match *_SEQ_* [file tail $file]]} {
            set copy $copies/[file tail $file]
            exec sed {/when : "(ENA) + (!ENA \* SE)";/d} $file > $copy
            if {[file size $copy] == [file size $file]} {
                error "timing: no clock-gate condition removed from $file"
            }
            set file $copy
        }
        lappend files $file
    }
    set ::env($key) $files
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

switch $eco_state {
    before { read_db $::env(ECO_START) }
    after { read_db $::env(ECO_PATCHED) }
    final { read_db $::env(ECO_FINAL) }
}
set ::clock_tree_built 1
read_sdc [expr {$eco_mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(FUNC_SDC_FILE)}]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# changed nets
set channel [open $::env(ECO_CHANGED)]
set changed [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel

# The extraction of release 2.0 serves every net that keeps its pins. The changed nets are
# taken out of it and keep the placement estimate, with their new loads.
set spef [expr {$eco_state eq "final" ? $::env(ECO_FINAL_SPEF) : $::env(ECO_SPEF)}]
if {$eco_state eq "after"} {
    estimate_parasitics -placement
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set wanted [dict create]
    foreach name $changed {
        dict set wanted $name 1
    }
    set indices [dict create]
    foreach line [split [lindex [regexp -inline {\*NAME_MAP\n.*?\n\n} $text] 0] \n] {
        if {[llength $line] == 2 && [dict exists $wanted [lindex $line 1]]} {
            dict set indices [lindex $line 0] 1
        }
    }
    set kept {}
    set skip 0
    foreach line [split $text \n] {
        if {[string match "*D_NET *" $line]} {
            set skip [dict exists $indices [lindex $line 1]]
        }
        if {!$skip} {
            lappend kept $line
        }
        if {$skip && $line eq "*END"} {
            set skip 0
        }
    }
    set spef $::env(ECO_WORK)/filtered_${eco_corner}_$eco_mode.spef
    set channel [open $spef w]
    puts $channel [join $kept \n]
    close $channel
    puts "timing: [dict size $indices] changed nets taken out of the extraction"
}
read_spef $spef

proc worst {path_delay args} {
    set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "-"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# the worst setup and hold slack through each changed net that exists in this state, and of
# the design
set output [open $::env(ECO_WORK)/${eco_state}_${eco_corner}_$eco_mode.txt w]
puts $output "design [worst max] [worst min]"
foreach name $changed {
    set net [get_nets -quiet $name]
    if {![llength $net]} continue
    puts $output "$name [worst max -through $net] [worst min -through $net]"
}

# the old flag's paths (its own next state and its chain successor's scan input) and every
# path into and out of the spare flop
source $::env(ECO_PLAN)
set channel [open $::env(ECO_SPARE_FLOP)]
set spare [string trim [read $channel]]
close $channel
foreach {label cell} [list old_flag $plan_old_flop spare_flop $spare] {
    set cells [get_cells $cell]
    puts $output "from_$label [worst max -from $cells] [worst min -from $cells]"
    puts $output "to_$label [worst max -to $cells] [worst min -to $cells]"
}
close $output
report_checks -path_delay max -through [get_nets -quiet $changed] -group_path_count 5 -digits 1 \
    > $::env(ECO_WORK)/${eco_state}_${eco_corner}_${eco_mode}_paths.rpt
report_checks -path_delay min -through [get_nets -quiet $changed] -group_path_count 5 -digits 1 \
    >> $::env(ECO_WORK)/${eco_state}_${eco_corner}_${eco_mode}_paths.rpt
