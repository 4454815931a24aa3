source [file join [file dirname [info script]] plan.tcl]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

# the centre of a slice pin across the slice, in R0
proc slice_pin_x {pin_name} {
    set master [[ord::get_db] findMaster trc_slice]
    set mterm [$master findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        error "pins: the slice has no pin $pin_name"
    }
    set box [$mterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc snap_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# pins in a row along the north edge, on M5 tracks
proc place_across {names first pitch} {
    set y [lindex [die_box] 3]
    set x $first
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [snap_track $x 0.012 0.048] $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# pins in a column along the east or west edge, on M4 tracks
proc place_up {names edge first pitch} {
    lassign [die_box] left bottom right top
    set x [expr {$edge eq "west" ? $left : $right}]
    set y $first
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x [snap_track $y 0.012 0.048]] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# south edge, headers, vc status and scan of each port right under their slice pins
lassign [die_box] die_left die_bottom die_right die_top
foreach origin [slice_origins] port {0 1 2 3} {
    set slice_x [lindex $origin 0]
    set pairs [list "hdr${port}_valid" hdr_valid]
    foreach {top_bus slice_bus width} [list \
            hdr${port}_desc hdr_desc 96 \
            vc${port}_occupancy vc_occupancy 48 \
            vc${port}_stall vc_stall 8 \
            scan${port}_in scan_in 8 \
            scan${port}_out scan_out 8] {
        foreach top_name [bus $top_bus $width] slice_name [bus $slice_bus $width] {
            lappend pairs $top_name $slice_name
        }
    }
    foreach {top_name slice_name} $pairs {
        set x [expr {$slice_x + [slice_pin_x $slice_name]}]
        place_pin -pin_name $top_name -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
    }
}

# north edge, middle, with the clock, reset and test pins between the two halves of the root flags
set north [concat [lrange [bus root_flag 32] 0 15] clk rst_n test_clk test_mode scan_en [lrange [bus root_flag 32] 16 31]]
set north_pitch 2.4
set middle [expr {($die_left + $die_right) / 2.0}]
place_across $north [expr {$middle - $north_pitch * ([llength $north] - 1) / 2.0}] $north_pitch

# east edge above the record bank, export stream below the register port
set export [concat exp_ready exp_valid exp_last [bus exp_data 64]]
set register [concat reg_clk reg_rst_n csr_req csr_write [bus csr_addr 16] [bus csr_wdata 32] csr_ack [bus csr_rdata 32]]
set bank_y [lindex [dict get [ram_places] bank1] 1]
set bank_height [lindex [master_size fakeram_256x128] 1]
set east_bottom [expr {$bank_y + $bank_height + 2.0}]
set east_pitch [expr {($die_top - 2.0 - $east_bottom) / ([llength $export] + [llength $register])}]
place_up [concat $export $register] east $east_bottom $east_pitch

# west edge beside the strip, the top's own scan chains
set west [concat [bus scan_top_in 8] [bus scan_top_out 8]]
set slice_y [lindex [lindex [slice_origins] 0] 1]
set strip_bottom [expr {$slice_y + [lindex [master_size trc_slice] 1]}]
place_up $west west [expr {$strip_bottom + 2.0}] 1.0

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no edge for [join $unplaced {, }]"
}
