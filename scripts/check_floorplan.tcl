# Holds the placed cbf and the flow's settings to the floorplan and scan targets (openroad)
source $::env(CHECK_SETTINGS)

# Targets of the specification
set target_utilisation 53.0
set utilisation_tolerance 1.5
set target_aspect 4.0
set target_chains 8
set slvt_limit 32.0
set top_signal_layer M6

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inside {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
    && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Damage for the self-test, applied to the copy in memory
set damage [expr {[info exists ::env(CHECK_DAMAGE)] ? $::env(CHECK_DAMAGE) : ""}]
proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}
switch $damage {
  "" {}
  orientation {
    set inst [first_inst fakeram7_256x32]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
  }
  keepout {
    set macro [first_inst fakeram_256x64]
    set cell [first_inst NAND2x1*]
    $cell setLocation [expr {[[$macro getBBox] xMin] - 500}] [[$macro getBBox] yMin]
  }
  utilisation {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
      [expr {[$core yMin] + 4 * [$core dy] / 5}]]
  }
  east_pin {
    set pin [lindex [[$block findBTerm v_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [[$block getDieArea] xMax]
    set y [$box yMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {$x - 192}] $y $x [expr {$y + 24}]
  }
  report_pin {
    set pin [lindex [[$block findBTerm "rpt_s_data\[17\]"] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set coordinates [list [expr {[$box xMin] + 96}] [$box yMin] [expr {[$box xMax] + 96}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$coordinates
  }
  chain {
    set inst [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] \
      {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}}] {.}] 100]
    [$inst findITerm SI] disconnect
  }
  m7_shape {
    set net [$block findNet VDD]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M7] 30000 100000 30544 100288 STRIPE
  }
  routing_layer {
    set max_routing_layer M7
  }
  m8_strap {
    set moved 0
    foreach swire [[$block findNet VSS] getSWires] {
      foreach box [$swire getWires] {
        if {!$moved && ![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          set coordinates [list [$box xMin] [expr {[$box yMin] + 1000}] [$box xMax] [expr {[$box yMax] + 1000}]]
          odb::dbSBox_create $swire [$box getTechLayer] {*}$coordinates STRIPE
          set moved 1
        }
      }
    }
  }
  slvt {
    set swapped 0
    set enough [expr {[llength [$block getInsts]] / 3}]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] && ![string match TAP* $name]} {
        set master [[ord::get_db] findMaster $twin]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
          incr swapped
        }
      }
      if {$swapped > $enough} {
        break
      }
    }
  }
  default {
    error "unknown damage '$damage'"
  }
}

# Settings
if {abs($core_utilisation * 100 - $target_utilisation) > 0.01} {
  fail "settings: utilisation $core_utilisation, the specification's is [expr {$target_utilisation / 100}]"
}
if {$aspect_ratio != $target_aspect} {
  fail "settings: aspect ratio $aspect_ratio, the specification's is $target_aspect"
}
if {$scan_chains != $target_chains} {
  fail "settings: $scan_chains scan chains, the specification has $target_chains"
}
if {[layer_index $max_routing_layer] > [layer_index $top_signal_layer]} {
  fail "settings: signals routed up to $max_routing_layer, above $top_signal_layer"
}

# Outline and utilisation
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_height - $target_aspect * $die_width) > 0.001} {
  fail [format "outline: %.3f x %.3f um is not %g:1 north-south" $die_width $die_height $target_aspect]
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilisation: %.1f%% (cells %.0f, macros %.0f, core %.0f um2), with taps %.1f%%" \
  $utilisation $cell_area $macro_area $core_area \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
# The specification sets the starting utilisation. The final database carries the clock tree and
# the hold and repair buffers on top, so there the figure is printed and not judged.
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]
if {$final} {
  puts "utilisation: final database, the starting figure is judged on the placed one"
} elseif {abs($utilisation - $target_utilisation) > $utilisation_tolerance} {
  fail [format "utilisation %.1f%%, the specification's is %.0f%% within %.1f" $utilisation \
    $target_utilisation $utilisation_tolerance]
}

# Vt mix
set slvt 0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match FILLER* [$master getName]]} {
    continue
  }
  incr standard
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $standard}]
puts [format "vt: %d of %d cells SLVT (%.1f%%)" $slvt $standard $slvt_share]
if {$slvt_share > $slvt_limit} {
  fail [format "vt: SLVT is %.1f%% of the cells, above %.0f%%" $slvt_share $slvt_limit]
}

# Macros
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set by_master {}
foreach inst $macros {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
set expected {fakeregfile_64x64 {2 R0} fakeram_256x64 {4 R0} fakeram7_256x32 {4 MY}}
dict for {master spec} $expected {
  lassign $spec count orientation
  set found [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {}}]
  if {[llength $found] != $count} {
    fail "macros: [llength $found] of $master, $count expected"
  }
  foreach inst $found {
    if {[$inst getOrient] ne $orientation} {
      fail "macros: [$inst getName] is [$inst getOrient], $orientation expected"
    }
    set box [$inst getBBox]
    if {$master ne "fakeram7_256x32" && [$core xMax] - [$box xMax] >= $site} {
      fail "macros: [$inst getName] is not against the east edge"
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
    if {$master eq "fakeregfile_64x64" && $centre < 2.0 * [$core dy] / 3} {
      fail "macros: [$inst getName] is not in the north third"
    }
    if {$master ne "fakeregfile_64x64" && [$box yMax] > [$core yMin] + 2.0 * [$core dy] / 3} {
      fail "macros: [$inst getName] is not in the southern two thirds"
    }
  }
}
set channels {}
foreach high [expr {[dict exists $by_master fakeram7_256x32] ? [dict get $by_master fakeram7_256x32] : {}}] {
  set box [$high getBBox]
  foreach low [dict get $by_master fakeram_256x64] {
    if {[[$low getBBox] yMin] == [$box yMin]} {
      set channel [um [expr {[[$low getBBox] xMin] - [$box xMax]}]]
      lappend channels [list [$box xMax] [[$low getBBox] xMin]]
      if {$channel < 9.0 || $channel > 11.0} {
        fail [format "macros: channel of %.2f um beside [$high getName]" $channel]
      }
    }
  }
}
if {[llength [lsort -unique $channels]] > 1} {
  fail "macros: the bank channels do not line up ([lsort -unique $channels])"
}

# Keep-outs: no cell within a halo of a macro
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] \
        && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      if {$crowded < 5} {
        fail "keep-out: [$inst getName] lies within the halo of [$macro getName]"
      }
      incr crowded
    }
  }
}
if {$crowded > 5} {
  fail "keep-out: $crowded cells in macro halos in all"
}

# Pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    return {}
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $name]
  if {$box eq ""} {
    fail "pins: $name has no single pin shape"
    continue
  }
  if {[layer_index [[$box getTechLayer] getName]] > [layer_index $top_signal_layer]} {
    fail "pins: $name is on [[$box getTechLayer] getName]"
  }
  set side {}
  if {[$box xMax] >= [$die xMax]} {
    lappend side east
  }
  if {[$box xMin] <= [$die xMin]} {
    lappend side west
  }
  if {[$box yMax] >= [$die yMax]} {
    lappend side north
  }
  if {[$box yMin] <= [$die yMin]} {
    lappend side south
  }
  if {[string match rpt_n_* $name]} {
    set wanted north
  } elseif {[string match rpt_s_* $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    fail "pins: $name is on the [expr {$side eq {} ? "inside" : $side}] edge, $wanted expected"
  }
  if {[string match v_* $name] && ([$box yMin] + [$box yMax]) / 2 < [$die yMax] / 2} {
    fail "pins: $name is in the southern half"
  }
}
set v_pins {v_valid v_ready v_last v_type[0] v_type[1]}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend v_pins "v_data\[$bit\]"
}
set previous {}
foreach name $v_pins {
  set box [pin_box $name]
  if {$box ne "" && $previous ne "" && [$box yMin] >= $previous} {
    fail "pins: $name breaks the bit order of the V stream"
  }
  if {$box ne ""} {
    set previous [$box yMin]
  }
}
set report_names {valid ready}
for {set bit 0} {$bit < 96} {incr bit} {
  lappend report_names "data\[$bit\]"
}
set order {}
foreach name $report_names {
  set north [pin_box rpt_n_$name]
  set south [pin_box rpt_s_$name]
  if {$north eq "" || $south eq ""} {
    continue
  }
  if {[$north xMin] != [$south xMin] || [$north xMax] != [$south xMax]
      || [$north getTechLayer] ne [$south getTechLayer]} {
    fail "pins: rpt_s_$name is not at the x, layer and width of rpt_n_$name"
  }
  if {[[$north getTechLayer] getName] ne $report_pin_layer} {
    fail "pins: rpt_n_$name is not on $report_pin_layer"
  }
}

# Scan chains
proc net_sinks {net pin_name} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[net_sinks [[$inst findITerm Y] getNet] $pin_name]
    } elseif {[[$iterm getMTerm] getName] eq $pin_name && [string match SDFH* $master]} {
      lappend found $inst
    }
  }
  return $found
}
proc reaches_port {net name} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}
proc driven_by_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [driven_by_port [[$inst findITerm A] getNet]]
    }
  }
  return 0
}
proc enable_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
    if {[enable_of [$inst findITerm SE]] ne "scan_en"} {
      fail "scan: SE of [$inst getName] is not scan_en"
    }
  } elseif {[string match ICG* $master]} {
    if {[enable_of [$inst findITerm SE]] ne "scan_en"} {
      fail "scan: the clock gate [$inst getName] has no scan_en test enable"
    }
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    fail "scan: [$inst getName] ($master) is not a scan flop"
  }
}
set seen {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan: no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {![reaches_port $net "scan_out\[$chain\]"]} {
    set next [net_sinks $net SI]
    if {[llength $next] != 1} {
      fail "scan: chain $chain breaks after $length flops ([llength $next] scan inputs follow)"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $seen $last]} {
      fail "scan: [$last getName] is in two chains or a loop"
      break
    }
    dict set seen $last 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last ne "" && [driven_by_port [[$last findITerm D] getNet]]} {
    fail "scan: chain $chain ends on [$last getName], a first stage at the pins"
  }
}
puts "scan: [llength $flops] scan flops, chains of [join $lengths {, }]"
if {[dict size $seen] != [llength $flops]} {
  fail "scan: [expr {[llength $flops] - [dict size $seen]}] scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan: chain lengths differ by more than one"
}

# M7 holds only the stack pads under M9 straps of their net (signal wires are judged after routing)
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set columns {}
  set m6_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M9 {
          lappend columns [list [$box xMin] [$box xMax]]
        }
        M6 {
          lappend m6_straps $box
        }
      }
    }
  }

  # Each M8 strap lies over an M6 strap of its net.
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set covered 0
      foreach strap $m6_straps {
        if {[$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]
            && [$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        fail [format "layers: M8 strap of [$net getName] at y %.3f um lies over no M6 strap of its net" \
          [um [$box yMin]]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set on_m7 [expr {"M7" in [via_layers $box]}]
      } else {
        set on_m7 [expr {[[$box getTechLayer] getName] eq "M7"}]
      }
      if {!$on_m7} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set under 0
      foreach column $columns {
        if {$x > [lindex $column 0] && $x < [lindex $column 1]} {
          set under 1
        }
      }
      if {![$box isVia] || !$under} {
        fail [format "layers: M7 shape of [$net getName] at %.3f, %.3f um outside the stack columns" \
          [um [$box xMin]] [um [$box yMin]]]
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
