set list_file $::env(ECO_LIST)
set spef [file rootname $list_file].spef
proc shift_file {corner} {
    return [file rootname $::env(ECO_LIST)]_shift_$corner.txt
}

# An open that the router does not report shows in the extraction as a net with loads left
# without parasitics, as net3607 did after the ECO of trc_top-11. The nets are listed from the
# extraction after the database is written, since extraction drops the router's patches from
# the database in memory, and the reroute step routes them again in a session of its own.
proc open_file {} {
    return [file rootname $::env(ECO_LIST)]_open.txt
}
proc partial_nets {} {
    set block [ord::get_db_block]
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(ECO_OUTPUT)].spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set report $::env(REPORTS_DIR)/5_4_eco_annotation.rpt
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ partially} $line]} {
            set partial 1
        } elseif {[regexp {^Found} $line]} {
            set partial 0
        } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
            set pin [get_pins -quiet $driver]
            if {![llength $pin]} {
                set pin [get_ports -quiet $driver]
            }
            if {![llength $pin]} {
                error "eco: no pin $driver in the annotation report"
            }
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net eq "NULL"} {
                error "eco: no database net behind $driver"
            }
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

proc write_open_nets {} {
    set nets [partial_nets]
    set channel [open [open_file] w]
    puts $channel [join $nets \n]
    close $channel
    return $nets
}

# The tree step adds 20 ps of hold uncertainty at the SRAM clock pins, against the placement
# estimate, and the routed database's SDC keeps it. The extracted database is repaired and
# checked at the constraints' own 8 ps.
proc sram_hold_uncertainty {} {
    set sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            lappend sram_clocks [get_pins [get_full_name [sta::find_instance [$inst getName]]]/clk]
        }
    }
    if {[llength $sram_clocks]} {
        set_clock_uncertainty -hold 8 $sram_clocks
    }
}

proc route_arguments {} {
    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    return $arguments
}

# markers of a router report
proc route_markers {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [regexp -all -inline -line {^\s*bbox = .*$} $text]
}

# Signal pins over the ECO's limit at SS on the extraction in memory, each as its name, slew,
# database net and whether case analysis holds it constant.
# Clock pins are the tree's, and block inputs with a lower limit in their views fall under
# the limit here and have a section of their own.
proc extracted_slews {} {
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
    set report [file rootname $::env(ECO_LIST)]_slew.rpt
    report_check_types -scenes slow -max_slew -violators -max_count 100000 -digits 1 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set slews {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
        if {$slew <= $::env(ECO_MAX_SLEW)} continue
        # A port is looked up in the database, since sta::find_pin with get_property crashed
        # the session on scan_top_out[4] in the first 2.0 build and the STA commands used
        # below take no ports. A port is never held constant here, and clock pins are told by
        # their database net.
        if {[string first / $name] < 0} {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name in the slew report"
            }
            set net [$bterm getNet]
            set held 0
        } else {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                error "eco: no pin $name in the slew report"
            }
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            set held [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
        }
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        lappend slews [list $name $slew $net $held]
    }
    return $slews
}

# A level's own global route setup, which its route stage ran before its global route
# (ECO_GLOBAL_ROUTE_TCL, empty for a level without one): the incremental global route of an
# ECO session gives new guides under the same capacities as the route stage did.
proc global_route_setup {} {
    if {[info exists ::env(ECO_GLOBAL_ROUTE_TCL)] && $::env(ECO_GLOBAL_ROUTE_TCL) ne ""} {
        source $::env(ECO_GLOBAL_ROUTE_TCL)
    }
}

# The nets that the fix step's extraction found open are routed again from the written
# database: their wires go, the incremental global route gives them new guides, and the
# detailed route connects them. Nets that keep their wires lose their non-default rules while
# the router runs, as in the fix step. The stage fails if a net is still open after this.
if {$::env(ECO_STEP) eq "reroute"} {
    set channel [open [open_file]]
    set nets [lsearch -all -inline -not [split [read $channel] \n] ""]
    close $channel
    if {![llength $nets]} {
        puts "eco: no net open after routing"
        exit
    }
    source $::env(SCRIPTS_DIR)/load.tcl
    file copy -force $::env(ECO_OUTPUT) $::env(RESULTS_DIR)/5_4_eco.odb
    load_design 5_4_eco.odb 5_route.sdc
    set block [ord::get_db_block]
    global_route_setup
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no database net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set rules [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getName] ni $nets} {
            dict set rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    global_route -end_incremental
    set drc_report $::env(REPORTS_DIR)/5_4_eco_reroute_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1 {*}[route_arguments]
    dict for {name rule} $rules {
        [$block findNet $name] setNonDefaultRule $rule
    }
    set markers [route_markers $drc_report]
    if {[llength $markers]} {
        error "eco: the reroute left [llength $markers] violations, see $drc_report"
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted"
    }
    write_db $::env(ECO_OUTPUT)
    set left [write_open_nets]
    if {[llength $left]} {
        error "eco: [llength $left] nets still open after the reroute: $left"
    }
    puts "eco: [llength $nets] nets open after the fix step routed again, none open now: $nets"
    exit
}

# The last step of a round reads the round's database on a fresh extraction. Sign-off holds
# every signal pin to the libraries' 320 ps, so the last round (ECO_LAST_ROUND = 1) fails on a
# pin over it, and a pin between the ECO's limit and 320 ps is left to the next round's find
# step. An earlier round leaves every slew to the next one: in the first 2.0 top, the first
# round's repeaters left five pins of held test-mode nets at 433 to 449 ps, which the second
# round's section for held nets is there to repair, as it did in release 1.x. An open net
# fails every round.
if {$::env(ECO_STEP) eq "check"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    file copy -force $::env(ECO_OUTPUT) $::env(RESULTS_DIR)/5_4_eco.odb
    load_design 5_4_eco.odb 5_route.sdc
    set_propagated_clock [all_clocks]
    set open_nets [partial_nets]
    puts "eco: [llength $open_nets] nets open: $open_nets"
    set over {}
    set failed {}
    foreach entry [extracted_slews] {
        lassign $entry name slew
        lappend over [format "%s %.1f" $name $slew]
        if {$slew > 320} {
            lappend failed [format "%s %.1f" $name $slew]
        }
    }
    puts "eco: [llength $over] signal pins over $::env(ECO_MAX_SLEW) ps at SS on the extraction: [join $over ", "]"
    # worst slacks of the two-corner session on the same extraction, for the log only: sign-off
    # times one corner a session
    sram_hold_uncertainty
    foreach corner $::env(CORNERS) {
        puts [format "eco: check, %s corner: setup %.1f ps, hold %.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    if {[llength $open_nets]} {
        error "eco: [llength $open_nets] nets open"
    }
    if {[llength $failed]} {
        if {$::env(ECO_LAST_ROUND) ne "1"} {
            puts "eco: [llength $failed] signal pins over 320 ps at SS, left to the next round"
            exit
        }
        error "eco: [llength $failed] signal pins over 320 ps at SS after the last round"
    }
    exit
}
set margin $::env(HOLD_SLACK_MARGIN)
# Shift-mode misses at SS are delayed to a margin of their own (ECO_SHIFT_MARGIN), since the
# ECO's estimate there is rough: at 10 ps, the ECO of trc_top-13 left three register-port paths
# 13 ps short at SS in sign-off. At FF, where 2,792 scan paths lie under 30 ps and sign-off
# agreed with the ECO within a picosecond, the hold margin of the flow serves.
set shift_margin [expr {[info exists ::env(ECO_SHIFT_MARGIN)] && $::env(ECO_SHIFT_MARGIN) ne "" ? $::env(ECO_SHIFT_MARGIN) : $margin}]

# Shift-mode hold, where a level has a shift SDC of its own: the misses are listed from the
# extracted database in a session of that mode, and the repair session delays them with
# delay cells, since it times the functional mode only. Each corner is timed in a session of
# its own (ECO_SHIFT_CORNER): with both loaded, a generated clock's latency mixes them, and
# the ECO of trc_top-11 listed slice 0's scan outputs 30 ps better than sign-off found them.
if {$::env(ECO_STEP) eq "find_shift"} {
    set shift_corner $::env(ECO_SHIFT_CORNER)
    set ::env(CORNERS) $shift_corner
    # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, and in shift
    # mode scan_en holds every gate's SE at 1, so the registers behind the gates would go
    # untimed (sign-off times them). The session reads copies of the sequential libraries
    # without that condition. In trc_top-12 sign-off found 62 shift-mode hold misses at SS
    # behind gates, down to -61 ps, that this session had not listed.
    set key "[string toupper $shift_corner]_LIB_FILES"
    set copies $::env(OBJECTS_DIR)/shift_liberty
    file mkdir $copies
    set files {}
    set edited 0
    foreach file $::env($key) {
        if {[string match *_SEQ_* [file tail $file]]} {
            set copy $copies/[file tail $file]
            exec sed {/when : "(ENA) + (!ENA \* SE)";/d} $file > $copy
            if {[file size $copy] == [file size $file]} {
                error "eco: no clock-gate condition removed from $file"
            }
            incr edited
            set file $copy
        }
        lappend files $file
    }
    if {!$edited} {
        error "eco: no sequential library among $key"
    }
    set ::env($key) $files
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/5_route.odb
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef -corner $shift_corner $spef
    set misses {}
    set corner_margin [expr {$shift_corner eq "slow" ? $shift_margin : $margin}]
    foreach path [find_timing_paths -path_delay min -slack_max $corner_margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set channel [open [shift_file $shift_corner] w]
    foreach miss $misses {
        puts $channel $miss
    }
    close $channel
    puts "eco: [llength $misses] shift-mode hold endpoints under $corner_margin ps at $shift_corner: $misses"
    exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The flow's two-corner session reads slews about 7% below sign-off's, so the
# repairs aim at a tighter limit than the libraries' 320 ps.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

# pins over their slew or capacitance limit, at every corner or at one
proc violators {args} {
    set report [file rootname $::env(ECO_LIST)]_violators.rpt
    report_check_types {*}$args -max_slew -max_capacitance -violators -max_count 100000 -digits 4 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins [sta::find_pin $name]
        }
    }
    return $pins
}

# worst slacks and violations of each corner, with its worst paths written
# beside the net list
proc report_corners {stage margin} {
    foreach corner $::env(CORNERS) {
        set held 0
        set pins [violators -scenes $corner]
        foreach pin $pins {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                incr held
            }
        }
        set misses [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1]
        puts [format "eco: %s, %s corner: setup %.1f ps, hold %.1f ps, %d hold endpoints under %s ps, %d slew and capacitance violations (%d held constant)" \
            $stage $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
            [llength $misses] $margin [llength $pins] $held]
        set report [file rootname $::env(ECO_LIST)]_${stage}_$corner.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 1 > $report
        report_checks -scenes $corner -path_delay max -group_path_count 3 -digits 1 >> $report
        report_check_types -scenes $corner -max_slew -max_capacitance -violators -max_count 100000 >> $report
    }
}

# Extraction drops the router's patches from the database in memory, so the
# violators are found in one session and repaired from a fresh load in another.
if {$::env(ECO_STEP) eq "find"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    report_corners before $margin

    # Nets held at a constant by case analysis, such as the test clock's in the functional
    # mode, have a rule of their own in the fix step.
    set nets {}
    set over {}
    foreach entry [extracted_slews] {
        lassign $entry name slew net held
        if {$held} continue
        if {$net eq "NULL"} {
            error "eco: $name is over the limit on a net without a database net"
        }
        lappend nets [$net getName]
        lappend over [format "%s %.1f" $name $slew]
    }
    set nets [lsort -unique $nets]
    set channel [open $list_file w]
    puts $channel [join $nets \n]
    close $channel
    puts "eco: [llength $nets] nets over $::env(ECO_MAX_SLEW) ps at SS on the extraction: $nets ([join $over ", "])"
    exit
}

set channel [open $list_file]
set nets [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel

# The resizer estimates the nets that it changes from placement, and every
# other net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_corners before $margin

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
remove_fillers
global_route_setup
global_route -start_incremental

# state before the edits
set masters [dict create]
set locations [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set locations $name [$inst getLocation]
    dict set statuses $name [$inst getPlacementStatus]
}
set connections [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
}
set added [dict create]

# Registers on port paths are to be clocked within 5% of the period (50 ps) of their clock's
# mean arrival at every corner. ECO_PORT_SKEW gives the part of the period that a port register
# may come before the mean at SS, and then the part that it may come after it (one value serves
# both). One that comes later is moved up its branch: its clock pin goes to the input of the buffer
# that drives it, which is behind the same clock gate. In trc_top-11 two slot registers of
# the record FIFO, the first flops of two top chains, behind their slot's gate and a subtree
# of three levels, were 52.5 ps late.
# One whose clock comes earlier gets a clock buffer (ECO_CLOCK_BUFFER) in
# front of its clock pin, shared by the early port registers of the same leaf net and placed
# at their centre. In trc_top-17 the ungated core tree clocked 26 port registers (the root
# flags, the core reset and its synchronizer) 54 to 61 ps before the mean, which its gated
# branches, the export registers among them, hold about 40 ps after it.
set index 0
set delayed 0
if {[info exists ::env(ECO_PORT_SKEW)] && $::env(ECO_PORT_SKEW) ne ""} {
    # one fraction for both sides, or the early side's and then the late side's
    lassign $::env(ECO_PORT_SKEW) early_fraction late_fraction
    if {$late_fraction eq ""} {
        set late_fraction $early_fraction
    }
    # scan inputs and outputs count too: a chain's first and last flops are on port paths
    set ports [all_inputs -no_clocks]
    set registers [dict create]
    foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        dict set registers [get_full_name $cell] $cell
    }
    set ports [all_outputs]
    foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        dict set registers [get_full_name $cell] $cell
    }
    # The routed constraints do not source the helpers that the project's constraints use.
    if {[info commands mean_clock_arrival] eq ""} {
        set ::clock_tree_built 1
        source /opt/signoff/sdc.tcl
    }
    # Clock arrival at SS of each port flop at its clock pin, the middle of its early and late
    # arrival, as the constraints' helper measures every register. The late arrival alone, from
    # a hold path's capture clock, read about 20 ps after it in trc_top-15.
    set arrivals [dict create]
    dict for {name cell} $registers {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
        set times [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise 1]
        # The clock is the hold check's, or the only one at the clock pin where the data pin has
        # no hold check: the reset synchronizers' first stages, whose inputs are false paths for
        # hold, were left out up to trc_top-17, where the core one was 56.2 ps early at sign-off.
        set path [find_timing_paths -to [get_pins $name/D] -path_delay min -corner slow]
        if {[llength $path]} {
            set clock [get_full_name [get_property $path endpoint_clock]]
        } elseif {[dict size $times] == 1} {
            set clock [lindex [dict keys $times] 0]
        } else {
            puts "eco: $name has no hold check at its data pin and [dict size $times] clocks at its clock pin, left as it is"
            continue
        }
        if {![dict exists $times $clock slow]} {
            puts "eco: $name has no arrival of $clock at slow, left as it is"
            continue
        }
        dict lappend arrivals $clock [list $inst [sta::time_sta_ui [dict get $times $clock slow]]]
    }
    # The mean is that of every register on the clock, the reference that sign-off's port skew
    # counts from. The mean of the port registers alone read 480.8 ps at SS in trc_top-15,
    # where sign-off's mean was 433.8 ps, so a slot register 54.8 ps after it stayed in place.
    # The buffers go in first, by the resizer, and the moves after them, in the database behind
    # the estimator's back: the other order stops insert_buffer with EST-0104. The estimator's
    # state is rebuilt before them, as after this section (below).
    set early [dict create]
    set late {}
    dict for {clock entries} $arrivals {
        set mean [mean_clock_arrival $clock slow]
        set period [get_property [get_clocks $clock] period]
        set early_limit [expr {$early_fraction * $period}]
        set late_limit [expr {$late_fraction * $period}]
        puts [format "eco: %d port registers on %s, mean clock arrival of its registers %.1f ps at SS, delayed beyond %.1f ps before it, moved up beyond %.1f ps after it" \
            [llength $entries] $clock $mean $early_limit $late_limit]
        foreach entry $entries {
            lassign $entry inst arrival
            if {$mean - $arrival > $early_limit} {
                dict lappend early [[[$inst findITerm CLK] getNet] getName] [list $inst [expr {$mean - $arrival}]]
            } elseif {$arrival - $mean > $late_limit} {
                lappend late [list $inst [expr {$arrival - $mean}]]
            }
        }
    }
    if {[dict size $early]} {
        estimate_parasitics -placement
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }
    dict for {net_name group} $early {
        set pins {}
        set names {}
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item inst lead
            lappend pins [get_pins [$inst getName]/CLK]
            lappend names [format "%s (%.1f ps)" [$inst getName] $lead]
            lassign [[$inst findITerm CLK] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $group] / double($units)}] [expr {$sum_y / [llength $group] / double($units)}]]
        insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location $location \
            -buffer_name eco_port_clock -net_name eco_port_clock_net
        puts [format "eco: %d port registers on %s before the mean, on a clock buffer at %.1f %.1f: %s" \
            [llength $group] $net_name {*}$location [join $names ", "]]
        incr delayed [llength $group]
    }
    foreach item $late {
        lassign $item inst lag
        set clock_pin [$inst findITerm CLK]
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts [format "eco: %s %.1f ps after the mean, not behind a buffer" [$inst getName] $lag]
            continue
        }
        set upstream [[[$driver getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upstream
        puts [format "eco: %s %.1f ps after the mean, moved from %s to %s" [$inst getName] \
            $lag [[$driver getInst] getName] [$upstream getName]]
        incr index
    }
}
dict set added "port registers moved up their clock branch" $index
dict set added "early port registers behind a clock buffer" $delayed
# The moves are made in the database, behind the estimator's back, and repair_design found
# the estimator's state inconsistent after this section even where nothing moved (EST-0104 in
# the second round of trc_top-14), so its state is rebuilt as at the start of this session.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set_dont_use $::env(DONT_USE_CELLS)

# Nets that case analysis holds constant, such as test_mode's distribution and the shift
# clocks' in the functional mode, are not repaired by repair_design, but sign-off limits their
# slew all the same. In trc_top-15 four such nets, each a long wire from one buffer, reached
# 417 to 456 ps at SS against 320. Each pin of such a net that is over the limit, together
# with the net's loads within 30 um of it, moves to a repeater placed halfway along a path
# from the driver to those loads' centre, on whichever of the two L-shaped paths puts it
# outside the slices.
proc outside_blocks {block units x y} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $units > [$box xMin] && $x * $units < [$box xMax] && $y * $units > [$box yMin] && $y * $units < [$box yMax]} {
            return 0
        }
    }
    return 1
}

# halfway from one point to another (um), across first and then along unless that point lies
# in a block and the other L-shaped path's does not
proc halfway {block units from_x from_y to_x to_y} {
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    set half [expr {(abs($dx) + abs($dy)) / 2.0}]
    set sx [expr {$dx < 0 ? -1 : 1}]
    set sy [expr {$dy < 0 ? -1 : 1}]
    if {$half <= abs($dx)} {
        set first [list [expr {$from_x + $sx * $half}] $from_y]
    } else {
        set first [list $to_x [expr {$from_y + $sy * ($half - abs($dx))}]]
    }
    if {$half <= abs($dy)} {
        set second [list $from_x [expr {$from_y + $sy * $half}]]
    } else {
        set second [list [expr {$from_x + $sx * ($half - abs($dy))}] $to_y]
    }
    if {![outside_blocks $block $units {*}$first] && [outside_blocks $block $units {*}$second]} {
        return $second
    }
    return $first
}

set groups [dict create]
foreach pin [violators] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    dict set groups [$net getName] $name 1
}
set index 0
dict for {net_name over} $groups {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "eco: held net $net_name has no driver in the database, left as it is"
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set marks {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $over $name]} {
            lassign [$iterm getAvgXY] found x y
            lappend marks [list $x $y]
        }
    }
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        foreach mark $marks {
            lassign $mark mark_x mark_y
            if {abs($x - $mark_x) + abs($y - $mark_y) <= 30 * $units} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                break
            }
        }
    }
    if {![llength $pins]} continue
    set centre_x [expr {$sum_x / [llength $pins] / $units}]
    set centre_y [expr {$sum_y / [llength $pins] / $units}]
    set location [halfway $block $units [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}] $centre_x $centre_y]
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $pins -location $location \
        -buffer_name eco_held -net_name eco_held_net
    puts [format "eco: held net %s: %d loads on a repeater at %.1f %.1f, halfway to %.1f %.1f" \
        $net_name [llength $pins] {*}$location $centre_x $centre_y]
    incr index
}
dict set added "repeaters on held nets" $index

# The nets that the find step listed over the ECO's limit at SS are split here, whatever the
# placement estimate says of them. repair_design judges the nets that it changes from that
# estimate, which in trc_top-19 kept net1622 (a 155 um wire from a BUFx16f to one load along
# the south edge) under the limit while its extraction read 316 ps after both rounds. The half
# of the loads farthest from the driver moves to a buffer at their centre, and a lone load to
# a repeater halfway along the wire.
set index 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: listed net $name is not in the database"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
    } else {
        set bterms [$net getBTerms]
        if {![llength $bterms]} {
            error "eco: listed net $name has no driver"
        }
        set box [lindex [[lindex [[lindex $bterms 0] getBPins] 0] getBoxes] 0]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set ranked {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    if {![llength $ranked]} {
        puts "eco: $name drives only ports, left to repair_design"
        continue
    }
    set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {max(1, [llength $ranked] / 2) - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign $entry distance x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $far] / double($units)}] [expr {$sum_y / [llength $far] / double($units)}]]
    if {[llength $ranked] == 1} {
        set location [halfway $block $units [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}] {*}$location]
    }
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $pins -location $location \
        -buffer_name eco_slew -net_name eco_slew_net
    puts [format "eco: %s split, %d of its %d loads on a buffer at %.1f %.1f" $name [llength $far] [llength $ranked] {*}$location]
    incr index
}
dict set added "slew splits" $index

# The rest of slew and capacitance goes to repair_design. Its 5% margin covers the placement
# estimate of the nets that it changes: without it, three pins brought under 280 ps came out
# of extraction at 281 to 282 ps on top07.
set held {}
foreach pin [violators] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held [get_nets -of_objects $pin]
    }
}
if {[llength $held]} {
    set_dont_touch $held
}
set count [llength [$block getInsts]]
repair_design -slew_margin 5
dict set added "repair_design buffers" [expr {[llength [$block getInsts]] - $count}]

# A block's input pin carries the limit of the block's view (the slice's views hold each data
# input to 40 ps). repair_design aims 5% under it from the placement estimate, and in a trial
# ECO on trc_top-16 one pin came out of extraction at 41.1 ps after the reroute. ECO_BLOCK_INPUT_SLEW
# names the block and a slew in ps below its views' limit, and every data input of that block
# over the slew after repair_design, as a scan
# bypass's AO22x1 is when its chain comes from a far slice, therefore moves to a repeater
# beside it, at most 3 um from it on one of the two L-shaped paths to the driver, whichever
# lies outside the blocks. Pins that case analysis holds constant are left to the rule for
# held nets above.
set index 0
if {[info exists ::env(ECO_BLOCK_INPUT_SLEW)] && $::env(ECO_BLOCK_INPUT_SLEW) ne ""} {
    lassign $::env(ECO_BLOCK_INPUT_SLEW) limited_master limited_slew
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $limited_master} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[sta::pin_sim_logic_value $pin] in {0 1} || [get_property $pin is_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew <= $limited_slew} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                puts "eco: [get_full_name $pin] at $slew ps on a net without a driver in the database, left as it is"
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            lassign [$driver getAvgXY] found driver_x driver_y
            set pin_x [expr {$pin_x / double($units)}]
            set pin_y [expr {$pin_y / double($units)}]
            set dx [expr {$driver_x / double($units) - $pin_x}]
            set dy [expr {$driver_y / double($units) - $pin_y}]
            set step [expr {min(3.0, (abs($dx) + abs($dy)) / 2.0)}]
            set sx [expr {$dx < 0 ? -1 : 1}]
            set sy [expr {$dy < 0 ? -1 : 1}]
            # along first, then across; and across first, then along
            if {$step <= abs($dy)} {
                set first [list $pin_x [expr {$pin_y + $sy * $step}]]
            } else {
                set first [list [expr {$pin_x + $sx * ($step - abs($dy))}] [expr {$pin_y + $dy}]]
            }
            if {$step <= abs($dx)} {
                set second [list [expr {$pin_x + $sx * $step}] $pin_y]
            } else {
                set second [list [expr {$pin_x + $dx}] [expr {$pin_y + $sy * ($step - abs($dx))}]]
            }
            set location $first
            if {![outside_blocks $block $units {*}$first] && [outside_blocks $block $units {*}$second]} {
                set location $second
            }
            insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins [list $pin] -location $location \
                -buffer_name eco_port -net_name eco_port_net
            puts [format "eco: %s at %.1f ps, on a repeater at %.1f %.1f" [get_full_name $pin] $slew {*}$location]
            incr index
        }
    }
}
dict set added "repeaters at block inputs" $index

# Setup, where ECO_SETUP_MARGIN (ps) is given, at the flow's constraints, which at the top keep
# 25 ps more at the slices' clock pins. In the build at commit b0f3419 the routed top came out
# of detailed routing 27.9 ps short at SS inside the register core (command_address_q[11] to
# core_read_data[5], the launch clocked 39 ps after the capture), a path that the tree step's
# estimate had met. repair_timing sizes and buffers on the routed database, with the nets that
# it changes estimated from placement and every other net on its extraction, before hold is
# repaired; the hold repair and the delay cells below keep their own setup checks.
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
    set count [llength [$block getInsts]]
    set before [sta::worst_slack -max]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    dict set added "setup buffers" [expr {[llength [$block getInsts]] - $count}]
    puts [format "eco: setup repair from %.1f ps to %.1f ps" $before [sta::worst_slack -max]]
}

sram_hold_uncertainty

# hold, with the delay cell freed for the repair: it gives about twice a BUFx2's delay for
# less area
unset_dont_use $::env(ECO_DELAY_CELL)
set count [llength [$block getInsts]]
repair_timing -hold -hold_margin $margin -verbose
dict set added "hold buffers" [expr {[llength [$block getInsts]] - $count}]

# shift-mode hold misses from the shift session, about 15 ps a delay cell at FF, where the
# functional mode leaves at least 100 ps of setup
set index 0
set needed [dict create]
set worst [dict create]
foreach corner $::env(CORNERS) {
    if {![file exists [shift_file $corner]]} continue
    set corner_margin [expr {$corner eq "slow" ? $shift_margin : $margin}]
    set channel [open [shift_file $corner]]
    foreach miss [lsearch -all -inline -not [split [read $channel] \n] ""] {
        lassign $miss name slack
        set delay [expr {$corner_margin - $slack}]
        if {![dict exists $needed $name] || $delay > [dict get $needed $name]} {
            dict set needed $name $delay
            dict set worst $name $slack
        }
    }
    close $channel
}
# functional setup slack into an endpoint, very large where no path is timed
proc functional_setup {object} {
    set paths [find_timing_paths -to $object -path_delay max]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}
if {[dict size $worst]} {
    dict for {name slack} $worst {
        set cells [expr {int(ceil([dict get $needed $name] / 15.0))}]
        set pin [sta::find_pin $name]
        set db_pin [expr {$pin eq "NULL" || $pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
        if {$db_pin eq "NULL"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no pin $name"
            }
            set setup [functional_setup [get_ports $name]]
            if {$setup < 100} {
                puts [format "eco: %s %.1f ps in shift mode, left: %.1f ps of functional setup" $name $slack $setup]
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
            for {set round 0} {$round < $cells} {incr round} {
                insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -net [get_nets [[$bterm getNet] getName]] \
                    -location $location -buffer_name eco_shift_hold -net_name eco_shift_hold_net
                incr index
            }
            puts [format "eco: %s %.1f ps in shift mode, %d delay cells" $name $slack $cells]
            continue
        }
        set setup [functional_setup $pin]
        if {$setup < 100} {
            puts [format "eco: %s %.1f ps in shift mode, left: %.1f ps of functional setup" $name $slack $setup]
            continue
        }
        lassign [$db_pin getAvgXY] found x y
        for {set round 0} {$round < $cells} {incr round} {
            insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $pin] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name eco_shift_hold -net_name eco_shift_hold_net
            incr index
        }
        puts [format "eco: %s %.1f ps in shift mode, %d delay cells" $name $slack $cells]
    }
}
dict set added "shift-mode delay cells" $index
if {[llength $held]} {
    unset_dont_touch $held
}

set resized 0
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr resized
    }
}

# Unchanged cells are locked while the new and resized ones are legalized, so
# that no pin of an untouched net moves.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement

# Every net whose pins changed or moved is rerouted, and so are the nets of the
# cells within half a micron of a changed cell in its row, so that no old via
# of theirs stays against a new pin.
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $locations $name] ne [$inst getLocation]} {
        lappend changed $inst
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
}
# The nets of every cell within 2 um of a changed cell, in its row and the rows above and
# below, are routed again with it. With only the same row's cells within 0.5 um, the slice's
# first ECO (trc_slice-18) stopped with DRT-1231 on a flop's scan enable pin whose access the
# kept wires blocked, and a second detailed_route in the same session then kept all of its
# 1,175 violations through 64 iterations.
set reach_x [expr {round(2.0 * $units)}]
set reach_y [expr {round(0.3 * $units)}]
set rerouted [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    dict for {row_y members} $rows {
        if {$row_y < 2 * [$box yMin] - [$box yMax] - $reach_y || $row_y > [$box yMax] + $reach_y} continue
        foreach neighbour $members {
            set neighbour_box [$neighbour getBBox]
            if {[$neighbour_box xMax] < [$box xMin] - $reach_x || [$neighbour_box xMin] > [$box xMax] + $reach_x
                || [$neighbour_box yMax] < [$box yMin] - $reach_y || [$neighbour_box yMin] > [$box yMax] + $reach_y} continue
            foreach iterm [$neighbour getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set rerouted [$net getName] 1
                }
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
        dict set rerouted $name 1
    }
}
# ECO_REROUTE_ALL = 1 routes every signal net again, clock nets included. In the slice the
# reroute set of the nets near the changed cells still met DRT-1231 in a later iteration, on a
# pin of an untouched net (trc_slice-18); at the top it held three shorts from its fifth
# iteration on, and with the unchanged clock nets' wires kept, six shorts against the edge of
# slice 3 (trc_top-21). Every net routed again ended with no violation at both levels.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $rerouted] nets to reroute"

# Kept clock wires carry the tree's double-spacing rule, and the router then
# marks their vias at clock buffer and clock gate pins against the rails, which
# the first route had passed. On top07 that left 466 spacing markers that no
# iteration cleared. Untouched nets lose their rule while routing and get it
# back after.
set rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $rerouted [$net getName]]} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}[route_arguments]

dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}

set markers [route_markers $drc_report]
puts "eco: [llength $markers] routing violations after detailed_route"
if {[llength $markers]} {
    error "eco: detailed_route left [llength $markers] violations, see $drc_report"
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
# The kit has no antenna rules, so the count is always 0, but check_antennas also orders the
# router's wires before they are written, as the flow's route stage does. In a trial without
# it the database came out 7.7 MB larger, and the reroute step's detailed route found 542 of
# its nets broken.
puts "eco: [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] nets over the antenna ratio"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

dict for {kind count} $added {
    puts "eco: $count $kind"
}
puts "eco: $resized cells resized"
# extraction, after the database is written, and the nets that it finds open
set open_nets [write_open_nets]
puts "eco: [llength $open_nets] nets open after routing, left to the reroute step: $open_nets"
report_corners after $margin
