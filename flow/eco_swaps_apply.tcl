# Threshold swaps of an ECO round onto a routed cbf, with its patch wires intact
# By default the swaps round's (flow/eco_swaps.tcl); the trim round (flow/eco_trim.sh) names its
# own database, swaps and output. A line of the swaps file is: instance, master, and any more
# fields, which are not read.
set build_dir $::env(CBF_BUILD)
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
read_db [setting CBF_SWAPS_DB $build_dir/route.odb]
set block [ord::get_db_block]
set count 0
set file [open [setting CBF_SWAPS_FILE $build_dir/eco_swaps.txt] r]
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
write_db [setting CBF_SWAPS_OUT $build_dir/eco.odb]
puts "eco: $count swaps written onto the routed database"
