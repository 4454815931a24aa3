# openroad -no_init -exit scripts/check_targets.tcl
# env: LEVEL (trc_slice or trc_top), ODB (database), FLOORPLAN_ODB (slice only, default floorplan.odb beside ODB)

set level $::env(LEVEL)
set odb_file $::env(ODB)
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr ::failures
  }
}

proc give_up {message} {
  puts "FAIL $message"
  puts "TARGETS FAIL"
  exit 1
}

if {$level ni {trc_slice trc_top}} {
  give_up "unknown level $level"
}
if {![file exists $odb_file]} {
  give_up "input $odb_file is missing"
}

proc area {block master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / [$block getDefUnits] ** 2}]
}

# standard cells, without fill, decap and taps
proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Spare cells and the revision tie pairs carry only later changes of the function, so the
# shares below count the function's cells alone.
proc reserve_cell {inst} {
  return [regexp {^spare_|u_revision_bit[./]u_tie_(high|low)$} [$inst getName]]
}

proc utilization {block} {
  set used 0.0
  foreach inst [standard_cells $block] {
    set used [expr {$used + [area $block [$inst getMaster]]}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set used [expr {$used + [area $block [$inst getMaster]]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]) / [$block getDefUnits] ** 2)}]
}

read_db $odb_file
set block [ord::get_db_block]
set cells {}
set reserve {}
foreach inst [standard_cells $block] {
  if {[reserve_cell $inst]} {
    lappend reserve $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  give_up "no standard cells in $odb_file"
}
set reserve_area 0.0
foreach inst $reserve {
  set reserve_area [expr {$reserve_area + [area $block [$inst getMaster]]}]
}
puts [format "spare and revision cells: %d, %.1f um2, counted apart from the function's cells" \
  [llength $reserve] $reserve_area]

# SLVT share of cells
set slvt 0
set cell_area 0.0
set hold_count {func 0 shift 0}
set hold_area {func 0.0 shift 0.0}
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [area $block $master]}]

  # repair_timing -hold names the buffers that it inserts hold1, hold2 and so on, against the
  # functional constraints; the top's shift-mode step names its own shift_hold1 and so on, and
  # the delays before the phase 0 muxes' shift inputs shift_balance1 and so on; the routed ECO
  # puts eco_ before the names of its own
  if {[regexp {(^|/)(eco_)?hold[0-9]*$} [$inst getName]]} {
    set mode func
  } elseif {[regexp {(^|/)(eco_)?shift_(hold|balance)[0-9]*$} [$inst getName]]} {
    set mode shift
  } else {
    continue
  }
  dict incr hold_count $mode
  dict set hold_area $mode [expr {[dict get $hold_area $mode] + [area $block $master]}]
}
set share [expr {100.0 * $slvt / [llength $cells]}]
result slvt [expr {$share <= 32.0}] [format "%.1f%% of %d cells are SLVT, at most 32%%" $share [llength $cells]]

# hold buffers against cell area, by the mode whose repair placed them
foreach mode {func shift} {
  puts [format "hold buffers for the %s mode: %d, %.1f um2 (%.2f%% of %.1f um2)" $mode [dict get $hold_count $mode] \
    [dict get $hold_area $mode] [expr {100.0 * [dict get $hold_area $mode] / $cell_area}] $cell_area]
}
set count [expr {[dict get $hold_count func] + [dict get $hold_count shift]}]
set total [expr {[dict get $hold_area func] + [dict get $hold_area shift]}]
set share [expr {100.0 * $total / $cell_area}]
result hold_buffers [expr {$share < 8.0}] \
  [format "%d hold buffers, %.1f of %.1f um2 (%.2f%%), under 8%%" $count $total $cell_area $share]
if {$count == 0} {
  puts "note: no hold buffers, hold repair has not run on this database"
}

# slice utilization, judged on the floorplan
if {$level eq "trc_slice"} {
  set floorplan_file [file join [file dirname $odb_file] floorplan.odb]
  if {[info exists ::env(FLOORPLAN_ODB)]} {
    set floorplan_file $::env(FLOORPLAN_ODB)
  }
  if {![file exists $floorplan_file]} {
    give_up "input $floorplan_file is missing"
  }
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_file
  set planned [utilization [[$floorplan getChip] getBlock]]
  result utilization [expr {abs($planned - 56.0) <= 2.0}] \
    [format "%.1f%% at the floorplan, 56%% within 2 points" $planned]
  puts [format "utilization %.1f%% in %s" [utilization $block] [file tail $odb_file]]
}

# channels between the slices, west to east
if {$level eq "trc_top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trc_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$inst getName] [$box xMin] [$box xMax]]
    }
  }
  set slices [lsort -integer -index 1 $slices]
  set widths {}
  set previous ""
  foreach slice $slices {
    if {$previous ne ""} {
      lappend widths [format %.3f [expr {double([lindex $slice 1] - [lindex $previous 2]) / [$block getDefUnits]}]]
    }
    set previous $slice
  }
  set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0.0}]
  result channels [expr {[llength $slices] == 4 && $widest <= 10.0}] \
    "[llength $slices] slices, channels $widths um, at most 10"
}

if {$failures} {
  puts "TARGETS FAIL ($failures)"
  exit 1
}
puts "TARGETS PASS"
