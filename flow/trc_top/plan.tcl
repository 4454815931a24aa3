proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the site and M5 track grids meet every 0.432 um across, the rows and M4 tracks every 2.16 um up
proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

proc snap_down {value grid} {
    return [expr {$grid * floor($value / $grid + 1e-9)}]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "plan: no master $name"
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# slices in a row on the south band, west to east, all in R0
proc slice_origins {} {
    lassign [core_box] core_left core_bottom
    lassign [master_size trc_slice] width
    set band 3.24
    set channel 5.184
    # narrower than the 2.7 um row halo, so that no sliver of rows is left west of slice 0
    set west_gap 2.376
    set y [snap [expr {$core_bottom + $band}] 2.16]
    set origins {}
    for {set port 0} {$port < 4} {incr port} {
        set x [snap [expr {$core_left + $west_gap + $port * ($width + $channel)}] 0.432]
        lappend origins [list $x $y]
    }
    return $origins
}

# Record bank 1 stands at the east edge with its pins facing west, and bank 0 is mirrored
# 20 um to its west. The log SRAM stands above bank 0 and faces east like it.
proc ram_places {} {
    lassign [core_box] core_left core_bottom core_right core_top
    lassign [master_size fakeram_256x128] bank_width bank_height
    set y [lindex [lindex [slice_origins] 0] 1]
    set east [snap_down [expr {$core_right - $bank_width}] 0.432]
    set west [snap_down [expr {$east - 20.0 - $bank_width}] 0.432]
    set log_y [snap [expr {$y + $bank_height + 4.32}] 2.16]
    return [list \
        bank1 [list $east $y R0] \
        bank0 [list $west $y MY] \
        log [list $west $log_y MY]]
}
