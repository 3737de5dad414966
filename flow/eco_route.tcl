# Detailed route of the ECO, one attempt a session
# On a routed database the router can stop with DRT-1231 (a pin without an access point) on a net
# that was not touched. That net loses its wires too and the next attempt runs in a new session:
# a second detailed_route in the same session left 481 markers of the gated clocks' root nets
# against the M1 and M2 rails that no pass removed. With CBF_ECO_FULL set, every signal wire is
# destroyed and the design is routed again on its guides.
source [file dirname [info script]]/common.tcl

set build_dir $::env(CBF_BUILD)
set round $::env(CBF_ECO_ROUND)
read_db $::env(CBF_ECO_DB)
set_thread_count $route_threads
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
if {$::env(CBF_ECO_FULL)} {
  puts "eco: full reroute, [destroy_wires [$block getNets]] wires removed"
}

set route_log $build_dir/${round}_route.log
set drc $build_dir/${round}_drc.rpt
set result $build_dir/${round}_route.result
file delete -force $drc $result
if {[catch {tee -file $route_log [list detailed_route -output_drc $drc -verbose 1]} message]} {
  set file [open $route_log r]
  set text [read $file]
  close $file
  set blocked {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[regexp {^(.*)/([^/]+)$} $pin match inst_name term]
        && [set inst [$block findInst $inst_name]] ne "NULL"
        && [set iterm [$inst findITerm $term]] ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [$iterm getNet]
    }
  }
  if {![llength $blocked]} {
    error "eco: detailed route stopped: $message"
  }
  puts "eco: detailed route stopped on DRT-1231, [destroy_wires $blocked] more wires removed"
  write_db $build_dir/${round}_retry.odb
  set file [open $result w]
  puts $file retry
  close $file
  exit
}

set violations 0
if {[file exists $drc]} {
  set file [open $drc r]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "eco: $violations detailed routing violations"
if {!$violations} {
  write_db $build_dir/${round}_routed.odb
}
set file [open $result w]
puts $file [expr {$violations ? "violations" : "clean"}]
close $file
