# ECO round on the routed cbf: repair on extracted parasitics, incremental global and detailed route
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
set sdc $::env(CBF_SDC)
set here [file dirname [info script]]
set start [clock seconds]

# Extraction of the routed database, in a session of its own
set spef $build_dir/eco_before.spef
set ::env(CBF_ECO_DB) $build_dir/route.odb
set ::env(CBF_ECO_SPEF) $spef
exec openroad -exit -no_init -no_splash -threads 4 $here/eco_apply.tcl >@ stdout 2>@ stderr

read_db $build_dir/route.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
read_constraints $sdc func $build_dir/eco_sdc.log
free_scan_enable
set_dont_use $dont_use_cells
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

proc report_corners {stage} {
  foreach corner {SS FF} {
    puts [format "eco: %s, %s, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
      $stage $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  report_electrical "eco: $stage"
}
report_corners "routed"

# Cells and nets before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on extracted parasitics
# Unchanged nets keep their extracted values and changed nets get placement estimates. On a routed
# database repair_timing switches to global-route estimates built from the stored guides, and
# those stopped on a net whose guides miss a pin (RSZ-0074), so the check that makes it switch
# answers no until the repair is done. The slew margin covers the estimate on the new nets of a
# large fanout, where the routed slew came out 20% above the global-route figure (net10787:
# 543 ps against 450).
set_route_adjustments
global_route -start_incremental
est::set_parasitics_src placement
rename design_is_routed design_is_routed_db
proc design_is_routed {args} {
  return 0
}
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 12 -setup_margin 5
rename design_is_routed {}
rename design_is_routed_db design_is_routed
report_corners "repaired, estimated"

# Placement of new and resized cells
# Every unchanged cell is LOCKED, so that only new and resized cells move, and PLACED again after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
# A net is rewired where a cell on it is new, resized or moved, or where its pins changed.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name]
      && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: $new_cells cells added, [dict size $touched] nets touched, [destroy_wires [dict values $touched]] wires removed"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
global_connect
check_supplies

# Detailed route
# On a routed database the router can stop with DRT-1231 (a pin without an access point) on a net
# that was not touched. That net loses its wires too and the route runs again.
set route_log $build_dir/eco_route.log
set drc $build_dir/eco_drc.rpt
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  file delete -force $drc
  if {![catch {tee -file $route_log [list detailed_route -output_drc $drc -verbose 1]} message]} {
    break
  }
  set file [open $route_log r]
  set text [read $file]
  close $file
  set blocked {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {![regexp {^(.*)/([^/]+)$} $pin match inst_name term]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [$iterm getNet]
    }
  }
  if {![llength $blocked] || $attempt == 3} {
    error "eco: detailed route stopped: $message"
  }
  puts "eco: route attempt $attempt stopped, [destroy_wires $blocked] more wires removed"
}
set violations 0
if {[file exists $drc]} {
  set file [open $drc r]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "eco: $violations detailed routing violations"
if {$violations} {
  error "eco: the detailed route is not clean, see $drc"
}
write_db $build_dir/eco_routed.odb

# Timing on the re-extracted database
set ::env(CBF_ECO_DB) $build_dir/eco_routed.odb
set ::env(CBF_ECO_SPEF) $build_dir/eco_after.spef
exec openroad -exit -no_init -no_splash -threads 4 $here/eco_apply.tcl >@ stdout 2>@ stderr
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco_after.spef
}
report_corners "rerouted, extracted"

# Report port leaves
# Routing moves the report leaves' arrivals by up to 24 ps against the placement estimate, so each
# leaf buffer and its delay buffers take the flavour that brings its flops nearest the mean flop
# arrival at SS on the extraction. The database is written at once after it: threshold swaps of
# data cells on this session's extraction stopped the timer twice in a later path search (an
# assertion in its edge table, then a lost instance), so the repair above keeps the margins.
proc eco_clock_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock prop} [$path tag]] && [regexp " $corner " [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# The master of a cell in a flavour, the cell's own where it is already of that flavour
proc flavour_of {inst flavour} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
  set master [[ord::get_db] findMaster $name]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc eco_flop_mean {corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match *SDFH* [get_full_name [[$pin instance] cell]]]} {
      set arrival [eco_clock_arrival $pin $corner]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

set mean [eco_flop_mean SS]
set worst 0.0
set leaf_swaps 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_report_* [$buffer getName]]} {
    continue
  }
  set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}}]
  set chain [list $buffer]
  set pin [$buffer findITerm A]
  while {[set driver [[$pin getNet] getFirstOutput]] ne "NULL" \
      && [string match clkdelay_report_* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set pin [[$driver getInst] findITerm A]
  }
  set original [lmap inst $chain {$inst getMaster}]
  set best ""
  foreach leaf_flavour {SL L R} {
    foreach delay_flavour [expr {[llength $chain] > 1 ? {SL L R} : {L}}] {
      [lindex $chain 0] swapMaster [flavour_of [lindex $chain 0] $leaf_flavour]
      foreach inst [lrange $chain 1 end] {
        set master [flavour_of $inst $delay_flavour]
        if {$master ne ""} {
          $inst swapMaster $master
        }
      }
      sta::worst_slack_cmd max
      set arrivals [lmap pin $loads {eco_clock_arrival $pin SS}]
      set miss [expr {max(abs([tcl::mathfunc::min {*}$arrivals] - $mean), abs([tcl::mathfunc::max {*}$arrivals] - $mean))}]
      if {$best eq "" || $miss < $best_miss} {
        set best [list $leaf_flavour $delay_flavour]
        set best_miss $miss
      }
    }
  }
  lassign $best leaf_flavour delay_flavour
  set master [flavour_of [lindex $chain 0] $leaf_flavour]
  if {$master ne ""} {
    [lindex $chain 0] swapMaster $master
  }
  foreach inst [lrange $chain 1 end] {
    set master [flavour_of $inst $delay_flavour]
    if {$master ne ""} {
      $inst swapMaster $master
    }
  }
  foreach inst $chain master $original {
    if {[$inst getMaster] ne $master} {
      incr leaf_swaps
    }
  }
  set worst [expr {max($worst, $best_miss)}]
}
puts [format "eco: report leaves, %d flavour swaps, worst leaf %.1f ps from the mean %.1f ps at SS" \
  $leaf_swaps $worst $mean]


# The swaps go onto the rerouted database of this session, which was never extracted, so the
# router's patch wires are intact.
write_db $build_dir/eco.odb
puts "eco: done after [expr {[clock seconds] - $start}] s"
