# openroad -no_init -exit scripts/check_floorplan.tcl
# env: LEVEL (trc_slice or trc_top), ODB (placed database), CONFIG (the level's flow configuration)

set level $::env(LEVEL)
set odb_file $::env(ODB)
set config_file $::env(CONFIG)
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

foreach path [list $odb_file $config_file] {
  if {![file exists $path]} {
    puts "FAIL input $path is missing"
    exit 1
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu_per_um [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# flow settings of the level
set config_text [read [open $config_file]]
proc setting {name} {
  if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $::config_text -> value]} {
    return $value
  }
  return ""
}

# standard cells and macros
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lappend cells $inst
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

proc unplaced {inst} {
  return [expr {[$inst getPlacementStatus] in {NONE UNPLACED}}]
}

proc macros_of {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# cells whose box overlaps a rectangle in um
proc cells_in {x0 y0 x1 y1} {
  set found {}
  foreach inst $::cells {
    if {[unplaced $inst]} {
      continue
    }
    lassign [box_of $inst] a b c d
    if {$a < $x1 - 0.001 && $c > $x0 + 0.001 && $b < $y1 - 0.001 && $d > $y0 + 0.001} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# pin side and layer of each port
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y < 1.0} {
        lappend sides south
      } elseif {$y > $::die_height - 1.0} {
        lappend sides north
      } elseif {$x < 1.0} {
        lappend sides west
      } elseif {$x > $::die_width - 1.0} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc layer_number {name} {
  regexp {(\d+)} $name -> number
  return $number
}

proc check_sides {rules} {
  set wrong {}
  set unmatched {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      lappend unmatched $name
      continue
    }
    set sides [pin_side $bterm]
    if {$sides ne $expected} {
      lappend wrong "$name:$sides"
    }
  }
  result pins/sides [expr {[llength $wrong] == 0 && [llength $unmatched] == 0}] \
    "wrong side: [lrange $wrong 0 9] ([llength $wrong]); no rule: [lrange $unmatched 0 9] ([llength $unmatched])"
}

proc check_layers {top_layer supply_layer} {
  set high {}
  set supply_pins {}
  foreach bterm [$::block getBTerms] {
    set type [[$bterm getNet] getSigType]
    foreach layer [pin_layers $bterm] {
      if {$type in {POWER GROUND}} {
        lappend supply_pins $layer
      } elseif {[layer_number $layer] > [layer_number $top_layer]} {
        lappend high "[$bterm getName]:$layer"
      }
    }
  }
  result layers/signal_pins [expr {[llength $high] == 0}] "signal pins above $top_layer: [lrange $high 0 9]"
  set supply_pins [lsort -unique $supply_pins]
  result layers/supply_pins [expr {$supply_pins eq [list $supply_layer]}] "supply pin layers $supply_pins, expected $supply_layer"
  set routing [setting MAX_ROUTING_LAYER]
  result layers/max_routing [expr {$routing eq $top_layer}] "MAX_ROUTING_LAYER $routing, expected $top_layer"
}

# scan chains: follow scan-in pins from each scan input port
proc flop_si {inst} {
  return [$inst findITerm SI]
}

proc check_chains {in_pattern out_pattern scan_flops count max_length balance} {
  set lengths {}
  set open_chains {}
  set on_chain [dict create]
  foreach bterm [$::block getBTerms] {
    if {![string match $in_pattern [$bterm getName]]} {
      continue
    }
    set length 0
    set net [$bterm getNet]
    set seen [dict create]
    set ends_at_port 0
    while {$net ne "NULL"} {
      set next "NULL"
      # breadth first through buffers and inverters to the next scan input
      set frontier [list $net]
      set visited [dict create]
      while {[llength $frontier] && $next eq "NULL"} {
        set following {}
        foreach candidate $frontier {
          if {[dict exists $visited [$candidate getName]]} {
            continue
          }
          dict set visited [$candidate getName] 1
          foreach port [$candidate getBTerms] {
            if {[string match $out_pattern [$port getName]]} {
              set ends_at_port 1
            }
          }
          foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
              set next $inst
              break
            }
          }
          if {$next ne "NULL"} {
            break
          }
          foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
              lappend following [[$inst findITerm Y] getNet]
            }
          }
        }
        set frontier [lsearch -all -inline -not $following NULL]
      }
      if {$next eq "NULL"} {
        break
      }
      dict set seen [$next getName] 1
      dict set on_chain [$next getName] 1
      incr length
      set output [$next findITerm QN]
      if {$output eq "NULL"} {
        set output [$next findITerm Q]
      }
      set net [$output getNet]
    }
    lappend lengths $length
    if {!$ends_at_port} {
      lappend open_chains [$bterm getName]
    }
  }
  set missing 0
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set shortest [tcl::mathfunc::min 0 {*}$lengths]
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
  }
  result chains/count [expr {[llength $lengths] == $count}] "[llength $lengths] chains, expected $count"
  result chains/ends [expr {[llength $open_chains] == 0}] "chains that reach no scan output: $open_chains"
  result chains/all_flops [expr {$missing == 0 && [llength $scan_flops] > 0}] "$missing of [llength $scan_flops] scan flops on no chain"
  if {$balance} {
    result chains/balance [expr {$longest - $shortest <= 1}] "lengths $lengths"
  }
  if {$max_length > 0} {
    result chains/length [expr {$longest <= $max_length}] "longest $longest, at most $max_length"
  }
  return $longest
}

proc scan_flops {} {
  set found {}
  foreach inst $::cells {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc plain_flops {} {
  set found {}
  foreach inst $::cells {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name] && ![regexp {^DFFASRHQN} $name]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set loose 0
foreach inst $cells {
  incr loose [unplaced $inst]
}
result placement/all_placed [expr {$loose == 0}] "$loose cells not placed"
set plain [plain_flops]
result chains/scan_flops [expr {[llength $plain] == 0}] "flops without scan: [llength $plain] [lrange $plain 0 4]"

if {$level eq "trc_slice"} {
  # utilization, for die cost
  result utilization [expr {abs($utilization - 56.0) <= 2.0}] [format "%.1f%% of the core, expected 56%% within 2 points" $utilization]

  # regfiles: two on the west edge mirrored, two on the east edge
  set rams [macros_of fakeregfile_128x64]
  set center [expr {$die_width / 2.0}]
  set orient_wrong {}
  foreach inst $rams {
    lassign [box_of $inst] x0 y0 x1 y1
    set expected [expr {($x0 + $x1) / 2.0 < $center ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend orient_wrong "[$inst getName]:[$inst getOrient]"
    }
  }
  result macros/count [expr {[llength $rams] == 4}] "[llength $rams] regfiles"
  result macros/orientation [expr {[llength $orient_wrong] == 0}] "wrong: $orient_wrong"
  set west 0
  set east 0
  foreach inst $rams {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 - [um [$core xMin]] < 1.0} {
      incr west
    }
    if {[um [$core xMax]] - $x1 < 1.0} {
      incr east
    }
  }
  result macros/edges [expr {$west == 2 && $east == 2}] "$west on the west edge, $east on the east edge"

  # keep-out around each regfile
  set crowded {}
  foreach inst $rams {
    lassign [box_of $inst] x0 y0 x1 y1
    set inside [cells_in [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]
    if {[llength $inside]} {
      lappend crowded "[$inst getName]:[llength $inside]"
    }
  }
  result keepout/macros [expr {[llength $crowded] == 0}] "cells within 1 um of a regfile: $crowded"

  check_sides {hdr_* south vc_* south scan_* south * north}
  check_layers M6 M6
  check_chains scan_in* scan_out* [scan_flops] 8 0 1
} else {
  # outline on the bump grid
  result outline/grid [expr {fmod($die_width, 100.0) < 0.01 && fmod($die_height, 50.0) < 0.01}] \
    [format "die %.2f x %.2f um, expected a multiple of 100 by 50" $die_width $die_height]

  # slices in a row on the south band
  set slices [lsort -real -index 1 [lmap inst [macros_of trc_slice] {list $inst [lindex [box_of $inst] 0]}]]
  result slices/count [expr {[llength $slices] == 4}] "[llength $slices] slices"
  set row_wrong {}
  set channels {}
  set previous ""
  foreach entry $slices {
    set inst [lindex $entry 0]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y0 > 5.0 || [$inst getOrient] ne "R0"} {
      lappend row_wrong "[$inst getName]:$y0:[$inst getOrient]"
    }
    if {$previous ne ""} {
      lassign $previous p0 q0 p1 q1
      lappend channels [expr {$x0 - $p1}]
      set inside [cells_in $p1 [tcl::mathfunc::max $y0 $q0] $x0 [tcl::mathfunc::min $y1 $q1]]
      result keepout/channel_$p1 [expr {[llength $inside] == 0}] "cells in the channel at x $p1 um: [llength $inside]"
    }
    set previous [list $x0 $y0 $x1 $y1]
  }
  result slices/row [expr {[llength $row_wrong] == 0}] "off the south band or not R0: $row_wrong"
  result channels/width [expr {[llength $channels] == 3 && [tcl::mathfunc::max {*}$channels] <= 10.0}] "channels $channels um, at most 10"

  # record SRAMs at the east end, the west one mirrored
  set banks [lsort -real -index 1 [lmap inst [macros_of fakeram_256x128] {list $inst [lindex [box_of $inst] 0]}]]
  set orient [lmap entry $banks {[lindex $entry 0] getOrient}]
  result macros/record_banks [expr {$orient eq {MY R0}}] "orientations west to east: $orient, expected MY R0"
  if {[llength $banks] == 2} {
    lassign [box_of [lindex $banks end 0]] x0 y0 x1 y1
    result macros/east_edge [expr {[um [$core xMax]] - $x1 < 1.0}] "east bank ends [expr {[um [$core xMax]] - $x1}] um from the core edge"
  }
  result macros/log [expr {[llength [macros_of fakeram_256x64]] == 1}] "one log SRAM"

  # pins: slice P's ports under slice P
  set rules {}
  foreach port {0 1 2 3} {
    lappend rules hdr${port}_* south vc${port}_* south scan${port}_* south
  }
  lappend rules scan_top_* west root_flag* north clk north rst_n north test_clk north test_mode north scan_en north
  lappend rules exp_* east csr_* east reg_clk east reg_rst_n east
  check_sides $rules
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(hdr|vc|scan)(\d)_} [$bterm getName] -> group port] && [llength $slices] == 4} {
      lassign [box_of [lindex $slices $port 0]] x0 y0 x1 y1
      set x [pin_x $bterm]
      if {$x < $x0 || $x > $x1} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  result pins/under_slice [expr {[llength $misplaced] == 0}] "ports not under their slice: [lrange $misplaced 0 9] ([llength $misplaced])"
  check_layers M7 M9
  set top_flops {}
  foreach inst [scan_flops] {
    lappend top_flops $inst
  }
  check_chains scan_top_in* scan_top_out* $top_flops 8 [expr {[info exists ::env(SLICE_CHAIN)] ? $::env(SLICE_CHAIN) : 0}] 0
}

puts [format "utilization %.1f%%, die %.2f x %.2f um, %d cells, %d macros" $utilization $die_width $die_height [llength $cells] [llength $macros]]
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
