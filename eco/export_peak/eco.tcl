source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LIB_FLOW_DIR)/scan.tcl
source [file join [file dirname [info script]] common.tcl]
eco_load $::env(ECO_START)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

record_state
set channel [open $report_dir/released_cells.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $channel [$inst getName]
    }
}
close $channel
# Untouched nets are timed on the released top's sign-off extraction, and the nets that the
# patch and the repairs change are estimated from placement.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts [format "eco: released top, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Nets near the slew limit at SS. The released top's repair judged them by the resizer's
# wire estimate, which left place3552/A at 316 ps against 320 in sign-off (trc_top-19).
set slew_limit [expr {0.95 * 320}]
set_max_transition $slew_limit [current_design]
report_check_types -max_slew -scenes slow -violators -max_count 100000 -digits 1 > $report_dir/released_slew.rpt
set_max_transition 320 [current_design]
set tight [dict create]
set channel [open $report_dir/released_slew.rpt]
foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[get_property $pin direction] ne "input"} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    dict lappend tight [$net getName] [list $name $slew]
}
close $channel
puts "eco: [dict size $tight] nets at or over $slew_limit ps at SS: $tight"
set hold_count [llength [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100000 -endpoint_path_count 1]]
puts "eco: $hold_count released endpoints under $::env(HOLD_SLACK_MARGIN) ps of hold"

remove_fillers
keep_guides_off_slice_edges
global_route -start_incremental

# new cells and nets of the patch
proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet eco_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_$name]
    }
    return $net
}
proc source_net {source} {
    set block [ord::get_db_block]
    lassign $source kind name pin
    switch $kind {
        new {
            return [new_net $name]
        }
        flop {
            set inst [$block findInst $name]
            return [[$inst findITerm $pin] getNet]
        }
        cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: released cell $name is missing"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: released cell $name has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9_]+} $name _]_[regsub -all {[^A-Za-z0-9_]+} $pin _]]
                $iterm connect $net
            }
            return $net
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        const {
            set master [$::db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $block $master eco_tie_[incr ::tie_count]]
            set net [odb::dbNet_create $block eco_tie_net_$::tie_count]
            [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
            lappend ::added_cells $tie
            return $net
        }
    }
    error "eco: source $source not understood"
}
set tie_count 0
set added_cells {}

# new flops, scan flops of the synthesized ones
set flops {}
foreach entry $plan_flops {
    lassign $entry name master data clock
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
        error "eco: no scan flop for $name ($master)"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    [$inst findITerm QN] connect [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9_]+} $name _]_qn]
    lappend flops [list $inst $data $clock]
    lappend added_cells $inst
}

foreach entry $plan_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    if {$inst eq "NULL"} {
        error "eco: no master $master for $name"
    }
    lappend added_cells $inst
}
foreach entry $plan_cells {
    lassign $entry name master pins
    set inst [$block findInst eco_$name]
    foreach {pin source} $pins {
        if {[lindex $source 0] eq "out"} {
            [$inst findITerm $pin] connect [new_net [lindex $source 1]]
        } else {
            [$inst findITerm $pin] connect [source_net $source]
        }
    }
}
foreach entry $flops {
    lassign $entry inst data clock
    [$inst findITerm D] connect [source_net $data]
}

# changed sinks take their new cones
set released_nets {}
foreach entry $plan_sinks {
    lassign $entry name pin source
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $source]
    lappend released_nets $old
}

# Cells whose outputs no longer reach a load go, back to the registers, macros and ports. The
# nets are kept by name, since one can be reached twice and a destroyed net's handle is stale.
set removed {}
set pending [lmap net $released_nets {$net getName}]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} continue
        set busy 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {$other ne $net} {
                    foreach load [$other getITerms] {
                        if {![$load isOutputSignal]} {
                            set busy 1
                        }
                    }
                }
            } else {
                lappend inputs [$other getName]
            }
        }
        if {$busy} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added_cells] cells added, [llength $removed] dead cells removed"

# First places, by relaxation from the changed registers' centre: each new cell goes to the
# mean of its nets' points, which are the other new cells on a net and the released pin of the
# net nearest to the cell, where a new load can join the net. The output net counts four
# times, so that a cone gathers near the register that it feeds and leaves one long wire from
# the released logic to it, which the repairs buffer. Spread evenly along the 250 um from the
# slice multiplexer at the middle of the die, three INVx1 to AO32x1 stages of one cone came
# out of routing 173 ps short of setup.
set new_insts [dict create]
foreach inst $added_cells {
    dict set new_insts [$inst getName] $inst
}
set sum_x 0
set sum_y 0
foreach entry $plan_sinks {
    lassign [[$block findInst [lindex $entry 0]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set start [list [expr {$sum_x / [llength $plan_sinks]}] [expr {$sum_y / [llength $plan_sinks]}]]
set place [dict create]
foreach inst $added_cells {
    dict set place [$inst getName] $start
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $added_cells {
        lassign [dict get $place [$inst getName]] own_x own_y
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set weight [expr {[$iterm isOutputSignal] ? 4 : 1}]
            set nearest_distance 1e18
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $new_insts [$other_inst getName]]} {
                    lassign [dict get $place [$other_inst getName]] x y
                    set sum_x [expr {$sum_x + $weight * $x}]
                    set sum_y [expr {$sum_y + $weight * $y}]
                    incr count $weight
                    continue
                }
                lassign [pin_xy $other] x y
                set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
                if {$distance < $nearest_distance} {
                    set nearest_distance $distance
                    set nearest [list $x $y]
                }
            }
            if {$nearest_distance < 1e18} {
                lassign $nearest x y
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                incr count $weight
            }
        }
        if {$count} {
            dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set next [$inst getName] [list $own_x $own_y]
        }
    }
    set place $next
}
foreach inst $added_cells {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Scan: the new flops join a chain between two released flops of one leaf net of their
# synthesized clock, the link nearest to them, and take that leaf net's clock and scan enable,
# so that no clock skew lies inside the chain's new part.
set peer_lists [dict create {*}$plan_clock_peers]
set sum_x 0
set sum_y 0
foreach entry $flops {
    lassign [[lindex $entry 0] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $flops]}]
set centre_y [expr {$sum_y / [llength $flops]}]
set chain_peer ""
set chain_next ""
set best_distance 1e18
foreach name [dict get $peer_lists [lindex [lindex $flops 0] 2]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match *meta_q* $name]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "SI"} continue
        set next [$load getInst]
        if {[[$next findITerm CLK] getNet] ne $clock_net} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set chain_peer $inst
            set chain_next $load
        }
    }
}
if {$chain_peer eq ""} {
    error "eco: no chain link between two flops of one leaf net for the new flops"
}
set clock_net [[$chain_peer findITerm CLK] getNet]
set enable_net [[$chain_peer findITerm SE] getNet]
set previous [[$chain_peer findITerm QN] getNet]
$chain_next disconnect
foreach entry [lsort -dictionary -index 0 [lmap entry $flops {list [[lindex $entry 0] getName] [lindex $entry 0]}]] {
    set inst [lindex $entry 1]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
$chain_next connect $previous
lassign [$chain_peer getLocation] x y
puts [format "eco: new flops around %.1f %.1f, chain link at %.1f %.1f" [expr {$centre_x / double($units)}] [expr {$centre_y / double($units)}] [expr {$x / double($units)}] [expr {$y / double($units)}]]
puts "eco: [llength $flops] new flops on [$clock_net getName], in the chain after [$chain_peer getName] and before [[$chain_next getInst] getName]"

legalize

# Cells and nets that the database gains behind the timer's back are not estimated until the
# estimate is made again: before that, the new cones read 48.6 ps of setup slack, and came out
# of routing at -173 ps. Every net is therefore estimated from placement for the repairs.
estimate_parasitics -placement
puts [format "eco: patched and placed, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/patched_timing.rpt

# nets at the slew limit: a repeater halfway from the driver to the centre of the loads
set index 0
dict for {name pins} $tight {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] driver_x driver_y
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $units}]
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $loads -location [list $x $y] \
        -buffer_name eco_slew -net_name eco_slew_net
    puts [format "eco: %s (%s) on a repeater at %.1f %.1f" $name $pins $x $y]
    incr index
}

# The repairs may size the new cells and buffer the nets that they touch, and every released
# cell and every net without a new cell keeps its master, place and connections. The setup
# repair works to a margin of its own (ECO_PEAK_SETUP_MARGIN): the placement estimate read the
# new read-multiplexer paths at +51.5 ps, and the first routed patch gave +19.3 ps at SS.
set held [hold_released $report_dir/released_cells.txt]
set count [llength [$block getInsts]]
repair_design -slew_margin 5
puts "eco: repair_design added [expr {[llength [$block getInsts]] - $count}] cells"

set count [llength [$block getInsts]]
set before [sta::worst_slack -max]
repair_timing -setup -setup_margin $::env(ECO_PEAK_SETUP_MARGIN) -verbose
puts [format "eco: setup repair from %.1f ps to %.1f ps, %d cells added" $before [sta::worst_slack -max] \
    [expr {[llength [$block getInsts]] - $count}]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/repaired_timing.rpt
free_held $held
legalize

set rerouted [route_changes $report_dir/eco_drc.rpt]
puts "eco: [check_antennas -report_file $report_dir/eco_antennas.log] nets over the antenna ratio"
restore_fill

# figures of the ECO
lassign [changes] added resized moved
set channel [open $report_dir/removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
set channel [open $report_dir/rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel
puts "eco: figures: $added cells added, [llength $removed] removed, $resized resized, $moved moved, [llength $rerouted] nets rerouted"
write_db $::env(ECO_OUTPUT)
