# Timing of the rerouted cbf on its extraction, and the flavour retune of the report leaves
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

set build_dir $::env(CBF_BUILD)
set round $::env(CBF_ECO_ROUND)
read_db $build_dir/${round}_routed.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
# Parasitics before the SDC, as sign-off reads them, so that the port budgets count from the
# register that sign-off picks (flow/eco.tcl)
set_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${round}_after.spef
}
read_constraints $::env(CBF_SDC) func $build_dir/${round}_tune_sdc.log
free_scan_enable
set_parasitics
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${round}_after.spef
}

foreach corner {SS FF} {
  puts [format "eco: rerouted, extracted, %s, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_electrical "eco: rerouted, extracted"

# Report port leaves
# Routing moves the report leaves' arrivals by up to 24 ps against the placement estimate, so each
# leaf buffer and its delay buffers take the flavour that brings its flops nearest the mean flop
# arrival at SS on the extraction. The database is written at once after it: threshold swaps of
# data cells on this session's extraction stopped the timer twice in a later path search (an
# assertion in its edge table, then a lost instance), so the repair above keeps the margins.
# The master of a cell in a flavour, the cell's own where it is already of that flavour
proc flavour_of {inst flavour} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
  set master [[ord::get_db] findMaster $name]
  return [expr {$master eq "NULL" ? "" : $master}]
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

# The swaps go onto the rerouted database read here, which was extracted in another session, so
# the router's patch wires are intact. A flavour swap keeps the footprint and needs no rerouting.
write_db $build_dir/$round.odb
