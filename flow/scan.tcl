# Scan insertion by odb: flop swap before placement, chain stitching after global placement
# (scan_replace crashes on this platform)

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Every DFFHQN becomes its SDFH twin with the same name and connections, and SE joins scan_en.
# The twin has two more pins, so swapMaster refuses it and the instance is made anew.
proc scan_swap {} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> plain suffix]} {
      continue
    }
    if {![dict exists $scan_twins $plain]} {
      error "scan_swap: $master_name has no scan twin"
    }
    set twin [$db findMaster "[dict get $scan_twins $plain]$suffix"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
      incr left
    }
  }
  if {$left} {
    error "scan_swap: $left flops left without scan"
  }
  puts "scan_swap: $swapped flops swapped for scan flops"
}

# A flop whose D comes straight from an input port is a first stage at the pins.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops of one chain in an even number of bands from south to north, east-going and
# west-going in turn, so that each chain starts and ends near its west-edge pins.
proc chain_order {flops bands} {
  set by_y [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set count [llength $by_y]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set members [lsort -integer -index 1 [lrange $by_y $first $last]]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap entry $members {lindex $entry 0}]
  }
  return $ordered
}

# The RTL ties scan_out low; once the ports are moved to the chains a tie cell may drive nothing.
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc scan_stitch {} {
  global scan_chains
  set block [ord::get_db_block]
  set flops [lsort -integer -index 2 [lmap inst [scan_flops] {list $inst {*}[centre $inst]}]]
  set count [llength $flops]
  if {$count < $scan_chains} {
    error "scan_stitch: only $count scan flops"
  }

  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lmap entry [lrange $flops $first $last] {lindex $entry 0}]
    set members [chain_order $members 4]

    # The last flop must never be a first stage at the pins.
    if {[first_stage [lindex $members end]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set last_flop [lindex $members end]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port connect [[$last_flop findITerm QN] getNet]
    remove_idle_tie $tie_net
    puts "scan_stitch: chain $chain has [llength $members] flops"
  }
}
