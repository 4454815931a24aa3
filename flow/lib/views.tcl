set corner $::env(VIEWS_CORNER)
set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    fast $::env(FAST_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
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
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $directory/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $directory/$design.lef
}
