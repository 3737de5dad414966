# Clock insertion delay at SS to every flop and macro clock pin of cbf, and the spread of the
# report port flops about the mean arrival (openroad)
source $::env(CHECK_SETTINGS)
source [file dirname $::env(CHECK_SETTINGS)]/common.tcl

# Limits of the specification
set insertion_limit 350.0
set port_window 10.0

read_db $::env(CHECK_DB)
foreach lib [corner_libs SS] {
  read_liberty $lib
}
set block [ord::get_db_block]

# Damage for the self-test, applied to the copy in memory: a chain of delay cells in front of
# one flop's clock pin.
proc delay_chain {inst count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set location [$inst getLocation]
  $pin disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master "selftest_delay_$stage"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "selftest_delay_net_$stage"]
    [$buffer findITerm Y] connect $net
    foreach term [$buffer getITerms] {
      if {[[$term getMTerm] getSigType] eq "POWER"} { $term connect [$block findNet VDD] }
      if {[[$term getMTerm] getSigType] eq "GROUND"} { $term connect [$block findNet VSS] }
    }
  }
  $pin connect $net
}
proc report_flop {} {
  set block [ord::get_db_block]
  set port [$block findBTerm rpt_s_valid]
  set seen {}
  set nets [list [$port getNet]]
  # The report flop that drives rpt_s_valid, found through the gates before the port
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  error "clock_insertion: no flop drives rpt_s_valid"
}
set damage [expr {[info exists ::env(CHECK_DAMAGE)] ? $::env(CHECK_DAMAGE) : ""}]
switch $damage {
  "" {}
  latency {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        delay_chain $inst 16
        break
      }
    }
  }
  port_spread {
    set inst [report_flop]
    delay_chain $inst 2
    puts "clock_insertion: damage in front of [$inst getName]"
  }
  default {
    error "clock_insertion: unknown damage $damage"
  }
}

# Timing with the tree
set_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
# Parasitics before the SDC, as sign-off reads them, so that the port budgets count from the
# register that sign-off picks
set extracted [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(CHECK_SPEF)
}
read_sdc $::env(CHECK_SDC)
if {$extracted} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Sinks: flop and macro clock pins. Clock gates are part of the tree, not sinks.
# A pin's arrival is that of the rising clock edge, midway between early and late as the port
# budgets take it.
proc rise_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\^ \(clock (prop|ideal)\)} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set flops {}
set macros {}
set late {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set cell [get_full_name [$inst cell]]
  if {[string match ICG* $cell]} {
    continue
  }
  set early [rise_arrival $pin min]
  set latest [rise_arrival $pin max]
  if {$early eq "" || $latest eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  dict set late $name [sta::time_sta_ui $latest]
  set middle [sta::time_sta_ui [expr {($early + $latest) / 2}]]
  if {[regexp {^(fakeram|fakeregfile)} $cell]} {
    dict set macros $name $middle
  } else {
    dict set flops $name $middle
  }
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins see no clock, first [lindex $unclocked 0]"
}
if {![dict size $flops]} {
  fail "no flop clock pin found"
}
set expected_macros [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : ""}}] {.}]]
if {[dict size $macros] < $expected_macros} {
  fail "[dict size $macros] macro clock pins timed, at least $expected_macros expected"
}

proc summary {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

puts "clock_insertion: SS, parasitics $parasitics"
lassign [summary $flops] flop_min flop_mean flop_max
puts [format "clock_insertion: %d flops, arrival %.1f to %.1f ps, mean %.1f ps" \
  [dict size $flops] $flop_min $flop_max $flop_mean]
if {[dict size $macros]} {
  lassign [summary $macros] macro_min macro_mean macro_max
  puts [format "clock_insertion: %d macro clock pins, arrival %.1f to %.1f ps, mean %.1f ps" \
    [dict size $macros] $macro_min $macro_max $macro_mean]
}

# Insertion delay
# The limit is held against the nominal arrival at SS, midway between the early and late derated
# arrivals. The late figure is reported beside it.
set worst_pin ""
set worst 0.0
dict for {pin arrival} [dict merge $flops $macros] {
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin $pin
  }
}
set worst_late [tcl::mathfunc::max {*}[dict values $late]]
puts [format "clock_insertion: largest insertion delay %.1f ps at %s, %.1f ps late derated (limit %.0f ps)" \
  $worst $worst_pin $worst_late $insertion_limit]
set over 0
dict for {pin arrival} [dict merge $flops $macros] {
  if {$arrival > $insertion_limit} {
    incr over
    if {$over <= 10} {
      fail [format "insertion delay %.1f ps at %s is above %.0f ps" $arrival $pin $insertion_limit]
    }
  }
}
if {$over > 10} {
  fail "$over clock pins in all are above $insertion_limit ps"
}

# Port flops
# A port flop captures from an input port or launches to an output port. Those of the report bus
# must sit within the window of the mean flop arrival.
proc port_flops {inputs outputs} {
  set pins {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set inst [$pin instance]
      foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_clock]} {
        dict set pins [get_full_name $pin] 1
      } elseif {[$pin instance] ne "NULL"} {
        foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock==1"] {
          dict set pins [get_full_name $clock_pin] 1
        }
      }
    }
  }
  return [dict keys $pins]
}

proc spread {label pins arrivals mean window check} {
  set low ""
  set high ""
  set outside 0
  foreach pin $pins {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {$low eq "" || $offset < $low} { set low $offset; set low_pin $pin }
    if {$high eq "" || $offset > $high} { set high $offset; set high_pin $pin }
    if {$check && abs($offset) > $window} {
      incr outside
      if {$outside <= 10} {
        fail [format "report port flop %s is %+.1f ps from the mean arrival (window %.0f ps)" \
          $pin $offset $window]
      }
    }
  }
  if {$low eq ""} {
    fail "no $label port flop found"
    return
  }
  puts [format "clock_insertion: %s port flops %+.1f to %+.1f ps about the mean (%s, %s)" \
    $label $low $high $low_pin $high_pin]
  if {$outside > 10} {
    fail "$outside $label port flops in all are outside the window"
  }
}

set report_pins [port_flops [get_ports {rpt_n_valid rpt_n_data[*] rpt_s_ready}] \
  [get_ports {rpt_s_valid rpt_s_data[*] rpt_n_ready}]]
puts "clock_insertion: [llength $report_pins] report port flops"
spread report $report_pins [dict merge $flops $macros] $flop_mean $port_window 1
set stream_pins [port_flops [get_ports {v_valid v_data[*] v_type[*] v_last}] [get_ports v_ready]]
spread "V stream" $stream_pins [dict merge $flops $macros] $flop_mean $port_window 0
if {[llength [info commands mean_clock_arrival]]} {
  puts [format "clock_insertion: the SDC's mean_clock_arrival is %.1f ps" \
    [mean_clock_arrival clk]]
}

if {$failures} {
  puts "clock_insertion: $failures failures"
  exit 1
}
puts "clock_insertion: pass"
exit 0
