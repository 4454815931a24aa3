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
  set ::chain_order [dict create]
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
      # breadth first through buffers, inverters and lockup latches to the next scan input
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
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
              lappend following [[$inst findITerm Y] getNet]
            }
            if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
              lappend following [[$inst findITerm Q] getNet]
            }
          }
        }
        set frontier [lsearch -all -inline -not $following NULL]
      }
      if {$next eq "NULL"} {
        break
      }
      dict set seen [$next getName] 1
      dict set on_chain [$next getName] [$bterm getName]
      dict lappend ::chain_order [$bterm getName] $next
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
  set ::chain_of $on_chain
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

# rows outside macros and placement blockages, in um2
proc free_row_area {} {
  set obstacles {}
  foreach inst $::macros {
    lappend obstacles [$inst getBBox]
  }
  foreach blockage [$::block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach other $obstacles {
      if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
        continue
      }
      set low [tcl::mathfunc::max [$other xMin] [$box xMin]]
      set high [tcl::mathfunc::min [$other xMax] [$box xMax]]
      if {$low < $high} {
        lappend spans [list $low $high]
      }
    }
    set width [$box dx]
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set low [tcl::mathfunc::max $low $reach]
      if {$high > $low} {
        set width [expr {$width - ($high - $low)}]
        set reach $high
      }
    }
    set area [expr {$area + [um $width] * [um [$box dy]]}]
  }
  return $area
}

# the port or instance at the root of an input pin, through buffers and inverters only
proc pin_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the instance driving a net, and whether it is a tie-low cell
proc tie_low_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# cells among the given whose power or ground pin is on no net of its kind
proc unpowered {insts} {
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# Spare groups: their make-up, count, spacing, ties and flops. Groups are named
# spare_GROUP_ROLE, and a group is whole with exactly this make-up.
proc check_spares {clock_root equal_per_chain} {
  set makeup {aoi22 AOI22x1 buffer BUFx2 flop SDF inverter_1 INVx1 inverter_2 INVx1 nand_1 NAND2x1
    nand_2 NAND2x1 nor_1 NOR2x1 nor_2 NOR2x1 tie TIELOx1 xor XOR2x1}
  set groups [dict create]
  foreach inst $::cells {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
      dict set groups $group $role $inst
    }
  }
  set broken {}
  dict for {group members} $groups {
    set roles [lsort [dict keys $members]]
    set wrong [expr {$roles ne [lsort [dict keys $makeup]]}]
    foreach {role prefix} $makeup {
      if {[dict exists $members $role] && ![string match ${prefix}* [[[dict get $members $role] getMaster] getName]]} {
        set wrong 1
      }
    }
    if {$wrong} {
      lappend broken $group
    }
  }
  set count [dict size $groups]
  result spares/makeup [expr {[llength $broken] == 0 && $count > 0}] "groups not whole: $broken"

  # 1% of the level's own cells, ten cells a group, counted when the spares went in and kept
  # in the database; the resizer only adds cells after that, and up to 15% more are allowed
  set own 0
  foreach inst $::cells {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
      incr own
    }
  }
  set record [odb::dbIntProperty_find $::block spare_own_cells]
  if {$record eq "NULL"} {
    result spares/count 0 "$count groups, and no record of the cell count when they went in"
  } else {
    set counted [$record getValue]
    set expected [expr {round($counted / 1000.0)}]
    result spares/count [expr {$count == $expected && $counted <= $own && $counted >= $own / 1.15}] \
      "$count groups for $counted own cells at insertion, expected $expected; $own own cells now"
  }

  # nearest neighbour of each group against the pitch of the free rows
  set area [free_row_area]
  set pitch [expr {$count ? sqrt($area / $count) : 0.0}]
  set centres {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    dict for {role inst} $members {
      lassign [box_of $inst] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
    }
    lappend centres [list $group [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
  }
  set nearest {}
  foreach first $centres {
    set best 1e30
    foreach second $centres {
      if {[lindex $first 0] == [lindex $second 0]} {
        continue
      }
      set distance [expr {hypot([lindex $first 1] - [lindex $second 1], [lindex $first 2] - [lindex $second 2])}]
      set best [tcl::mathfunc::min $best $distance]
    }
    lappend nearest $best
  }
  if {[llength $nearest] > 1} {
    set close [tcl::mathfunc::min {*}$nearest]
    set far [tcl::mathfunc::max {*}$nearest]
  } else {
    set close 0.0
    set far 0.0
  }
  result spares/spacing [expr {$count > 1 && $close >= 0.5 * $pitch && $far <= 1.5 * $pitch}] \
    [format "nearest neighbours %.1f to %.1f um, pitch %.1f um from %.0f um2 of free rows, expected 0.5 to 1.5 pitches" \
      $close $far $pitch $area]

  # gates: dont_touch, every input on a dont_touch net from a dont_touch tie-low cell, outputs open
  set loose_inputs {}
  set touchable {}
  set driven {}
  set flops {}
  dict for {group members} $groups {
    dict for {role inst} $members {
      if {$role eq "flop"} {
        lappend flops $inst
        continue
      }
      if {![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
      if {$role eq "tie"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          set tie [tie_low_driver $net]
          if {$tie eq "" || ![$tie isDoNotTouch] || ![$net isDoNotTouch]} {
            lappend loose_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          lappend driven [$inst getName]
        }
      }
    }
  }
  result spares/tied [expr {[llength $loose_inputs] == 0}] \
    "gate inputs not tied low by a dont_touch tie cell on a dont_touch net: [lrange $loose_inputs 0 9] ([llength $loose_inputs])"
  result spares/dont_touch [expr {[llength $touchable] == 0}] "gates and ties without dont_touch: [lrange $touchable 0 9] ([llength $touchable])"
  result spares/outputs_open [expr {[llength $driven] == 0}] "gates driving a load: [lrange $driven 0 9]"
  set members {}
  dict for {group roles} $groups {
    lappend members {*}[dict values $roles]
  }
  set loose_supplies [unpowered $members]
  result spares/supplies [expr {[llength $loose_supplies] == 0}] \
    "spare cells with a supply pin on no supply net: [lrange $loose_supplies 0 9] ([llength $loose_supplies])"

  # flops: D tied low, the ungated clock, scan_en, no dont_touch, and on a chain
  set wrong {}
  set off_chain {}
  set per_chain [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[tie_low_driver [[$inst findITerm D] getNet]] eq "" || [pin_source [$inst findITerm CLK]] ne $clock_root
        || [pin_source [$inst findITerm SE]] ne "scan_en" || [$inst isDoNotTouch]} {
      lappend wrong $name
    }
    if {[dict exists $::chain_of $name]} {
      dict incr per_chain [dict get $::chain_of $name]
    } else {
      lappend off_chain $name
    }
  }
  result spares/flops [expr {[llength $wrong] == 0 && [llength $flops] == $count}] \
    "flops not tied low, not clocked from $clock_root, off scan_en or dont_touch: [lrange $wrong 0 9] ([llength $wrong])"
  result spares/on_chains [expr {[llength $off_chain] == 0 && [llength $flops] > 0}] \
    "spare flops on no chain: [lrange $off_chain 0 9] ([llength $off_chain])"
  set shares [lsort -integer [dict values $per_chain]]
  if {$equal_per_chain} {
    result spares/per_chain [expr {[llength $shares] && [lindex $shares 0] == [lindex $shares end]}] \
      "spare flops per chain: $shares"
  } else {
    puts "INFO spares per chain: $shares"
  }
  puts [format "INFO spares: %d groups, pitch %.2f um" $count $pitch]
}

# the clock mux or port at the root of a flop's clock, through clock gates and buffers
proc clock_tree_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return [$source getName]
    }
  }
  return ""
}

# whether a scan input is driven by a lockup latch, through buffers
proc behind_latch {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match DLL* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# top chains: one crossing between the clock trees, through a lockup latch, and no chain
# ending on a synchronizer's first stage
proc check_top_chain_rules {} {
  set crossings {}
  set bad_crossings {}
  set bad_ends {}
  dict for {chain flops} $::chain_order {
    set previous ""
    foreach inst $flops {
      set root [clock_tree_root $inst]
      if {$previous ne "" && $root ne $previous} {
        lappend crossings "$chain:[$inst getName]"
        if {![behind_latch $inst]} {
          lappend bad_crossings "$chain:[$inst getName]"
        }
      }
      set previous $root
    }
    if {[string match *meta_q* [[lindex $flops end] getName]]} {
      lappend bad_ends $chain
    }
  }
  result chains/tree_crossings [expr {[llength $crossings] == 1 && [llength $bad_crossings] == 0}] \
    "crossings between clock trees: $crossings, without a lockup latch: $bad_crossings"
  result chains/synchronizer_ends [expr {[llength $bad_ends] == 0}] "chains ending on a synchronizer's first stage: $bad_ends"
}

# the revision number's tie pairs: sixteen cells, fixed and dont_touch, each TIEHI abutting
# its TIELO in one row
proc check_revision_ties {} {
  set pairs [dict create]
  foreach inst $::cells {
    if {[regexp {g_revision\\?\[(\d+)\\?\]\.u_revision_bit\.u_tie_(high|low)$} [$inst getName] -> bit side]} {
      dict set pairs $bit $side $inst
    }
  }
  set found 0
  set loose {}
  set apart {}
  dict for {bit pair} $pairs {
    dict for {side inst} $pair {
      incr found
      # odb names the DEF status FIXED as FIRM
      if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
        lappend loose "[$inst getName]:[$inst getPlacementStatus]"
      }
    }
    if {[dict size $pair] != 2} {
      lappend apart $bit
      continue
    }
    set high [[dict get $pair high] getBBox]
    set low [[dict get $pair low] getBBox]
    if {![string match TIEHI* [[[dict get $pair high] getMaster] getName]]
        || ![string match TIELO* [[[dict get $pair low] getMaster] getName]]
        || [$high yMin] != [$low yMin]
        || ([$high xMax] != [$low xMin] && [$low xMax] != [$high xMin])} {
      lappend apart $bit
    }
  }
  result revision/cells [expr {$found == 16 && [dict size $pairs] == 8}] "$found revision tie cells in [dict size $pairs] bits, expected 16 in 8"
  result revision/fixed [expr {[llength $loose] == 0}] "not fixed or not dont_touch: [lrange $loose 0 9]"
  result revision/pairs [expr {[llength $apart] == 0}] "bits whose TIEHI and TIELO do not abut in one row: $apart"
  set cells {}
  dict for {bit pair} $pairs {
    lappend cells {*}[dict values $pair]
  }
  set loose_supplies [unpowered $cells]
  result revision/supplies [expr {[llength $loose_supplies] == 0}] "revision cells with a supply pin on no supply net: $loose_supplies"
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
  check_spares clk 1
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
  check_chains scan_top_in* scan_top_out* $top_flops 8 [expr {[info exists ::env(SLICE_CHAIN)] ? $::env(SLICE_CHAIN) : 0}] 1
  check_top_chain_rules
  check_spares u_core_clock_mux.u_clock_select 0
  check_revision_ties
}

puts [format "utilization %.1f%%, die %.2f x %.2f um, %d cells, %d macros" $utilization $die_width $die_height [llength $cells] [llength $macros]]
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
