# Threshold trim of the routed cbf on its extraction, one corner a session (flow/eco_trim.sh)
# An ASAP7 cell has the same outline and pins in every flavour, so a swap needs no new wiring and
# the extraction of the rerouted database stays exact after it. The rerouting rounds repair on
# estimates for the nets they touch; this round closes what their route left below the targets.
#   hold   (FF): data cells of hold paths below the hold target go one flavour slower (SLVT to
#                LVT, LVT to RVT); a path with no such cell slows its launching register instead.
#   setup  (SS): a slowed cell whose setup slack falls below the setup target goes back and is
#                not slowed again; then the data cells of setup paths below the setup target
#                take SLVT, except the cells of hold paths near the hold target.
#   report (FF or SS): the slacks and electrical checks with every swap applied.
# The swaps, the cells kept from slowing and the cells kept from SLVT are files of the round, so
# each session starts from the last one's result.
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
set round $::env(CBF_ECO_ROUND)
set step $::env(CBF_TRIM_STEP)
set corner $::env(CBF_TRIM_CORNER)
set setup_target $::env(CBF_TRIM_SETUP)
set hold_target $::env(CBF_TRIM_HOLD)
set swaps_file $build_dir/${round}_swaps.txt
set blocked_file $build_dir/${round}_blocked.txt
set protected_file $build_dir/${round}_protected.txt

# One corner only: with SS and FF loaded together, swaps stopped the timer on an assertion in its
# edge table (flow/eco_swaps.tcl). Parasitics before and after the SDC, as flow/eco.tcl reads them.
read_db $::env(CBF_TRIM_DB)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
set_parasitics
read_spef $::env(CBF_TRIM_SPEF)
read_constraints $::env(CBF_SDC) func $build_dir/${round}_${step}_${corner}_sdc.log
free_scan_enable
set_parasitics
read_spef $::env(CBF_TRIM_SPEF)
set block [ord::get_db_block]

proc read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path r]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $lines ""]
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line [lsort $lines] {
    puts $file $line
  }
  close $file
}

# Swaps: instance name -> {new master, original master}
set swaps [dict create]
foreach line [read_lines $swaps_file] {
  lassign [split $line " "] name master original
  dict set swaps $name [list $master $original]
}
set blocked [read_lines $blocked_file]
set protected [read_lines $protected_file]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_trim: no master $name"
  }
  return $master
}

proc swap_to {inst master_name} {
  global swaps
  set name [$inst getName]
  set original [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 1] : [[$inst getMaster] getName]}]
  $inst swapMaster [find_master $master_name]
  if {$master_name eq $original} {
    dict unset swaps $name
  } else {
    dict set swaps $name [list $master_name $original]
  }
}

foreach name [lsort [dict keys $swaps]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_trim: no instance $name"
  }
  $inst swapMaster [find_master [lindex [dict get $swaps $name] 0]]
}

proc flavour {inst} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] match flavour]} {
    return ""
  }
  return $flavour
}

proc in_flavour {inst flavour} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

proc slower {inst} {
  set next [dict get {SL L L R R {}} [flavour $inst]]
  return [expr {$next eq "" ? "" : [in_flavour $inst $next]}]
}

proc slacks {label} {
  global corner
  puts [format "eco: %s, %s, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    $label $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Cells of a path whose output it passes: the launching register and the data cells.
# Clock tree cells, clock gates and macros are left out.
proc path_cells {end} {
  set data {}
  set launch ""
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output" || [catch {$pin instance} sta_inst] || $sta_inst eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set launch $inst
      continue
    }
    set output [$inst findITerm Y]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {[string match ICG* $master] || [string match clk* [$inst getName]] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      continue
    }
    lappend data $inst
  }
  return [list $launch $data]
}

proc ends_below {delay limit} {
  return [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $limit]
}

# Worst setup slack through a cell's outputs, in ps
proc cell_setup_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

slacks "$step, before"

if {$step eq "hold"} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [ends_below min $hold_target]
    if {![llength $ends]} {
      break
    }
    set slowed {}
    set bare 0
    foreach end $ends {
      lassign [path_cells $end] launch data
      set picked {}
      foreach inst $data {
        if {[$inst getName] ni $blocked && [slower $inst] ne ""} {
          lappend picked $inst
        }
      }
      if {![llength $picked] && $launch ne "" && [$launch getName] ni $blocked && [slower $launch] ne ""} {
        lappend picked $launch
      }
      if {![llength $picked]} {
        incr bare
      }
      foreach inst $picked {
        if {$inst ni $slowed} {
          lappend slowed $inst
        }
      }
    }
    foreach inst $slowed {
      swap_to $inst [slower $inst]
    }
    puts "eco: hold pass $pass, [llength $ends] endpoints below $hold_target ps at $corner, [llength $slowed] cells one flavour slower, $bare paths with none left to slow"
    if {![llength $slowed]} {
      break
    }
  }
  # Cells of the hold paths near the target are kept from SLVT
  set near {}
  foreach end [ends_below min [expr {$hold_target + 10}]] {
    lassign [path_cells $end] launch data
    foreach inst [concat $launch $data] {
      lappend near [$inst getName]
    }
  }
  set protected [lsort -unique [concat $protected $near]]
  write_lines $protected_file $protected
  puts "eco: [llength $protected] cells kept from SLVT"
} elseif {$step eq "setup"} {
  # Slowed cells that setup cannot afford go back
  for {set pass 1} {$pass <= 5} {incr pass} {
    set back {}
    foreach name [lsort [dict keys $swaps]] {
      lassign [dict get $swaps $name] master original
      set inst [$block findInst $name]
      if {[lsearch -exact {SL L R} [flavour $inst]] <= [lsearch -exact {SL L R} [regsub {.*_ASAP7_75t_} $original ""]]} {
        continue
      }
      set slack [cell_setup_slack $inst]
      if {$slack ne "" && $slack < $setup_target} {
        lappend back $inst
      }
    }
    foreach inst $back {
      swap_to $inst [lindex [dict get $swaps [$inst getName]] 1]
      lappend blocked [$inst getName]
    }
    puts "eco: setup check pass $pass, [llength $back] slowed cells back to their flavour"
    if {![llength $back]} {
      break
    }
  }
  write_lines $blocked_file [lsort -unique $blocked]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set ends [ends_below max $setup_target]
    if {![llength $ends]} {
      break
    }
    set faster {}
    set bare 0
    foreach end $ends {
      set picked 0
      foreach inst [lindex [path_cells $end] 1] {
        if {[flavour $inst] ni {"" SL} && [$inst getName] ni $protected && [in_flavour $inst SL] ne ""} {
          if {$inst ni $faster} {
            lappend faster $inst
          }
          incr picked
        }
      }
      if {!$picked} {
        incr bare
      }
    }
    foreach inst $faster {
      swap_to $inst [in_flavour $inst SL]
    }
    puts "eco: setup pass $pass, [llength $ends] endpoints below $setup_target ps at $corner, [llength $faster] cells to SLVT, $bare paths with none left to speed"
    if {![llength $faster]} {
      break
    }
  }
} elseif {$step eq "report"} {
  report_electrical "eco: trimmed, extracted, $corner"
} else {
  error "eco_trim: unknown step $step"
}

slacks "$step, after"
set lines {}
dict for {name pair} $swaps {
  lappend lines "$name [lindex $pair 0] [lindex $pair 1]"
}
write_lines $swaps_file $lines
puts "eco: [llength $lines] cells in another flavour than the rerouting round left"
