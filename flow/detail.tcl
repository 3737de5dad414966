# Detailed route of cbf on M1 to M6
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
read_db $build_dir/global_route.odb
set_thread_count $route_threads

# Detailed route
# The router follows the global route's guides stored in the database and is held to M2..M6,
# so that M7 stays the chip's.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
file delete -force $build_dir/route_drc.rpt
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set file [open $build_dir/route_drc.rpt r]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "detail: $violations detailed routing violations"
write_db $build_dir/route.odb
