# the TIEHI and TIELO cells of each revision bit, as a dict of bit and the pair in that order
proc revision_pairs {} {
    set pairs [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {g_revision\\?\[(\d+)\\?\]\.u_revision_bit\.u_tie_(high|low)$} [$inst getName] -> bit side]} {
            dict set pairs $bit $side $inst
        }
    }
    set found {}
    foreach bit [lsort -integer [dict keys $pairs]] {
        set pair [dict get $pairs $bit]
        if {![dict exists $pair high] || ![dict exists $pair low]} {
            error "revision: bit $bit has no complete tie pair"
        }
        lappend found $bit [list [dict get $pair high] [dict get $pair low]]
    }
    if {[dict size $found] != 8} {
        error "revision: [dict size $found] tie pairs found, expected 8"
    }
    return $found
}
