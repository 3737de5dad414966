# ECO round on the routed cbf: setup threshold swaps on extracted parasitics at SS, with no rerouting
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
set sdc $::env(CBF_SDC)
read_db $build_dir/route.odb

# Only SS is loaded. With SS and FF together, the timer stopped on an assertion in its edge table
# on the build of d49063f, while reading the parasitics and again after swaps.
foreach lib [corner_libs SS] {
  read_liberty $lib
}
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
read_constraints $sdc func $build_dir/eco_sdc.log
free_scan_enable
set_dont_use $dont_use_cells
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
proc slacks {label} {
  puts [format "eco: %s, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
slacks "routed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Threshold swaps
# An ASAP7 cell has the same outline and pins in every flavour, so a swap needs no new wiring.
# Setup misses at SS take SLVT on the data cells of their worst paths. Hold at FF is left to the
# rerouting round (flow/eco.tcl), since FF is not loaded here.
proc flavour_master {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" swapped] || $swapped eq $name} {
    return ""
  }
  return [[ord::get_db] findMaster $swapped]
}

# Data cells of a path: the clock tree, registers, gates and macros are left alone.
proc path_insts {end} {
  set insts {}
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output" || [catch {$pin instance} sta_inst] || $sta_inst eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {[[$inst getMaster] isBlock] || [string match SDF* $master] || [string match ICG* $master]
        || [string match clk* [$inst getName]] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      continue
    }
    lappend insts $inst
  }
  return $insts
}

set swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach end $ends {
    foreach inst [path_insts $end] {
      set master [flavour_master $inst SL]
      if {$master ne "" && ![string match *_SL [[$inst getMaster] getName]]} {
        $inst swapMaster $master
        incr count
      }
    }
  }
  incr swaps $count
  puts "eco: setup round $round, [llength $ends] endpoints below zero at SS, $count cells to SLVT"
  if {!$count} {
    break
  }
}

puts "eco: $swaps cells to SLVT"

# The swaps go onto a fresh copy of the routed database: extract_parasitics drops the router's
# patch wires from the one in this session, and a database written from it failed the minimum
# area rule in 15,682 places.
set file [open $build_dir/eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
exec openroad -exit -no_init -no_splash [file dirname [info script]]/eco_swaps_apply.tcl >@ stdout 2>@ stderr
slacks "after the ECO"
