# ECO round on the routed cbf: repair on extracted parasitics and incremental global route
# The detailed route, the extraction and the leaf retune follow in sessions of their own
# (flow/eco_reroute.sh), so that no session holds two databases and a router retry starts clean.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

set build_dir $::env(CBF_BUILD)
set round $::env(CBF_ECO_ROUND)
set sdc $::env(CBF_SDC)

read_db $::env(CBF_ECO_INPUT)
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
# The port budgets count from a register that at_mean_arrival picks when the SDC is read. Read
# before the parasitics, it picks on unannotated arrivals: on one routed database that register
# came at 352.1 ps at SS once the SPEF was read, against 301.3 ps for the one that sign-off's
# order picks (runs/pd11_late_branch.rst). The parasitics are read first, as sign-off does, and
# again after the SDC's loads.
set_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${round}_before.spef
}
read_constraints $sdc func $build_dir/${round}_sdc.log
free_scan_enable
set_dont_use $dont_use_cells
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${round}_before.spef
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

# Report leaf offsets
# The offset of each report leaf (the mean arrival of its flops less the mean flop arrival, at SS)
# is read before the first edit: an edit leaves the nets it touches without parasitics, and
# offsets read after it were up to 30 ps early on placement estimates.
proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc report_leaf_offset {leaf mean} {
  set loads [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
  return [expr {[::tcl::mathop::+ {*}[lmap pin $loads {eco_clock_arrival $pin SS}]] / [llength $loads] - $mean}]
}

set mean [eco_flop_mean SS]
set leaf_offsets {}
foreach leaf [$block getInsts] {
  if {[string match clkbuf_report_* [$leaf getName]]} {
    dict set leaf_offsets $leaf [report_leaf_offset $leaf $mean]
  }
}

# Incremental global route, open around every edit
set_route_adjustments
global_route -start_incremental

# Slow clock nets
# Each net that the TT session found over the target is cut in two along the longer side of its
# sinks' spread, at the widest gap if that leaves a quarter of the sinks on each side, else in
# the middle. The far group gets a copy of the driver fed from the driver's own input net, so no
# level is added.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc far_group {driver pins} {
  set points [lmap pin $pins {concat [list $pin] [centre [$pin getBBox]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set cut [expr {[llength $points] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i $index] - [lindex $points [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_at $i
    }
  }
  if {$widest > [dbu 5.0] && min($widest_at, [llength $points] - $widest_at) >= [llength $points] / 4} {
    set cut $widest_at
  }
  lassign [centre [$driver getBBox]] dx dy
  set far ""
  foreach group [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]] {
    set x [expr {round([::tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$far eq "" || $distance > $far_distance} {
      set far [list [lmap point $group {lindex $point 0}] $x $y]
      set far_distance $distance
    }
  }
  return $far
}

set file [open $::env(CBF_ECO_CLOCK_NETS) r]
set slow [split [string trim [read $file]] "\n"]
close $file

# Late sinks of one tree net
# The tree balanced each net's sinks on wire estimates. Routed, a net whose driver the tree had
# placed away from part of its sinks reaches that part late: after the second round the phase gate
# branch u_givens.g_phase_gate[3] reached three 40-sink leaves 36 ps after its other two, because
# its level-one buffer stood 24 to 52 um north of them, beside the other two, fed from a buffer
# beside them. Those leaves' flops set the insertion delay (363.2 ps at sign-off, limit 350). A
# tree buffer net whose clock-cell sinks' input arrivals at SS spread by more than
# CBF_ECO_SPREAD ps on the extraction is split as a slow net is, so that the far group gets a
# copy of the driver at its centre, fed from the driver's own input net. The arrivals are read
# before any edit of this round.
# The split gains only where the driver stands off the way from its own feed to the far group,
# so a net is split only where that detour is at least CBF_ECO_SPREAD_DETOUR um (Manhattan, from
# the feeding cell's centre by the driver to the far group's centre, against the straight way).
# A trial at 20 ps without that test also split three nets of 20 to 25 ps spread: one copy
# loaded the slow net clknet_3_2_1_clk at 41 um from its driver, one net of a copy routed 55 um
# of M3, and their sinks came out 9 to 10 ps later, which broke setup by 9.5 ps, hold by 26.4 ps
# and put a report leaf 60.7 ps from the mean (runs/pd11_late_branch.rst).
# Rounds that don't set CBF_ECO_SPREAD skip the step.
if {[info exists ::env(CBF_ECO_SPREAD)]} {
  set spread_count 0
  sta::worst_slack_cmd max
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      continue
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set arrival [eco_clock_arrival [sta_pin $iterm] SS]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
    if {[llength $arrivals] < 3} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    if {$spread <= $::env(CBF_ECO_SPREAD)} {
      continue
    }
    set driver [$output getInst]
    set feed [[[$driver findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [far_group $driver $pins] far fx fy
    lassign [centre [$driver getBBox]] dx dy
    lassign [centre [[$feed getInst] getBBox]] ux uy
    set detour [expr {(abs($dx - $ux) + abs($dy - $uy) + abs($fx - $dx) + abs($fy - $dy)
      - abs($fx - $ux) - abs($fy - $uy)) / double([dbu 1.0])}]
    set name [$driver getName]
    set taken [expr {$detour >= $::env(CBF_ECO_SPREAD_DETOUR) && $name ni $slow}]
    puts [format "eco: clock net %s, %d clock cells, input arrivals spread %.1f ps at SS, detour %.1f um, %s" \
      [$net getName] [llength $arrivals] $spread $detour [expr {$taken ? "split" : "left"}]]
    if {$taken} {
      lappend slow $name
      incr spread_count
    }
  }
  puts "eco: $spread_count clock nets with late sinks added to the splits"
}
set split_count 0
foreach name $slow {
  set driver [$block findInst $name]
  set net [[$driver findITerm Y] getNet]
  set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $pins] < 2} {
    continue
  }
  lassign [far_group $driver $pins] far x y
  # Each round names its copies apart: the second round's first copy took the first round's
  # name, and dbInst_create gave no instance.
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_${round}_$split_count]
  $copy setLocation [expr {$x - [dbu 1.0]}] $y
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create $block clkbuf_${round}_${split_count}_net]
  $output setSigType CLOCK
  foreach pin $far {
    $pin disconnect
    $pin connect $output
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $output
  puts "eco: clock net [$net getName] split, [llength $far] of [llength $pins] sinks to clkbuf_${round}_$split_count"
  incr split_count
}

# Report port leaves
# On the extraction the report leaves stood 10 to 48 ps after the mean flop arrival, most of them
# already SLVT, the latest behind delay buffers that the tree had added on placement estimates.
# A leaf more than 5 ps late loses its delay buffers and then takes its feed from a level up, as
# long as the stage it skips brings it nearer the mean. The flavour retune after the route trims
# the rest.
# A skip adds the leaf to the upper net's load and slows that net's other sinks, which the arrival
# read before the move does not see. On the build with the report pointer copies, 24 skips put 27
# sinks on clknet_3_2_1_clk (49.9 fF and 8.9 kohm once routed, against 24.5 fF and 3.0 kohm), and
# the leaves that stayed below it came out 97 ps late. Each net of the tree therefore takes at
# most CBF_ECO_SKIPS_PER_NET leaves moved onto it.
# With the cap, 22 skips were refused there and the north report leaves stayed up to 51 ps late.
# Feeding such a leaf from another nearby net of the tree, at the arrival of that net's nearest
# sink, was tried on the clock tree's placement estimates and moved the late tail by 0.3 ps: the
# moved leaves came out as late as before, and the leaves left on the nets they joined later.
# Splitting the nets above the late leaves instead (clkbuf_split_1 fed 20 of them, 26 to 53 ps
# late, from a net of 29 sinks) left the worst leaf 57.3 ps late after the round's route, with
# hold at -68.8 ps and one gated clock net at 242 ps of slew (runs/pd9_report_leaves.rst).
# CBF_ECO_LEAVES turns the step off in a round that only trims the timing, since each move
# shifts the arrivals of some hundred flops by more than the estimate can follow.
#
# Early report leaves
# A leaf whose flops come more than three quarters of a delay buffer before the mean flop
# arrival gets one delay buffer in front of it (BUFx2 LVT, about 18 ps at SS), beside the leaf
# buffer. Only the flops of that leaf move, so a round that leaves the tree alone may take this
# step too (CBF_ECO_EARLY_LEAVES).
set skipped 0
set removed 0
set capped 0
set added {}
dict for {leaf offset} [expr {$::env(CBF_ECO_LEAVES) ? $leaf_offsets : {}}] {
  if {$offset <= 5.0} {
    continue
  }
  set input [$leaf findITerm A]
  sta::worst_slack_cmd max
  set here [eco_clock_arrival [sta_pin $input] SS]
  if {$here eq ""} {
    continue
  }
  while {$offset > 5.0} {
    set feed [$input getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]]} {
      break
    }
    set stage [$driver getInst]
    set upper [[$stage findITerm A] getNet]
    if {[llength [$upper getBTerms]]} {
      break
    }
    set above [eco_clock_arrival [sta_pin [$stage findITerm A]] SS]
    if {$above eq ""} {
      break
    }
    set after [expr {$offset - ($here - $above)}]
    if {abs($after) >= abs($offset)} {
      break
    }
    # A delay buffer that feeds only this leaf leaves the upper net's load count as it was.
    set removal [expr {[string match clkdelay_report_* [$stage getName]] && [llength [$feed getITerms]] == 2}]
    if {!$removal} {
      if {[dict exists $added [$upper getName]] && [dict get $added [$upper getName]] >= $::env(CBF_ECO_SKIPS_PER_NET)} {
        incr capped
        break
      }
      dict incr added [$upper getName]
    }
    $input disconnect
    $input connect $upper
    if {$removal} {
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $feed
      incr removed
    } else {
      incr skipped
    }
    set offset $after
    set here $above
  }
}
if {$::env(CBF_ECO_LEAVES)} {
  puts [format "eco: report leaves, %d delay buffers removed, %d stages skipped, %d skips refused at the cap, mean flop arrival %.1f ps at SS" \
    $removed $skipped $capped $mean]
}

if {$::env(CBF_ECO_EARLY_LEAVES)} {
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set delayed 0
  dict for {leaf offset} $leaf_offsets {
    if {$offset >= -13.5} {
      continue
    }
    set input [$leaf findITerm A]
    set feed [$input getNet]
    set name clkdelay_report_${round}_$delayed
    set delay [odb::dbInst_create $block $delay_master $name]
    set location [$leaf getLocation]
    $delay setLocation [expr {[lindex $location 0] - [dbu 1.0]}] [lindex $location 1]
    $delay setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $output
    incr delayed
  }
  puts [format "eco: early report leaves, %d delay buffers added, mean flop arrival %.1f ps at SS" $delayed $mean]
}

# Repair on extracted parasitics
# Unchanged nets keep their extracted values and changed nets get placement estimates. On a routed
# database repair_timing switches to global-route estimates built from the stored guides, and
# those stopped on a net whose guides miss a pin (RSZ-0074), so the check that makes it switch
# answers no until the repair is done. The slew margin covers the estimate on the new nets of a
# large fanout, where the routed slew came out 20% above the global-route figure (net10787:
# 543 ps against 450). In the column a report output also passes the column's port buffer, under
# a clock tree about 155 ps deeper at the same derates, which took 20 ps from rpt_s_data[91] in
# flat timing, so the first round repairs them against a later external delay than the SDC's.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_db
proc design_is_routed {args} {
  return 0
}
set report_outputs [get_ports {rpt_s_valid rpt_s_data[*] rpt_n_ready}]
set_output_delay {*}[at_mean_arrival clk] -max $::env(CBF_ECO_REPORT_OUTPUT) $report_outputs
# The V stream's ready likewise passes the column's port buffer: with the macro at +24.8 ps,
# flat timing of the column read -2.4 ps at v1_ready (runs/pd10_pointer_signoff.rst).
# Rounds that don't set CBF_ECO_V_OUTPUT or CBF_ECO_INPUT_HOLD keep the SDC's budgets.
if {[info exists ::env(CBF_ECO_V_OUTPUT)]} {
  set_output_delay {*}[at_mean_arrival clk] -max $::env(CBF_ECO_V_OUTPUT) [get_ports v_ready]
}
# The report inputs likewise pass the column's port buffer and its deeper tree: with the macro
# at +33.8 ps from rpt_s_ready to rpt_idle, flat timing of the column read -6.5 ps there. A round
# that sets CBF_ECO_REPORT_INPUT repairs them against that latest arrival, added beside the SDC's.
if {[info exists ::env(CBF_ECO_REPORT_INPUT)]} {
  set_input_delay {*}[at_mean_arrival clk] -max -add_delay $::env(CBF_ECO_REPORT_INPUT) \
    [get_ports {rpt_n_valid rpt_n_data[*] rpt_s_ready}]
}
# The data and reset inputs are repaired for hold against an earlier arrival than the SDC's:
# on the build with the report pointer copies the flow read +10.1 ps of hold at FF and sign-off
# +2.3 ps at rpt_s_ready, which flat timing of the column read at -1.3 ps. The extra earliest
# arrival is added beside the SDC's, since an input delay with a reference pin can't be replaced.
# The figures of the repair's report below count that arrival too.
if {[info exists ::env(CBF_ECO_INPUT_HOLD)]} {
  set data_inputs [get_ports {v_valid v_data[*] v_type[*] v_last rst_n bus_rst_n rpt_n_valid rpt_n_data[*] rpt_s_ready}]
  set_input_delay {*}[at_mean_arrival clk] -min -add_delay [expr {-$::env(CBF_ECO_INPUT_HOLD)}] $data_inputs
}
repair_design -slew_margin 20 -cap_margin 10
# No buffer removal: with the incremental global route open, removing a buffer merges the routes
# of its two nets, and the router stops (GRT-0703) where a stored guide does not end at the
# buffer's pin, as it did on the build with the report pointer copies.
repair_timing -setup -setup_margin $::env(CBF_ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 20 \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(CBF_ECO_HOLD_MARGIN) -setup_margin 5
set_output_delay {*}[at_mean_arrival clk] -max 470 $report_outputs
if {[info exists ::env(CBF_ECO_V_OUTPUT)]} {
  set_output_delay {*}[at_mean_arrival clk] -max 420 [get_ports v_ready]
}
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
global_route -end_incremental -congestion_report_file $build_dir/${round}_congestion.rpt
global_connect
check_supplies

write_db $build_dir/${round}_placed.odb
