# Shared steps of the OpenROAD stages
source [file dirname [info script]]/settings.tcl

proc read_kit {{corners {SS}}} {
  global tech_lef platform_dir
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021), so they
# take the extraction rules' values here. The cut resistances go into the technology, where
# extract_parasitics reads them, and equal sign-off's, V9 included.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  set_layer_rc -via V9 -resistance 6.3e-3
}

# Reads the SDC of one mode and fails on any object that matches nothing.
proc read_constraints {sdc mode log} {
  set ::env(SIGNOFF_MODE) $mode
  tee -file $log -quiet [list read_sdc $sdc]
  set file [open $log r]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {(Warning|Error|WARNING|ERROR)} $line]} {
      puts $line
      error "read_constraints: $sdc ($mode) does not read clean, see $log"
    }
  }
}

# The constraints hold scan_en by case analysis in both modes, which hides the shift paths from
# hold repair. After global placement the flow frees it. It stays without a budget: the enable
# switches between shift cycles of 10 ns, and its repair buffering took 1.7 ns.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc find_macro {master path} {
  set pattern "^[string map {/ {[./]}} $path]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $path ($master) matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "check_supplies: $open supply pins are not connected"
  }
}

proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] \
    && [$b yMin] < [$a yMax]}]
}

# Hold leftovers
# repair_timing -hold gives up on some scan inputs (RSZ-0064) while the rest of the design meets
# hold. Each such SI pin gets a delay buffer of its own at the pin, for up to six rounds. Only SI
# pins are touched: the scan path behind them has the whole period for setup. With no parasitics
# named, the nets keep what they carry and the new nets have none.
proc repair_hold_leftovers {corner margin stage parasitics} {
  set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
  set count 0
  for {set round 1} {$round <= 6} {incr round} {
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set pins {}
    set others 0
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $end endpoint]
      if {[string match */SI [get_full_name $pin]]} {
        lappend pins $pin
      } else {
        incr others
      }
    }
    puts "$stage: hold leftovers round $round, [llength $pins] scan inputs and $others other endpoints below $margin ps at $corner"
    if {![llength $pins]} {
      break
    }
    # By name, since the timer's slack order puts ties in no fixed order
    foreach entry [lsort -index 0 [lmap pin $pins {list [get_full_name $pin] $pin}]] {
      set pin [lindex $entry 1]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name holdfix_${stage}_$count -net_name holdfix_${stage}_net_$count
      incr count
    }
  }
  puts "$stage: $count delay buffers on scan inputs"
}

# Slew, capacitance and fanout limits
# The Liberty limit (320 ps) binds at SS, sign-off's slow corner. Moves made after repair_design,
# such as gate clones, can add loads to a net already near it, so a repairing stage counts again.
proc report_electrical {stage} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  set text [sta::redirect_string_end]
  set counts {slew 0 capacitance 0 fanout 0}
  set kind ""
  set worst {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line match kind]} {
      continue
    }
    if {$kind ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $kind
      if {$kind eq "slew" && [llength $worst] < 5} {
        set fields [regexp -all -inline {\S+} $line]
        lappend worst [lindex $fields 0]:[lindex $fields 2]
      }
    }
  }
  puts "$stage: [dict get $counts slew] slew, [dict get $counts capacitance] capacitance and\
    [dict get $counts fanout] fanout violations [join $worst {, }]"
  return [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout]}]
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Global-route capacity kept back on each layer, as the route stage found it for cbf
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.20
}
