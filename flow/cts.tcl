# Clock tree of cbf: register tree on M5 wire, SRAMs on the register tree, gated branches and
# report port flops at the mean arrival, then timing repair with the tree's port budgets
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
set sdc $::env(CBF_SDC)
read_db $build_dir/placed.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 0
read_constraints $sdc func $build_dir/cts_sdc.log
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Wire estimates
# The platform prices clock wire at 51 ohm/um, nearly three times M5, which the tree is routed on.
set_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# SRAM clock pins
# The tree builder would put the ten SRAMs on a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off the net here and hung on the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Register tree
# BUFx12 throughout keeps the levels few, and SLVT takes about 45 ps off the LVT tree's 406 ps
# mean arrival. Clusters of 40 sinks within 50 um.
set tree_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -dont_use_dummy_load

# Tree nets and arrivals
proc clock_buffer {inst} {
  return [string match "BUFx*" [[$inst getMaster] getName]]
}

# Nets of the ungated tree below a root, through the tree's buffers
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [clock_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [dict keys $found]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival of the rising clock at a pin at SS in ps, midway between early and late, as the port
# budgets count it
proc clock_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ SS \S+ \S+ \^ \(clock prop} [$path tag]]} {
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

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the net that drives the
# leaf buffer nearest the pins. Hung straight on a leaf, the pins' load came 30 to 70 ps late.
proc insert_clock_buffer {pins net master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [centre [[lindex $pins 0] getBBox]] x y
  $buffer setLocation [expr {$x - [dbu 1.0]}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

set sram_buffers {}
set by_macro {}
foreach entry $sram_pins {
  lassign $entry iterm net_name
  dict lappend by_macro [$iterm getInst] $entry
}
dict for {macro entries} $by_macro {
  set net_name [lindex $entries 0 1]
  set pins [lmap entry $entries {lindex $entry 0}]
  set leaves {}
  foreach net [tree_nets [$block findNet $net_name]] {
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  if {![llength $leaves]} {
    error "cts: $net_name has no leaf net for [$macro getName]"
  }
  lassign [centre [[lindex $pins 0] getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign [centre [[[$leaf getFirstOutput] getInst] getBBox]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]"
  lappend sram_buffers [insert_clock_buffer $pins $feed $tree_buffer $name]
}
puts "cts: [llength $sram_buffers] SRAM clock buffers"

# Clock port buffer
# The tree builder leaves the port's driving cell (BUFx2 in the SDC) to drive the wire to both tree
# roots, which cost 60 ps and a 136 ps slew. A buffer beside the port takes that wire over.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_port]
lassign [centre [$clock_port getBBox]] x y
$port_buffer setLocation [expr {$x + [dbu 2.0]}] $y
$port_buffer setPlacementStatus PLACED
set port_buffer_net [odb::dbNet_create $block clkbuf_port_net]
$port_buffer_net setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_buffer_net
}
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $port_buffer_net
puts "cts: port buffer drives [llength $port_loads] tree roots"

# Legalise the tree buffers
detailed_placement
estimate_parasitics -placement

# Timing with the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
puts [format "cts: before repair, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Report port flops
# The report ports of abutted macros time against each other, so the flops that capture from
# rpt_n_* or rpt_s_ready, or launch to rpt_s_* or rpt_n_ready, must sit within 10 ps of the mean
# arrival.
set report_flops {}
foreach pin [get_fanout -from [get_ports {rpt_n_valid rpt_n_data[*] rpt_s_ready}] -endpoints_only -flat] {
  dict set report_flops [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [get_ports {rpt_s_valid rpt_s_data[*] rpt_n_ready}] -startpoints_only -flat] {
  if {![catch {$pin instance} inst] && $inst ne "NULL"} {
    dict set report_flops [get_full_name $inst] 1
  }
}
puts "cts: [dict size $report_flops] report port flops"

# Balance of gated branches, report port flops and SRAMs
# The tree builder balances the ungated register tree only, and the clock gates of the report
# slices, whose flops are most of the report port flops, came out up to 35 ps early. Three kinds
# of branch are measured against the mean flop arrival: each clock gate with its flops (judged by
# its report port flops where it has any), the report port flops on each leaf of the ungated
# tree, and each SRAM buffer. An early branch gets a delay buffer in front of it; a late one moves
# up to the net that feeds its driver. A delay buffer, once in, stays, which stops a branch from
# swinging about the mean, and rounds go on until nothing changes.
# A step is taken only where it brings the branch nearer the mean: a delay buffer adds about
# 18 ps at SS, a level of the tree about 40 ps.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 18.0
set level_step 40.0
set added 0
set last_change {}
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set sum 0.0
  set count 0
  set behind {}
  set behind_ports {}
  set leaf_ports {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set arrival [clock_arrival $clock_pin]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    set port_flop [dict exists $report_flops [$inst getName]]
    set net [$clock_pin getNet]
    set gated 0
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set owner [$driver getInst]
      if {[string match ICG* [[$owner getMaster] getName]]} {
        dict lappend behind $owner $arrival
        if {$port_flop} {
          dict lappend behind_ports $owner $arrival
        }
        set gated 1
        break
      }
      if {![clock_buffer $owner]} {
        break
      }
      set net [[$owner findITerm A] getNet]
    }
    if {$port_flop && !$gated} {
      dict lappend leaf_ports [$clock_pin getNet] [list $clock_pin $arrival]
    }
  }
  set mean [expr {$sum / $count}]

  # Items: key, the pins to move, and the branch's offset from the mean
  set items {}
  # A branch with report port flops is centred on them, midway between its earliest and latest.
  proc centred {arrivals mean} {
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 - $mean}]
  }
  dict for {gate arrivals} $behind {
    if {[dict exists $behind_ports $gate]} {
      set offset [centred [dict get $behind_ports $gate] $mean]
    } else {
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    }
    lappend items [list [$gate getName] [list [$gate findITerm CLK]] $offset]
  }
  dict for {net entries} $leaf_ports {
    set driver [[$net getFirstOutput] getInst]
    set offset [centred [lmap entry $entries {lindex $entry 1}] $mean]
    if {[string match clkdelay_* [$driver getName]]} {
      lappend items [list [$driver getName] [list [$driver findITerm A]] $offset]
    } else {
      lappend items [list [$net getName] [lmap entry $entries {lindex $entry 0}] $offset]
    }
  }
  foreach buffer $sram_buffers {
    set arrivals {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend arrivals [clock_arrival $iterm]
      }
    }
    lappend items [list [$buffer getName] [list [$buffer findITerm A]] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]]
  }

  set changed 0
  set worst 0.0
  foreach item $items {
    lassign $item key pins offset
    set worst [expr {max($worst, abs($offset))}]
    set net [[lindex $pins 0] getNet]
    set driver [$net getFirstOutput]
    if {$offset < -$delay_step / 2} {
      set name "clkdelay_${round}_$added"
      insert_clock_buffer $pins $net $delay_buffer $name
      dict set last_change $name later
      set change later
      incr added
    } elseif {$offset > $level_step / 2 && $driver ne "NULL" && [clock_buffer [$driver getInst]] \
        && !([dict exists $last_change $key] && [dict get $last_change $key] eq "later")} {
      set feed [[[$driver getInst] findITerm A] getNet]
      foreach pin $pins {
        $pin disconnect
        $pin connect $feed
      }
      set change earlier
    } else {
      continue
    }
    dict set last_change $key $change
    incr changed
  }
  puts [format "cts: balance round %d, mean flop arrival %.1f ps, worst branch offset %.1f ps, %d changed" \
    $round $mean $worst $changed]
  if {!$changed} {
    break
  }
}
puts "cts: $added delay buffers in the tree"
detailed_placement

# Constraints with the tree
# The SDC is read again once the tree is final, so that the port budgets count from the mean
# arrival. It can be read so only once in a session: sdc.tcl refuses to move an input delay that
# has a reference pin.
set ::clock_tree_built 1
read_constraints $sdc func $build_dir/cts_sdc_tree.log
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_connect
global_connect
check_placement -verbose
check_supplies

write_db $build_dir/cts.odb

# Timing after repair
estimate_parasitics -placement
set report $build_dir/cts_timing.rpt
report_clock_skew -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 -corner SS >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF >> $report
foreach corner {SS FF} {
  puts [format "cts: %s, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
