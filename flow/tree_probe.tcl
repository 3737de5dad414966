# Probe of the clock tree at one corner, for run records (openroad): mean and latest flop clock
# arrival, and the report and V stream port flops about the mean. It reads the tree step's database
# with the tree step's wire figures, or a routed one with its extracted SPEF. The build does not run
# it. Usage:
#   PROBE_DB=cts.odb PROBE_CORNER=SS [PROBE_SPEF=cbf_SS.spef] openroad -exit -no_init flow/tree_probe.tcl
source [file dirname [info script]]/common.tcl

set corner $::env(PROBE_CORNER)
read_db $::env(PROBE_DB)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set spef [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : ""}]

set_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {$spef ne ""} {
  read_spef $spef
  read_sdc [file dirname [info script]]/../constraints/cbf.sdc
  read_spef $spef
  set source "extracted"
} else {
  # The tree step's own estimate (flow/cts.tcl, tree_wires)
  read_sdc [file dirname [info script]]/../constraints/cbf.sdc
  set_wire_rc -clock -resistance 0.023 -capacitance 0.172
  set_wire_rc -signal -resistance 0.048 -capacitance 0.173
  estimate_parasitics -placement
  set source "tree estimate"
}

# Nominal arrival of the rising edge at a clock pin: midway between the early and late ones
proc edge_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock (prop|ideal)\)} [$path tag]]} {
      set time [$path arrival]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  # Clock gates belong to the tree, and the SRAMs stand apart from the flops' mean.
  if {[regexp {^(ICG|fakeram|fakeregfile)} [get_full_name [[$pin instance] cell]]]} {
    continue
  }
  set early [edge_arrival $pin min]
  set late [edge_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    error "tree_probe: [get_full_name $pin] sees no clock"
  }
  dict set arrivals [get_full_name $pin] [sta::time_sta_ui [expr {($early + $late) / 2}]]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set latest [tcl::mathfunc::max {*}$values]

# Clock pins of the flops that capture from the inputs or launch to the outputs
proc port_pins {inputs outputs} {
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock==1"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$pin instance] ne "NULL"} {
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock==1"] {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $pins]
}
proc about_mean {label pins} {
  global arrivals mean
  set offsets {}
  set outside 0
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      set offset [expr {[dict get $arrivals $pin] - $mean}]
      lappend offsets [list $offset $pin]
      if {abs($offset) > 10.0} {
        incr outside
      }
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  lassign [lindex $offsets 0] low low_pin
  lassign [lindex $offsets end] high high_pin
  return [format "%s %d flops %+.1f to %+.1f ps, %d outside 10 ps, latest %s" \
    $label [llength $offsets] $low $high $outside $high_pin]
}

puts [format "tree_probe: %s %s, %d flops, mean %.1f ps, latest %.1f ps" \
  $corner $source [dict size $arrivals] $mean $latest]
puts "tree_probe: [about_mean report [port_pins [get_ports {rpt_n_valid rpt_n_data[*] rpt_s_ready}] \
  [get_ports {rpt_s_valid rpt_s_data[*] rpt_n_ready}]]]"
puts "tree_probe: [about_mean stream [port_pins [get_ports {v_valid v_data[*] v_type[*] v_last}] \
  [get_ports v_ready]]]"
