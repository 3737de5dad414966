# Global route of cbf on M1 to M6, antenna repair and repair on global-route parasitics
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
set sdc $::env(CBF_SDC)
read_db $build_dir/cts.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
read_constraints $sdc func $build_dir/route_sdc.log
free_scan_enable
set_dont_use $dont_use_cells
set_parasitics
set block [ord::get_db_block]

# Layers
# M7 belongs to the chip and M8 and M9 to power, so nothing routes above M6. M1 serves pin access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Global route
# Capacity kept back on each layer, from the congestion map of the first global route. M2 and M3
# take the pin access and the short hops of the dense west strip and came out about half used,
# while M4 (cut by the SRAMs' pins and obstructions), M5 and M6 stayed at 5 to 26%. Holding half
# of M2 and a third of M3 back pushes the longer hops up to where the room is and leaves the
# detailed router space for pin access.
set_route_adjustments
pin_access
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# Antennas
# The kit's technology LEF gives no antenna rules, and the checker then ran over 16 minutes to find
# nothing on the placed macro. Both steps run only where a layer has a rule.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
puts "route: $antenna_layers layers with antenna rules"
if {$antenna_layers} {
  repair_antennas -ratio_margin 20
  check_antennas
}

proc report_corners {stage} {
  foreach corner {SS FF} {
    puts [format "route: %s, %s, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
      $stage $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_corners "global route, before repair"
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# Each hold move on global-route parasitics reroutes its nets, and an unbounded round ran for
# more than 16 minutes. The round is cut at 1,500 moves: the scan inputs that remain get delay
# buffers below, and the rest waits for the ECO round on extracted parasitics.
repair_timing -hold -hold_margin 12 -max_iterations 1500

# Slew after the timing moves
# Setup repair clones gates onto nets that repair_design had already fixed, and the global-route
# estimate reads the far loads of a wide net about 17% fast against the extraction (450.7 ps for
# 542.9 ps on one 134-load net). Slew is repaired once more here, with a 20% margin.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
report_electrical "route"
global_route -start_incremental
repair_hold_leftovers FF 5.0 route ""
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
global_connect
global_connect
check_placement -verbose
check_supplies
estimate_parasitics -global_routing
write_db $build_dir/global_route.odb
report_corners "global route, after repair"
