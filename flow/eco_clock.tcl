# Clock nets of the routed cbf whose sinks see too slow a slew at TT, in a session of its own
# Sign-off judges clock slew at TT on register clock pins, one corner a session, so this session
# loads TT alone. The tree judged its nets on wire estimates; a routed leaf can still come out
# slower, as when one leaf reached three flops 46 um from the rest.
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
read_db $::env(CBF_ECO_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs TT] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_spef $::env(CBF_ECO_SPEF)
read_constraints $::env(CBF_SDC) func $build_dir/eco_clock_sdc.log
read_spef $::env(CBF_ECO_SPEF)

# Drivers of nets with a register clock pin over the target
set target $::env(CBF_ECO_CLOCK_SLEW)
set drivers {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $target} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
    }
  }
}
set file [open $::env(CBF_ECO_CLOCK_NETS) w]
foreach driver [dict keys $drivers] {
  puts $file $driver
}
close $file
puts [format "eco: worst register clock slew %.1f ps at TT, %d nets over %.1f ps" \
  $worst [dict size $drivers] $target]
