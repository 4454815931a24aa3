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
    if {$corner eq "slow"} {
        write_spef $directory/$design.spef
    }
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $directory/${design}_$corner.lib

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
