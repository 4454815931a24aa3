# sta -no_init -exit scripts/flat_timing.tcl, from the project root
# env: FROM (placed or final), TOP_NETLIST and SLICE_NETLIST (.v, or .odb to write one from),
# TOP_RUN (the top's sign-off run, whose effective constraints give the port budgets' reference
# pins), TOP_SPEF and SLICE_SPEF (CORNER in the name stands for SS or FF), ESTIMATE (1 times
# without parasitics),
# MODES (default func shift), WORK
# Each mode and corner is timed in a session of its own, which this script starts by running itself.

set corners {SS FF}
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/scripts/flat_timing"}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "FAIL $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc file_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# one session: a mode at a corner
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set estimate $::env(FLAT_ESTIMATE)
  set report [file join $work ${mode}_$corner.rpt]
  suppress_msg 1212

  foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design trc_top
  set slices [get_cells -filter "ref_name == trc_slice" *]
  if {[llength $slices] != 4} {
    give_up "$mode $corner: [llength $slices] trc_slice instances in the top netlist, expected 4"
  }

  # the top's own nets, and the slice's nets under the path of each copy
  proc read_parasitics {slices} {
    set spef $::env(FLAT_TOP_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    set spef $::env(FLAT_SLICE_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $spef
    }
    sta::set_path_divider /
  }

  # With parasitics, the port budgets below take sign-off's reference pins, so the constraints
  # ask for no clock arrival, and the parasitics are read once, after them. Read before them as
  # well, with no timing in between, they were counted twice (trc_top-14, slice 3's register
  # port 87 ps short of setup at SS).
  if {!$estimate} {
    set ::clock_tree_built 1
  }

  # Read flat, the constraints' mean clock arrival would count the slices' registers too, and
  # the top's port budgets would count from another register than at sign-off (in trc_top-11,
  # 120 ps earlier at SS in shift mode). With parasitics, the budgets take the reference pin
  # that sign-off chose for each clock at this mode and corner, read from its effective
  # constraints.
  set sdc sdc/trc_top_$mode.sdc
  if {!$estimate} {
    set effective [file join $::env(FLAT_TOP_RUN) timing $mode $corner effective.sdc]
    if {![file exists $effective]} {
      give_up "$mode $corner: $effective is missing"
    }
    set references [dict create]
    foreach line [file_lines $effective] {
      if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
          give_up "$mode $corner: $clock has two reference pins in $effective"
        }
        dict set references $clock $pin
      }
    }
    if {![dict size $references]} {
      give_up "$mode $corner: no reference pin in $effective"
    }
    set lines {}
    set sourced 0
    foreach line [file_lines $sdc] {
      lappend lines $line
      if {[string trim $line] eq "source /opt/signoff/sdc.tcl"} {
        set sourced 1
        lappend lines "proc at_mean_arrival {clock} \{"
        lappend lines "  set references [list $references]"
        lappend lines "  if {!\[dict exists \$references \$clock\]} { error \"flat timing: no reference pin for \$clock\" }"
        lappend lines "  return \[list -clock \$clock -reference_pin \[get_pins -quiet \[dict get \$references \$clock\]\]\]"
        lappend lines "\}"
      }
    }
    if {!$sourced} {
      give_up "$mode $corner: $sdc does not source the sign-off helpers"
    }
    set sdc [file join $work ${mode}_$corner.sdc]
    set channel [open $sdc w]
    puts $channel [join $lines \n]
    close $channel
    foreach {clock pin} $references {
      if {![llength [get_pins -quiet $pin]]} {
        give_up "$mode $corner: reference pin $pin of $clock is not in the flat netlist"
      }
      puts "note: $mode $corner: port budgets of $clock count from $pin"
    }
  }
  read_sdc $sdc

  # The slice constraints give the regfiles twice the derate for their typical-only view,
  # and the top's constraints see the slices as macros, so it is added here.
  set regfiles [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $regfiles
  set_timing_derate -late 1.10 -cell_delay $regfiles

  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # clocks propagate through the built trees, then the parasitics are read
  if {!$estimate} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    read_parasitics $slices

    # Only drivers without a load may be left out: unread ports and the tree's dummy loads,
    # whose outputs are not connected. A partly annotated net is always counted.
    report_parasitic_annotation -report_unannotated > $report.annotation
    set missing 0
    set partial 0
    foreach line [file_lines $report.annotation] {
      if {[regexp {^Found ([1-9]\d*) partially} $line]} {
        set partial 1
        incr missing
      } elseif {!$partial && [regexp {^ (\S+/\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        set loads 0
        if {[llength $pin]} {
          set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        }
        if {![llength $pin] || $loads} {
          incr missing
        }
      }
    }
    puts "RESULT annotation $mode $corner $missing"
  }

  foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack -$side]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set endpoint none
    if {[llength $paths]} {
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    puts [format "RESULT %s %s %s %.1f %s" $check $mode $corner $slack $endpoint]
  }

  # unconstrained endpoints inside the slices would mean that the copies are not timed through
  check_setup -verbose -unconstrained_endpoints > $report.unconstrained
  set inside 0
  set outside 0
  foreach line [file_lines $report.unconstrained] {
    if {[regexp {^\s+u_slice_\d} $line]} {
      incr inside
    } elseif {[regexp {^\s+\S} $line]} {
      incr outside
    }
  }
  puts "RESULT unconstrained $mode $corner $inside $outside"

  report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
  exit 0
}

# inputs
set from [setting FROM placed]
if {$from eq "final"} {
  set top_netlist [setting TOP_NETLIST build/signoff/trc_top/layout/final.v]
  set slice_netlist [setting SLICE_NETLIST build/signoff/trc_slice/layout/final.v]
  set estimate [setting ESTIMATE 0]
} else {
  set top_netlist [setting TOP_NETLIST build/trc_top/$from.odb]
  set slice_netlist [setting SLICE_NETLIST build/trc_slice/$from.odb]
  set estimate [setting ESTIMATE 1]
}
set top_run [setting TOP_RUN build/signoff/trc_top]
set top_spef [setting TOP_SPEF $top_run/parasitics/CORNER.spef]
set slice_spef [setting SLICE_SPEF build/signoff/trc_slice/parasitics/CORNER.spef]
set modes [setting MODES {func shift}]
file delete -force $work
file mkdir $work

# netlists, written from a database where one is given
foreach level {trc_top trc_slice} netlist [list $top_netlist $slice_netlist] {
  if {[catch {exec scripts/scan_shift/netlist.sh $netlist $work/$level.v} message]} {
    give_up [regsub {^FAIL } [lindex [split $message \n] 0] {}]
  }
}
if {$estimate} {
  puts "note: estimate without parasitics, so wires are not counted, and with ideal clocks"
} else {
  foreach spef [list $top_spef $slice_spef] {
    foreach corner $corners {
      if {![file exists [string map [list CORNER $corner] $spef]]} {
        give_up "[string map [list CORNER $corner] $spef] is missing"
      }
    }
  }
}

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, which would leave the
# shift mode's gated registers untimed, so a copy of each sequential library drops that arc's condition.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work/liberty
foreach corner $corners {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend files $library/asap7sc7p5t_$name
    }
    set sequential $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set copy $work/liberty/[file tail $sequential]
    if {![file exists $sequential] || [catch {exec sed {/when : "(ENA) + (!ENA \* SE)";/d} $sequential > $copy}]} {
      give_up "could not copy $sequential"
    }
    lappend files $copy
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    lappend files $library/$macro.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      give_up "$file is missing"
    }
  }
  set liberty($corner) $files
}

# one session for each mode and corner, all at once
set ::env(FLAT_TOP_NETLIST) $work/trc_top.v
set ::env(FLAT_SLICE_NETLIST) $work/trc_slice.v
set ::env(FLAT_ESTIMATE) $estimate
set ::env(WORK) $work
set ::env(FLAT_TOP_RUN) $top_run
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_LIBERTY) $liberty($corner)
    set ::env(FLAT_TOP_SPEF) [string map [list CORNER $corner] $top_spef]
    set ::env(FLAT_SLICE_SPEF) [string map [list CORNER $corner] $slice_spef]
    lappend sessions [list $mode $corner [open "|sta -no_init -exit [info script] 2>@1"]]
  }
}
unset ::env(FLAT_MODE)

set failures 0
foreach session $sessions {
  lassign $session mode corner pipe
  set output [read $pipe]
  set log [open $work/${mode}_$corner.log w]
  puts $log $output
  close $log
  if {[catch {close $pipe}]} {
    puts "FAIL $mode $corner: the session failed, see $work/${mode}_$corner.log"
    incr failures
  }
  foreach check {setup hold} {
    if {![regexp -line "^RESULT $check $mode $corner (\\S+) (\\S+)$" $output -> slack endpoint]
        || ![string is double -strict $slack]} {
      puts "FAIL $check $mode $corner: no slack reported"
      incr failures
      continue
    }
    if {$slack > 1e6} {
      puts "FAIL $check $mode $corner: no constrained path"
      incr failures
      continue
    }
    set ok [expr {$slack >= 0.0}]
    puts [format "%s %s %s %s worst slack %.1f ps at %s" [expr {$ok ? "PASS" : "FAIL"}] $check $mode $corner $slack $endpoint]
    incr failures [expr {!$ok}]
  }
  if {!$estimate && (![regexp -line "^RESULT annotation $mode $corner (\\d+)$" $output -> missing] || $missing)} {
    puts "FAIL annotation $mode $corner: nets without parasitics, see $work/${mode}_$corner.rpt.annotation"
    incr failures
  }
  if {![regexp -line "^RESULT unconstrained $mode $corner (\\d+) (\\d+)$" $output -> inside outside]} {
    puts "FAIL unconstrained $mode $corner: no count of unconstrained endpoints"
    incr failures
  } elseif {$inside} {
    puts "FAIL unconstrained $mode $corner: $inside endpoints inside the slices, see $work/${mode}_$corner.rpt.unconstrained"
    incr failures
  } elseif {$outside} {
    puts "note: $mode $corner has $outside unconstrained endpoints in the top, none in the slices"
  }
}
if {$estimate} {
  puts "note: these slacks are an estimate, and only a run on the final netlists with their SPEF signs off"
}
if {$failures} {
  puts "FLAT TIMING FAIL ($failures)"
  exit 1
}
puts "FLAT TIMING PASS"
