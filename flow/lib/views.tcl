set corner $::env(VIEWS_CORNER)

# ADDITIONAL_LIBS holds a child level's slow view, so the typical corner takes the child's typical one
set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    fast $::env(FAST_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) [string map {_slow.lib _typical.lib} $::env(ADDITIONAL_LIBS)]]]
foreach file [dict get $libraries $corner] {
    read_liberty $file
}
read_db $::env(VIEWS_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the clock port's driving cell into every arc, so the views see ideal drivers
set directory $::env(VIEWS_DIR)
file mkdir $directory
set channel [open $::env(FUNC_SDC_FILE)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
close $channel
set channel [open $directory/constraints_$corner.sdc w]
puts $channel $constraints
close $channel
read_sdc $directory/constraints_$corner.sdc

# parasitics extracted once the level is routed, else estimated from placement
set block [ord::get_db_block]
set design [$block getName]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Once the tree is built its latency belongs in every arc, so that the top sees when the
# slice's registers are really clocked.
if {$routed} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # Extraction fills the database, not the timer: until the SPEF is read back, every net is
    # timed at its pins' capacitance alone. Views written that way, up to trc_slice-11, gave the
    # slice a mean register latency of 104.3 ps at FF where its extracted layout has about 150,
    # and hold arcs about 50 ps short on inputs whose registers sit behind a clock gate: in
    # trc_top-14 sign-off read +52 ps of hold at FF into slice 3's register port where flat
    # timing found -6.6 ps.
    set spef $directory/${design}_$corner.spef
    write_spef $spef
    read_spef $spef
    # every driver with a load must now carry parasitics
    report_parasitic_annotation -report_unannotated > $directory/annotation_$corner.rpt
    set channel [open $directory/annotation_$corner.rpt]
    set lines [split [read $channel] \n]
    close $channel
    if {![llength [lsearch -all -regexp $lines {^Found 0 partially}]]} {
        error "views: partly annotated nets, see $directory/annotation_$corner.rpt"
    }
    set bare 0
    foreach line $lines {
        if {[regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
                incr bare
            }
        }
    }
    if {$bare} {
        error "views: $bare loaded drivers without parasitics, see $directory/annotation_$corner.rpt"
    }
    if {$corner eq "slow"} {
        file copy -force $spef $directory/$design.spef
    }
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $directory/${design}_$corner.lib

# The model's arcs are scalar, taken at an ideal input edge, so a parent that drives an input
# slowly sees none of the time that the slow edge costs the level's first cells: in trc_top-16,
# slice 0's rec_ready came in at 96 ps of slew at SS and its first buffer took about 50 ps more
# than the view allowed, which left flat timing 28 ps short of setup. Each data input of the
# view therefore carries the level's input slew limit (specification, section Boundary input slew),
# which the parent's repair and sign-off then hold it to.
if {[info exists ::env(VIEWS_INPUT_SLEW)] && $::env(VIEWS_INPUT_SLEW) ne ""} {
    set file $directory/${design}_$corner.lib
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set limited {}
    set count 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        lappend limited $line
        if {[regexp {^(\s*)direction : input;$} $line -> indent]
            && [regexp {^\s*pin\(} [lindex $lines [expr {$index - 1}]]]
            && ![regexp {^\s*clock : true;$} [lindex $lines [expr {$index + 1}]]]} {
            lappend limited "${indent}max_transition : $::env(VIEWS_INPUT_SLEW);"
            incr count
        }
    }
    if {!$count} {
        error "views: no data input found in $file for the input slew limit"
    }
    set channel [open $file w]
    puts -nonewline $channel [join $limited \n]
    close $channel
    puts "views: $count data inputs of $file limited to $::env(VIEWS_INPUT_SLEW) ps of slew"
}

# mean clock latency of the level's registers from its clock pin, in ps, for the top's tree
if {$routed} {
    set channel [open $directory/${design}_latency_$corner.txt w]
    puts $channel [format %.1f [mean_clock_arrival clk]]
    close $channel
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $directory/$design.lef

    # netlist without fill, taps and decaps, which have no timing view
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $directory/$design.v
}
