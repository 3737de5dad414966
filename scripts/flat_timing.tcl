# Flat timing of cbf_column in one mode at one corner, with each link's own netlist and parasitics
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set links {u_link0 u_link1 u_link2}
source $::env(FLAT_SETTINGS)

# The kit's clock gates carry 'when : "(ENA) + (!ENA * SE)"' on their clock arc, and OpenSTA then
# passes no clock edge through a gate whose ENA or SE is held at 1: in the shift mode (scan_en
# held at 1) every register behind a gate went untimed, and so did the scan_out ports of the
# chains that end on one. The sequential views are read from copies in the session's own folder
# with that condition taken out of the clock arc (its power and pulse width groups keep theirs),
# so that the gate passes the clock in both modes. A count other than the ten gates of each of
# the kit's sequential views stops the run.
proc read_view {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    return
  }
  set file [open $lib r]
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count != 10} {
    error "flat_timing: $lib has $count clock gate conditions, not 10"
  }
  file mkdir $::env(FLAT_VIEWS)
  set copy $::env(FLAT_VIEWS)/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}
foreach lib [corner_libs $corner] {
  read_view $lib
}

# The column's netlist names cbf as a cell, so the links' netlist is read after it and no cbf view
# is loaded.
read_verilog $::env(FLAT_COLUMN_NETLIST)
read_verilog $::env(FLAT_MACRO_NETLIST)
link_design cbf_column

# Parasitics and the column's SDC, as its sign-off reads them. The column's SPEF is read again
# after the SDC, since a load set after the parasitics is timed wrongly until they are read once more.
read_spef $::env(FLAT_COLUMN_SPEF)
foreach link $links {
  read_spef -path $link $::env(FLAT_MACRO_SPEF)
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_COLUMN_SPEF)

# The SRAM views are typical only, so they keep the 10% derate of the links' own constraints,
# which the column's SDC does not repeat.
foreach macro $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Annotation
# A SPEF whose names miss the netlist is read with warnings alone and times as bare pins, so
# every driver of a loaded net without parasitics is counted, inside the links and at the column
# level. Unloaded outputs (spare SRAM read bits, idle tree leaves) have no parasitics to read.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set link_drivers 0
set column_drivers 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s*(\S+)\s*$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [llength [get_ports -quiet -of_objects $net]]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_full_name $pin] ne $name} {
        incr loads
      }
    }
    if {!$loads} {
      continue
    }
    if {[regexp {^u_link[0-2]/} $name]} {
      incr link_drivers
    } else {
      incr column_drivers
    }
  }
}
if {$section eq ""} {
  error "flat_timing: report_parasitic_annotation gave no count"
}
puts "flat_timing: $mode $corner unannotated $link_drivers $column_drivers"

# Scan ports
# The chains cross no joint, since each link's eight run from its own scan_in ports to its own
# scan_out ports. Each scan port must have a setup and a hold path, all inside its own link, and
# every path from scan_in must end at a scan input (SI). The line gives the scan_in ports found,
# then the scan_in and scan_out ports timed.
foreach side {max min} {
  set ends [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    set port [get_full_name [[[$end path] start_path] pin]]
    regexp {\[(\d+)\]$} $port -> bit
    if {[string match "u_link[expr {$bit / 8}]/*/SI" [get_full_name [$end pin]]]} {
      set timed($side,$port) 1
    } else {
      set stray($port) 1
    }
  }
  set ends [find_timing_paths -to [get_ports {scan_out[*]}] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    set port [get_full_name [$end pin]]
    regexp {\[(\d+)\]$} $port -> bit
    if {[string match "u_link[expr {$bit / 8}]/*" [get_full_name [[[$end path] start_path] pin]]]} {
      set timed($side,$port) 1
    } else {
      set stray($port) 1
    }
  }
}
set scan_inputs 0
set scan_outputs 0
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {![info exists timed(max,$name)] || ![info exists timed(min,$name)] || [info exists stray($name)]} {
    continue
  }
  if {[string match scan_in* $name]} {
    incr scan_inputs
  } else {
    incr scan_outputs
  }
}
puts "flat_timing: $mode $corner chains [llength [get_ports {scan_in[*]}]] $scan_inputs $scan_outputs"

# Worst slack of a group of paths, one line "mode corner group check slack endpoint"
proc worst {group side args} {
  global mode corner
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "flat_timing: $mode $corner $group $check none"
    return
  }
  set end [lindex $ends 0]
  # Slack is rounded down to 0.1 ps, so that a miss of a few hundredths never prints as 0.0.
  set slack [expr {floor([sta::time_sta_ui [$end slack]] * 10) / 10}]
  puts [format "flat_timing: %s %s %s %s %.1f %s" $mode $corner $group $check $slack [get_full_name [$end pin]]]
  if {[info exists ::env(FLAT_REPORT)]} {
    set file [open $::env(FLAT_REPORT) a]
    puts $file "\n# $group, $check"
    close $file
    report_checks {*}$args -path_delay $side -fields {slew cap} -digits 1 >> $::env(FLAT_REPORT)
  }
}

# A joint is timed through the receiving link's pins alone: the driver's pin lies on the same wire,
# and two -through points on one wire match no path.
proc report {} {
  foreach side {max min} {
    foreach {north south} {u_link0 u_link1 u_link1 u_link2} {
      worst "$north->$south" $side -through [get_pins [list $south/rpt_n_valid "$south/rpt_n_data\[*\]"]]
      worst "$south->$north" $side -through [get_pins $north/rpt_s_ready]
    }
    worst inputs $side -from [all_inputs -no_clocks]
    worst outputs $side -to [all_outputs]
    worst all $side
  }
}

# Self-test damage
# This sta has no set_annotated_delay, so derates stand in for it. In func mode the cell that
# drives one wire of the joint u_link1->u_link2 is made 30 times slower (a setup miss), and the
# first cells of u_link1's clock tree 50 times slower (a hold miss on u_link0->u_link1). In shift
# mode the cell that clocks the first flop of the chain with the least scan_in hold slack is made
# 50 times slower (a hold miss on that scan_in path). The input delays count from a reference
# clock pin, which gets no reconvergence credit in this sta, so the miss stands even if that pin
# hangs on the damaged cell.
proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc damage_func {} {
  set driver [lindex [leaf_pins [get_nets {u_link1/rpt_s_data[0]}] output] 0]
  set_timing_derate -late 30 -cell_delay [get_cells -of_objects $driver]
  foreach load [leaf_pins [get_nets u_link1/clk] input] {
    set_timing_derate -late 50 -cell_delay [get_cells -of_objects $load]
  }
}

proc damage_shift {} {
  set ends [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "flat_timing.tcl: no scan_in path to damage"
  }
  set clock_pins [[[lindex $ends 0] target_clk_path] pins]
  set_timing_derate -late 50 -cell_delay [get_cells -of_objects [lindex $clock_pins 1]]
}

report
if {[info exists ::env(FLAT_DAMAGE)]} {
  damage_$mode
  puts "flat_timing: $mode $corner damaged"
  report
}
