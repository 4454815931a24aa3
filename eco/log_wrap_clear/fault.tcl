# deliberate test bug: each planted fault of the metal-only change damages the change's final
# database in a copy of the project, and sign-off must fail on it
set database build/trc_top_log_wrap_clear/final.odb
source build/trc_top_log_wrap_clear/plan.tcl
read_db $database
set block [ord::get_db_block]
set channel [open build/trc_top_log_wrap_clear/spare_flop.txt]
set flop [$block findInst [string trim [read $channel]]]
close $channel
set group [string range [$flop getName] 0 end-5]

proc reconnect {iterm net} {
    foreach object [list [$iterm getInst] $net] {
        $object setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
}

switch $::env(FAULT) {
    revision_on_tielo {
        lassign $plan_revision_ties high low
        set high [$block findInst $high]
        set low [$block findInst $low]
        set value [[$high findITerm H] getNet]
        set unused [[$low findITerm L] getNet]
        reconnect [$high findITerm H] $unused
        reconnect [$low findITerm L] $value
    }
    spare_d_tied_low {
        reconnect [$flop findITerm D] [$block findNet ${group}_low]
    }
    clear_term_lost {
        reconnect [[$block findInst ${group}_nand_1] findITerm A] [$block findNet ${group}_low]
    }
    base_cell_moved {
        set inst [$block findInst $plan_old_flop]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
    }
    old_flag_at_multiplexer {
        set old [$block findInst $plan_old_flop]
        foreach entry $plan_moved_pins {
            lassign $entry name pin
            reconnect [[$block findInst $name] findITerm $pin] [[$old findITerm QN] getNet]
        }
    }
    default {
        error "fault: no fault $::env(FAULT)"
    }
}
write_db $database
puts "fault: $::env(FAULT) planted in $database"
