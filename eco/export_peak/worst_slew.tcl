# openroad -no_init -exit eco/export_peak/worst_slew.tcl
# env: RUN (a sign-off run folder of the top); prints the highest slew at SS on a signal pin
# held to the libraries' 320 ps, from the run's own layout and extraction

set run $::env(RUN)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [concat [glob $nldm/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] \
        [list $nldm/fakeregfile_128x64.lib $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib \
        build/trc_slice/views/trc_slice_slow.lib]] {
    read_liberty $file
}
foreach file [list $run/layout/final.odb $run/parasitics/SS.spef] {
    if {![file exists $file]} {
        puts "FAIL worst slew: $file is missing"
        exit 1
    }
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/SS.spef] 1]
read_spef $run/parasitics/SS.spef
sta::set_path_divider /
read_sdc sdc/trc_top_func.sdc
set_propagated_clock [all_clocks]

set worst {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    lappend worst [list $slew [get_full_name $pin]]
}
if {![llength $worst]} {
    puts "FAIL worst slew: no pin was timed"
    exit 1
}
set worst [lsort -real -decreasing -index 0 $worst]
foreach entry [lrange $worst 0 4] {
    puts [format "slew %.1f ps at %s" {*}$entry]
}
