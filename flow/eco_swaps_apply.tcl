# Threshold swaps of the ECO round onto the routed cbf, with its patch wires intact
set build_dir $::env(CBF_BUILD)
read_db $build_dir/route.odb
set block [ord::get_db_block]
set count 0
set file [open $build_dir/eco_swaps.txt r]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  set swapped [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $swapped eq "NULL"} {
    error "eco_apply: cannot swap $name to $master"
  }
  $inst swapMaster $swapped
  incr count
}
close $file
write_db $build_dir/eco.odb
puts "eco: $count swaps written onto the routed database"
