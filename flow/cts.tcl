# Clock tree of cbf: register tree on M5 wire, SRAMs on the register tree, gated branches and
# report port flops at the mean arrival, then timing repair with the tree's port budgets
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
set sdc $::env(CBF_SDC)
read_db $build_dir/repaired.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 0
read_constraints $sdc func $build_dir/cts_sdc.log
free_scan_enable
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Wire estimates
# The tree is judged on the wire figures that its routed nets had. On an earlier build's route,
# wires between tree buffers took 1.05 to 1.4 times the delay that M5's figure gave them up to
# 160 um (1.2 at 40 to 80 um), and leaf wires, routed on M2 and M3 with a via at every sink, 1.5
# times the signal figure. Longer nets are split below. The platform's own clock figure (51 ohm/um) is nearly twice too slow. Repair keeps the
# platform's signal figure, which data nets were correlated with.
proc tree_wires {} {
  set_wire_rc -clock -resistance 0.023 -capacitance 0.172
  set_wire_rc -signal -resistance 0.048 -capacitance 0.173
}

proc data_wires {} {
  set_parasitics
  set_wire_rc -clock -resistance 0.023 -capacitance 0.172
}

set_parasitics
tree_wires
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

# Clock gates
# Synthesis gives every gate as ICGx1 RVT, and a branch behind one came out up to 35 ps late even
# when moved up to the root. ICGx4 SLVT drives the subtree's first level faster.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates taken to ICGx4_ASAP7_75t_SL"

proc load_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Sinks of the clock gates, taken off the gates' outputs until the register tree stands
set gated_sinks {}
set gated_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set sinks [load_pins $output]
  foreach iterm $sinks {
    if {[string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
      error "cts: [$output getName] drives a buffer before the tree is built"
    }
    $iterm disconnect
  }
  if {[llength $sinks]} {
    lappend gated_sinks [list $inst $sinks]
    incr gated_count [llength $sinks]
  }
}
puts "cts: $gated_count gated sinks taken off [llength $gated_sinks] clock gates"

# Register tree
# BUFx12 throughout keeps the levels few, and SLVT takes about 45 ps off the LVT tree's 406 ps
# mean arrival. Clusters of 40 sinks within 50 um. The tree builder's own latency balancing is
# off: it delayed the whole register tree by two buffers (about 60 ps) to meet the gated
# branches, and the gated branches are balanced below instead.
set tree_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -dont_use_dummy_load -no_insertion_delay
set_propagated_clock [all_clocks]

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

# Load pins split in two along the longer side of their spread, and halved again until each
# group has at most size pins
proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set points [lmap pin $pins {concat [list $pin] [centre [$pin getBBox]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_pins $first $size] [split_pins $second $size]]
}

proc pin_slew {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin slew_max]
}

# Worst clock pin slew at SS over the tree's buffer outputs, as {slew net}
proc worst_tree_slew {} {
  sta::worst_slack_cmd max
  set worst 0.0
  set worst_net ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_buffer $inst] || ![string match clk* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [load_pins $net] {
      set slew [pin_slew $iterm]
      if {$slew > $worst} {
        set worst $slew
        set worst_net [$net getName]
      }
    }
  }
  return [list $worst $worst_net]
}

# Clock slew
# Routed leaf nets ran on M2 and M3 with a via at every sink, about 57 ohm/um against M5's 19,
# and the worst flop clock slew at TT went from 71 ps by estimate to 164 ps extracted. The nets
# above the leaves are judged here at 57 ohm/um. The leaves kept the signal figure of 32 ohm/um
# in this estimate whatever the clock figure was set to, so the signal figure is raised to 57
# ohm/um too while the nets are judged. A net over the target is split by
# position: the far half gets a copy of its driver, fed from the same net, so no level is added.
# Sign-off judges clock slew at the sinks, so nets between tree buffers may take twice the target,
# and the buffer at the clk port is never copied: a copy on the port's own net took the driving
# cell's load from 9 to 31 fF and put 60 ps on every arrival.
set split_count 0

# A leaf net reaches a register, gate or SRAM clock pin.
proc leaf_net {net} {
  foreach iterm [load_pins $net] {
    if {![clock_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Clock gate above a tree net, or "" on the ungated tree
proc branch_gate {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![clock_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Distance from (x, y) to the nearest pin of a net that the tree builder placed: the driver, the
# tree builder's own buffers and the gated leaves below. Copies, moved branches, SRAM, report and
# delay buffers do not count, so a net grows by at most the reach below whatever is hung on it.
proc net_distance {net x y} {
  set best ""
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![regexp {^clkbuf_([0-9]|leaf_|gated_)} [[$iterm getInst] getName]]} {
      continue
    }
    lassign [centre [$iterm getBBox]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Reach of a tree net: a copy or a moved branch is hung only on a net that has a placed pin within
# this distance, and a copy never on the root's net. In one build, copies fed from far nets moved
# the long wire up one level a round, until the root's net reached ten loads from y = 44 to 296 um
# at 232 ps of slew. At 40 um, nine nets of the fourth level stayed whole, and the report port
# flops at the south edge came 70 ps late below one of them; at 60 um they came 40 ps late.
set tree_reach [dbu 80.0]

# A root's net: one that the clk port's buffer drives, or the port buffer's own
proc root_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] eq "clkbuf_port"} {
    return 1
  }
  set input [[[$driver getInst] findITerm A] getNet]
  set source [$input getFirstOutput]
  return [expr {[llength [$input getBTerms]] > 0 || ($source ne "NULL" && [[$source getInst] getName] eq "clkbuf_port")}]
}

# Feed for a copy of a tree buffer at (x, y)
# A copy fed from its driver's own feed net took the whole way back to that net, and on one net
# of an earlier build that way was as long as the one it replaced. The copy is fed from the
# nearest tree net of the same branch whose driver switches within 5 ps of the feed's own. With
# no such net in reach of (x, y), the copy is not made and the net stays whole.
proc nearest_feed {driver x y feeds} {
  set feed [[$driver findITerm A] getNet]
  set source [$feed getFirstOutput]
  if {$source eq "NULL" || ![clock_buffer [$source getInst]]} {
    return $feed
  }
  set level [clock_arrival $source]
  if {$level eq ""} {
    return $feed
  }
  set gate [branch_gate $feed]
  set best $feed
  set best_distance [net_distance $feed $x $y]
  if {$best_distance eq ""} {
    set best_distance [expr {$::tree_reach + 1}]
  }
  if {[root_net $feed]} {
    return ""
  }
  foreach inst $feeds {
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq $feed || [root_net $net]} {
      continue
    }
    set distance [net_distance $net $x $y]
    if {$distance >= $best_distance} {
      continue
    }
    set arrival [clock_arrival $output]
    if {$arrival eq "" || abs($arrival - $level) > 5.0 || [branch_gate $net] ne $gate} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  if {$best_distance > $::tree_reach} {
    return ""
  }
  return $best
}

# Tree buffers that drive only tree buffers, the feeds a copy may take
proc tree_feeds {} {
  set feeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[clock_buffer $inst] && [string match clk* [$inst getName]] && [$inst getName] ne "clkbuf_port"
        && [[$inst findITerm Y] getNet] ne "NULL" && ![leaf_net [[$inst findITerm Y] getNet]]} {
      lappend feeds $inst
    }
  }
  return $feeds
}

# The far half of a tree net gets a copy of its driver.
proc split_net {driver feeds} {
  set net [[$driver findITerm Y] getNet]
  set halves [split_pins [load_pins $net] [expr {([llength [load_pins $net]] + 1) / 2}]]
  lassign [centre [$driver getBBox]] dx dy
  set far ""
  foreach half $halves {
    set x 0
    set y 0
    foreach pin $half {
      lassign [centre [$pin getBBox]] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $half]}]
    set y [expr {$y / [llength $half]}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$far eq "" || $distance > $far_distance} {
      set far $half
      set far_distance $distance
      set far_x $x
      set far_y $y
    }
  }
  set feed [nearest_feed $driver $far_x $far_y $feeds]
  if {$feed eq ""} {
    puts "cts: [$net getName] left whole, no feed in reach of [llength $far] loads at ([expr {$far_x / [dbu 1.0]}], [expr {$far_y / [dbu 1.0]}]) um"
    return 0
  }
  set name "clkbuf_split_[incr ::split_count]"
  insert_clock_buffer $far $feed [[$driver getMaster] getName] $name
  return 1
}

# Tree buffers that may be copied: never the one at the clk port, nor a root that it feeds
# A root's copies hang on the port buffer's net. In one build, three long-net copies and one slew
# copy of the root took that net from 46 um to the full height of the macro, at 253 ps of slew by
# estimate (572 ps on the tree's wire figures), and every flop took that slew.
proc split_candidates {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_buffer $inst] || ![string match clk* [$inst getName]]} {
      continue
    }
    set feed [[$inst findITerm A] getNet]
    set source [$feed getFirstOutput]
    if {[llength [$feed getBTerms]] || ($source ne "NULL" && [[$source getInst] getName] eq "clkbuf_port")} {
      continue
    }
    if {[llength [load_pins [[$inst findITerm Y] getNet]]] >= 2} {
      lappend drivers $inst
    }
  }
  return $drivers
}

proc split_slow_clock_nets {target rounds} {
  set_wire_rc -clock -resistance 0.057 -capacitance 0.17
  set_wire_rc -signal -resistance 0.057 -capacitance 0.17
  set split 0
  set whole 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set nets {}
    set whole 0
    foreach inst [split_candidates] {
      set net [[$inst findITerm Y] getNet]
      set limit [expr {[leaf_net $net] ? $target : 2 * $target}]
      foreach iterm [load_pins $net] {
        if {[pin_slew $iterm] > $limit} {
          lappend nets $inst
          break
        }
      }
    }
    puts "cts: clock slew round $round, [llength $nets] nets over $target ps (leaves) at SS on routed wire figures"
    if {![llength $nets]} {
      break
    }
    # The copies' feeds are chosen on the tree's own wire figures.
    tree_wires
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set feeds [tree_feeds]
    set done 0
    foreach driver $nets {
      incr done [split_net $driver $feeds]
    }
    set whole [expr {[llength $nets] - $done}]
    if {!$done} {
      break
    }
    incr split $done
    detailed_placement
    set_wire_rc -clock -resistance 0.057 -capacitance 0.17
    set_wire_rc -signal -resistance 0.057 -capacitance 0.17
  }
  tree_wires
  estimate_parasitics -placement
  puts "cts: $split clock nets split for slew, $whole left whole in the last round with no feed in reach"
}

# Long nets between tree buffers
# The estimate misses most on long nets between tree buffers: over 160 um of routed wire, one
# took 40.6 ps against 11.1 ps by estimate, and the report flops below such a net came 30 to 50 ps
# late. A net whose wire takes more than the target to its farthest buffer on the tree's wire
# figures is split by position.
proc split_long_clock_nets {target rounds} {
  set split 0
  set whole 0
  for {set round 1} {$round <= $rounds} {incr round} {
    tree_wires
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set nets {}
    set whole 0
    foreach inst [split_candidates] {
      set net [[$inst findITerm Y] getNet]
      if {[leaf_net $net]} {
        continue
      }
      set start [clock_arrival [$inst findITerm Y]]
      foreach iterm [load_pins $net] {
        set arrival [clock_arrival $iterm]
        if {$start ne "" && $arrival ne "" && $arrival - $start > $target} {
          lappend nets $inst
          break
        }
      }
    }
    puts "cts: long net round $round, [llength $nets] nets between tree buffers over $target ps of wire"
    if {![llength $nets]} {
      break
    }
    set feeds [tree_feeds]
    set done 0
    foreach driver $nets {
      incr done [split_net $driver $feeds]
    }
    set whole [expr {[llength $nets] - $done}]
    if {!$done} {
      break
    }
    incr split $done
    detailed_placement
  }
  tree_wires
  estimate_parasitics -placement
  puts "cts: $split long tree nets split, $whole left whole in the last round with no feed in reach"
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
  set x 0
  set y 0
  foreach pin $pins {
    lassign [centre [$pin getBBox]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins] - [dbu 1.0]}]
  set y [expr {$y / [llength $pins]}]
  $buffer setLocation $x $y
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

# Gated branches
# The tree builder gives each clock gate a tree of its own, two or three buffers deep even for two
# registers, and on one placement the gated registers came up to 154 ps after the rest. The balance
# then hung such gates four levels up, on nets far from them. Each gate's sinks are taken off its
# output before the tree builder runs, and the gate then drives their leaf buffers straight, 40
# sinks a leaf split by position, through one level of buffers only where it would drive more
# than 8 leaves (with up to 16 leaves straight on one gate, its branch came 240 ps late). The
# tree builder's gated buffers are not built and removed instead: one trial that removed them
# by odb crashed later in repair_design (signal 11 in RepairDesign::repairDriver, on a pin that
# was gone).
set gated_leaves 0
set gated_mids 0
foreach entry $gated_sinks {
  lassign $entry gate sinks
  set output [[$gate findITerm GCLK] getNet]
  # The gate stands at its sinks' centre, where the tree builder put it when it built the branch.
  set x 0
  set y 0
  foreach pin $sinks {
    lassign [centre [$pin getBBox]] px py
    incr x $px
    incr y $py
  }
  set box [$gate getBBox]
  $gate setLocation [expr {$x / [llength $sinks] - ([$box xMax] - [$box xMin]) / 2}] \
    [expr {$y / [llength $sinks] - ([$box yMax] - [$box yMin]) / 2}]
  set groups [split_pins $sinks 40]
  if {[llength $groups] <= 8} {
    set parts [list $groups]
  } else {
    # Leaves split in parts of at most 8 by their centres
    set parts {}
    foreach part [split_pins [lmap group $groups {lindex $group 0}] 8] {
      set members {}
      foreach group $groups {
        if {[lindex $group 0] in $part} {
          lappend members $group
        }
      }
      lappend parts $members
    }
  }
  foreach part $parts {
    set feed $output
    if {[llength $parts] > 1} {
      set mid [insert_clock_buffer [concat {*}$part] $output $tree_buffer "clkbuf_gated_mid_[incr gated_mids]"]
      set feed [[$mid findITerm Y] getNet]
    }
    foreach group $part {
      insert_clock_buffer $group $feed $tree_buffer "clkbuf_gated_[incr gated_leaves]"
    }
  }
}
puts "cts: gated branches built, $gated_leaves leaf and $gated_mids middle buffers"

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

# Clock gate feeds
# The global router keeps a clock net on M4 to M6 only when it reaches no register or gate clock
# pin. A trunk net with gates on it was routed as a leaf, 47 um of its 100 um on M3, at nearly
# twice its estimated delay. Each gate gets a buffer of its own beside it, and the branch is
# balanced and moved by that buffer.
# Gates on one net within 15 um of each other share a feed: sixteen gates of one unit stand
# together, and each moved on its own loaded the nets above sixteen times.
set gate_groups {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    lassign [centre [$pin getBBox]] x y
    set found 0
    set index 0
    foreach group $gate_groups {
      lassign $group net gx gy pins
      if {$net eq [$pin getNet] && abs($gx - $x) + abs($gy - $y) <= [dbu 15.0]} {
        lset gate_groups $index 3 [concat $pins [list $pin]]
        set found 1
        break
      }
      incr index
    }
    if {!$found} {
      lappend gate_groups [list [$pin getNet] $x $y [list $pin]]
    }
  }
}
set gate_feeds 0
foreach group $gate_groups {
  lassign $group net gx gy pins
  set master [expr {[llength $pins] > 2 ? "BUFx12_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
  insert_clock_buffer $pins $net $master "clkbuf_gate_[incr gate_feeds]"
}
puts "cts: $gate_feeds clock gate feed buffers"

proc branch_input {gate} {
  set pin [$gate findITerm CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_gate_* [[$driver getInst] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $pin
}

split_slow_clock_nets 60.0 4
split_long_clock_nets 10.0 3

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

# A feed buffer moved beside the nearest placed pin of a net, toward where it stood, and made
# BUFx12 to drive the long wire to its own loads
proc move_beside {buffer net} {
  lassign [centre [$buffer getBBox]] x y
  set best ""
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![regexp {^clkbuf_([0-9]|leaf_|gated_)} [[$iterm getInst] getName]]} {
      continue
    }
    lassign [centre [$iterm getBBox]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_x $px
      set best_y $py
    }
  }
  set step [dbu 3.0]
  set new_x [expr {$best_x + ($x > $best_x ? $step : -$step)}]
  set new_y [expr {$best_y + ($y > $best_y ? $step : -$step)}]
  $buffer setLocation [expr {$new_x - [dbu 1.0]}] $new_y
  $buffer swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
}

# A branch with report port flops is centred on them, midway between its earliest and latest.
proc centred {arrivals mean} {
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 - $mean}]
}

# Report port flops
# The report ports of abutted macros time against each other, so the flops that capture from
# rpt_n_* or rpt_s_ready, or launch to rpt_s_* or rpt_n_ready, must sit within 10 ps of the mean
# arrival. The database keeps the escapes in their names, which the timer drops.
set report_flops {}
foreach pin [get_fanout -from [get_ports {rpt_n_valid rpt_n_data[*] rpt_s_ready}] -endpoints_only -flat] {
  dict set report_flops [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
foreach pin [get_fanin -to [get_ports {rpt_s_valid rpt_s_data[*] rpt_n_ready}] -startpoints_only -flat] {
  if {![catch {$pin instance} inst] && $inst ne "NULL"} {
    dict set report_flops [[sta::sta_to_db_inst $inst] getName] 1
  }
}
puts "cts: [dict size $report_flops] report port flops"

# Report port leaves
# The report port flops on the ungated tree leave their shared leaves for buffers of their own,
# fed from the net above the leaf they leave. On the shared leaves they spread over 40 ps. The
# flops of a leaf are halved by position down to 10 a buffer: taken in order along x, one
# buffer got flops 90 um apart in y, and its routed wire made it 23 ps later than estimated.
set report_buffers {}
set by_leaf {}
foreach inst [$block getInsts] {
  if {[dict exists $report_flops [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [clock_buffer [$driver getInst]]} {
      dict lappend by_leaf $net $clock_pin
    }
  }
}
dict for {net pins} $by_leaf {
  set feed [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  foreach group [split_pins $pins 10] {
    lappend report_buffers [insert_clock_buffer $group $feed $tree_buffer "clkbuf_report_[llength $report_buffers]"]
  }
}
puts "cts: [llength $report_buffers] report port leaf buffers"

# Balance of gated branches and SRAMs
# Two kinds of branch are measured against the mean flop arrival: each clock gate with its flops
# (judged by its report port flops where it has any) and each SRAM buffer. A late branch first
# loses a delay buffer that an earlier round gave it, since the mean moves as branches move, and
# otherwise moves up as many levels of the tree (about 40 ps each) as its offset asks for. Every
# branch moves twice at most, and a gate's or SRAM's feed buffer three times: each move loads the
# nets above, and unbounded moves made whole subtrees late, while a feed buffer loads them with
# one input only. An early branch gets a delay buffer in front of it (about 18 ps at SS) in every round
# that finds it early, so that no branch is left early, since early launch along a scan chain
# is a hold miss at FF.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 18.0
set level_step 40.0
set added 0
set removed 0
set moved {}
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set sum 0.0
  set count 0
  set behind {}
  set behind_ports {}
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
    set net [$clock_pin getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set owner [$driver getInst]
      if {[string match ICG* [[$owner getMaster] getName]]} {
        dict lappend behind $owner $arrival
        if {[dict exists $report_flops [$inst getName]]} {
          dict lappend behind_ports $owner $arrival
        }
        break
      }
      if {![clock_buffer $owner]} {
        break
      }
      set net [[$owner findITerm A] getNet]
    }
  }
  set mean [expr {$sum / $count}]

  # Items: the input pin of the branch and its offset from the mean. Gates that share a feed
  # are one branch.
  set items {}
  set branch_all {}
  set branch_ports {}
  dict for {gate arrivals} $behind {
    set input [branch_input $gate]
    dict lappend branch_all $input {*}$arrivals
    if {[dict exists $behind_ports $gate]} {
      dict lappend branch_ports $input {*}[dict get $behind_ports $gate]
    }
  }
  dict for {input arrivals} $branch_all {
    if {[dict exists $branch_ports $input]} {
      set offset [centred [dict get $branch_ports $input] $mean]
    } else {
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    }
    lappend items [list $input $offset]
  }
  foreach buffer $sram_buffers {
    set arrivals {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend arrivals [clock_arrival $iterm]
      }
    }
    lappend items [list [$buffer findITerm A] [centred $arrivals $mean]]
  }

  set changed 0
  set worst 0.0
  set worst_key ""
  foreach item $items {
    lassign $item pin offset
    set key [[$pin getInst] getName]
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_key $key
    }
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    if {$offset < -$delay_step / 2} {
      insert_clock_buffer [list $pin] $net $delay_buffer "clkdelay_${round}_$added"
      incr added
    } elseif {$offset > $delay_step / 2 && [string match clkdelay_* [$driver getName]]} {
      set feed [[$driver findITerm A] getNet]
      $pin disconnect
      $pin connect $feed
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    } elseif {$offset > $level_step / 2 && [clock_buffer $driver]
        && (![dict exists $moved $key] || [dict get $moved $key] < ([regexp {^clkbuf_(gate|sram)_} $key] ? 3 : 2))} {
      set levels [expr {max(1, round($offset / $level_step))}]
      set feed $net
      lassign [centre [$pin getBBox]] pin_x pin_y
      # A gate's or an SRAM's feed buffer drives a few pins at one place, so it moves to the
      # nearest placed pin of its new net and takes the long wire on its own net. Any other
      # branch goes only onto a net with a placed pin in reach. Never onto the port buffer's own
      # net: branches moved there gave it 118 ps of slew, which every flop then took.
      set movable [regexp {^clkbuf_(gate|sram)_} $key]
      while {$levels > 0 && [set up [$feed getFirstOutput]] ne "NULL" && [clock_buffer [$up getInst]]
          && [set above [[[$up getInst] findITerm A] getNet]] ne "NULL"
          && [set top [$above getFirstOutput]] ne "NULL" && [[$top getInst] getName] ne "clkbuf_port"
          && ($movable || [net_distance $above $pin_x $pin_y] <= $tree_reach)} {
        set feed $above
        incr levels -1
      }
      if {$feed eq $net} {
        continue
      }
      $pin disconnect
      $pin connect $feed
      dict incr moved $key
      if {$movable && [net_distance $feed $pin_x $pin_y] > $tree_reach} {
        move_beside [$pin getInst] $feed
      }
    } else {
      continue
    }
    incr changed
  }
  puts [format "cts: balance round %d, mean flop arrival %.1f ps, worst branch offset %.1f ps (%s), %d changed" \
    $round $mean $worst $worst_key $changed]
  if {!$changed} {
    break
  }
}
puts "cts: $added delay buffers added and $removed taken out again"

# Report port leaf sizes
# The report port leaves stay where they hang and are tuned by the drive and flavour of their
# buffer, which spans about 30 ps, with up to two delay buffers in front where that is not
# enough. Each leaf keeps the choice that brings its flops nearest the mean. BUFx2 and BUFx3 are
# left out: on 16 flops they broke the clock slew limit, and repair then rebuffered the leaf.
# The tuning runs on legal placement, once before repair and once after it, since repair and
# legalisation moved every report flop 1 to 43 ps late of the mean.
# Every edit by odb, a swapMaster too, leaves the nets of the cell without estimated parasitics,
# which put the flops 25 to 31 ps early: a tuning that judged them so printed 13 ps while the
# database held 41. Each size is therefore tried on all leaves at once under a fresh estimate,
# and delay buffers change between passes, one a leaf a pass.
set sizes {}
foreach flavour {SL L R} {
  foreach drive {4 8 16f} {
    lappend sizes [[ord::get_db] findMaster BUFx${drive}_ASAP7_75t_$flavour]
  }
}

proc flop_mean {} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set arrival [clock_arrival [$inst findITerm CLK]]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

# Earliest and latest flop of a leaf about the mean
proc leaf_offsets {loads mean} {
  sta::worst_slack_cmd max
  set arrivals [lmap iterm $loads {clock_arrival $iterm}]
  return [list [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}

proc leaf_miss {offsets} {
  lassign $offsets early late
  return [expr {max(abs($early), abs($late))}]
}

# Delay buffers in front of a leaf buffer, nearest first
proc leaf_delays {buffer} {
  set delays {}
  set pin [$buffer findITerm A]
  while {[set driver [[$pin getNet] getFirstOutput]] ne "NULL" && [string match clkdelay_report_* [[$driver getInst] getName]]} {
    lappend delays [$driver getInst]
    set pin [[$driver getInst] findITerm A]
  }
  return $delays
}

proc remove_leaf_delay {buffer} {
  set delay [lindex [leaf_delays $buffer] 0]
  set output [[$delay findITerm Y] getNet]
  set input [[$delay findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $input
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

# Spread of the report port flops about the mean, as {mean early late outside}
proc report_spread {window} {
  global report_buffers report_flops
  set mean [flop_mean]
  set early 0.0
  set late 0.0
  set outside 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $report_flops [$inst getName]]} {
      set arrival [clock_arrival [$inst findITerm CLK]]
      if {$arrival eq ""} {
        continue
      }
      set offset [expr {$arrival - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      if {abs($offset) > $window} {
        incr outside
      }
    }
  }
  return [list $mean $early $late $outside]
}

# A leaf that stays late with no delay buffer in front rises to the net above its feed, once,
# where that net has a pin within the reach and is not a root's: the report port flops at the
# south edge hung 100 um of wire below the tree's last branch and came 30 ps late whatever
# buffer drove them.
set report_rises {}
proc leaf_feed_above {buffer} {
  if {[dict exists $::report_rises [$buffer getName]]} {
    return ""
  }
  set feed [[$buffer findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL" || ![clock_buffer [$driver getInst]] || [[$driver getInst] getName] eq "clkbuf_port"} {
    return ""
  }
  set above [[[$driver getInst] findITerm A] getNet]
  if {$above eq "NULL" || [root_net $above]} {
    return ""
  }
  lassign [centre [$buffer getBBox]] x y
  foreach iterm [$above getITerms] {
    lassign [centre [$iterm getBBox]] px py
    if {abs($px - $x) + abs($py - $y) <= $::tree_reach} {
      return $above
    }
  }
  return ""
}

proc tune_report_leaves {label passes} {
  global report_buffers sizes delay_buffer
  tree_wires
  for {set pass 1} {$pass <= $passes} {incr pass} {
    detailed_placement
    set table {}
    foreach master $sizes {
      foreach buffer $report_buffers {
        $buffer swapMaster $master
      }
      estimate_parasitics -placement
      set mean [flop_mean]
      foreach buffer $report_buffers {
        dict set table $buffer $master [leaf_offsets [load_pins [[$buffer findITerm Y] getNet]] $mean]
      }
    }
    set spread 0.0
    set changes {}
    foreach buffer $report_buffers {
      set best ""
      dict for {master offsets} [dict get $table $buffer] {
        set miss [leaf_miss $offsets]
        if {$best eq "" || $miss < $best_miss} {
          set best $master
          set best_miss $miss
          set best_offsets $offsets
        }
      }
      $buffer swapMaster $best
      set spread [expr {max($spread, $best_miss)}]
      if {$pass == $passes || $best_miss <= 5.0} {
        continue
      }
      set centre [expr {([lindex $best_offsets 0] + [lindex $best_offsets 1]) / 2}]
      set delays [llength [leaf_delays $buffer]]
      if {$centre < 0 && $delays < 2} {
        lappend changes [list add $buffer]
      } elseif {$centre > 0 && $delays > 0} {
        lappend changes [list remove $buffer]
      } elseif {$centre > 0 && [leaf_feed_above $buffer] ne ""} {
        lappend changes [list rise $buffer]
      }
    }
    set delays 0
    foreach buffer $report_buffers {
      incr delays [llength [leaf_delays $buffer]]
    }
    puts [format "cts: %s, pass %d, report port flops within %.1f ps of the mean %.1f ps, %d delay buffers, %d to change" \
      $label $pass $spread $mean $delays [llength $changes]]
    if {![llength $changes]} {
      break
    }
    foreach change $changes {
      lassign $change action buffer
      if {$action eq "add"} {
        insert_clock_buffer [list [$buffer findITerm A]] [[$buffer findITerm A] getNet] \
          $delay_buffer "clkdelay_report_[incr ::report_delay_count]"
      } elseif {$action eq "rise"} {
        set above [leaf_feed_above $buffer]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $above
        dict incr ::report_rises [$buffer getName]
      } else {
        remove_leaf_delay $buffer
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [report_spread 10.0] mean early late outside
  puts [format "cts: %s, on a fresh estimate report port flops %+.1f to %+.1f ps about the mean %.1f ps, %d outside 10 ps" \
    $label $early $late $mean $outside]
}

set report_delay_count 0
tune_report_leaves "before repair" 3

# Slew after the balance
# Balancing hangs moved gates and SRAM buffers on the nets above the leaves: one net took 16
# gates and two SRAM buffers over 100 um and read 311 ps of slew on routed wire figures. Such nets
# are split again once the branches stand.
split_slow_clock_nets 60.0 4
split_long_clock_nets 10.0 3

# Constraints with the tree
# The SDC is read again once the tree is final, so that the port budgets count from the mean
# arrival. It can be read so only once in a session: sdc.tcl refuses to move an input delay that
# has a reference pin.
set ::clock_tree_built 1
read_constraints $sdc func $build_dir/cts_sdc_tree.log
free_scan_enable
estimate_parasitics -placement

# Repair
data_wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 12 -verbose
tune_report_leaves "after repair" 2
data_wires
estimate_parasitics -placement
repair_timing -hold -hold_margin 12
repair_hold_leftovers FF 5.0 cts -placement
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

# Clock figures
tree_wires
estimate_parasitics -placement
lassign [report_spread 10.0] mean early late outside
puts [format "cts: SS, report port flops %+.1f to %+.1f ps about the mean %.1f ps, %d outside 10 ps" \
  $early $late $mean $outside]
lassign [worst_tree_slew] slew net
puts [format "cts: SS, worst clock pin slew %.1f ps on %s by estimate" $slew $net]
set_wire_rc -clock -resistance 0.057 -capacitance 0.17
estimate_parasitics -placement
lassign [worst_tree_slew] slew net
puts [format "cts: SS, worst clock pin slew %.1f ps on %s on routed wire figures" $slew $net]
