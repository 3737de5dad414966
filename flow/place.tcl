# Placement of cbf: timing-driven global placement, scan stitching, legalisation, placed timing
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

set build_dir $::env(CBF_BUILD)
set sdc $::env(CBF_SDC)
set_thread_count $threads
read_db $build_dir/floorplan.odb
foreach lib [corner_libs SS] {
  read_liberty $lib
}
source $platform_dir/liberty_suppressions.tcl
read_constraints $sdc func $build_dir/place_sdc.log
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set start [clock seconds]

proc elapsed {step} {
  global start
  puts "place: $step done after [expr {[clock seconds] - $start}] s"
}

# Global placement
# ABC's buffers are removed first: timing-driven placement rebuffers them in every iteration,
# which took an hour on this netlist against four minutes without them. The placer's own repair
# is kept virtual, so that cell area changes only in the explicit repair below, and the nets are
# reweighted once, at 20% overflow.
remove_buffers
global_placement -timing_driven -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow {20} -density $place_density -pad_left 1 -pad_right 1
elapsed "global placement"

# Scan chains by location
scan_stitch

# Tie cells
# Synthesis leaves one tie cell for each constant, and the low one drove 60 SRAM inputs across the
# die (2.4 ns of slew on the extracted net). Each load now gets its own tie cell beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}

# Port buffers
# Every switching port gets a buffer of its own beside its pin, the chains' ports too, so the
# buffers go in once the chains are stitched.
free_scan_enable
buffer_ports -inputs -outputs

# Electrical repair and legalisation
estimate_parasitics -placement
repair_design
elapsed "electrical repair"
detailed_placement
check_placement -verbose
elapsed "legalisation"
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v
write_def $build_dir/placed.def

# Placed timing at SS
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_worst_slack -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Every endpoint is constrained and every register clocked, with scan_en held as the modes hold it.
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose > $build_dir/place_check.rpt
set file [open $build_dir/place_check.rpt r]
set check [read $file]
close $file
if {[regexp -nocase {unconstrained|no clock|not found} $check]} {
  puts $check
  file delete $build_dir/placed.odb
  error "place: check_setup finds unconstrained or unclocked logic"
}
