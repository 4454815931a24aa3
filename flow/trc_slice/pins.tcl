proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# pins spread evenly along one edge, west to east, on M5 tracks
proc place_edge {names edge} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set left [expr {[$die xMin] / double($units)}]
    set right [expr {[$die xMax] / double($units)}]
    set y [expr {$edge eq "south" ? [$die yMin] / double($units) : [$die yMax] / double($units)}]
    set pitch [expr {($right - $left - 2.0) / [llength $names]}]
    set track 0.048
    set index 0
    foreach name $names {
        set x [expr {$left + 1.0 + ($index + 0.5) * $pitch}]
        set x [expr {0.012 + $track * round(($x - 0.012) / $track)}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# south edge, under the input registers
set south [concat \
    [bus scan_in 8] scan_en \
    hdr_valid [bus hdr_desc 96] \
    [bus vc_occupancy 48] [bus vc_stall 8] \
    [bus scan_out 8]]
place_edge $south south

# north edge, in the top's bus order
set north [concat \
    [bus cong_backed_up 8] [bus cong_stalled 8] \
    [bus time_now 32] epoch_now epoch_roll \
    clk rst_n [bus slice_id 2] \
    cfg_req cfg_write [bus cfg_addr 10] [bus cfg_wdata 32] [bus cfg_rdata 32] \
    rec_ready rec_valid rec_last [bus rec_data 32]]
place_edge $north north

# every port on an edge
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no edge for [join $unplaced {, }]"
}
