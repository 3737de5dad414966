# Floorplan of cbf: outline, macros, pins, taps and power grid
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

set build_dir $::env(CBF_BUILD)
read_kit
source $platform_dir/liberty_suppressions.tcl
read_verilog $build_dir/synth.v
link_design $top
set block [ord::get_db_block]

# Scan flops go in before the core is sized, since they are a quarter larger.
scan_swap

# Outline
# The outline was frozen with the RTL at 4:1, north-south, sized then for 53% starting
# utilisation. It no longer follows the netlist's area, so a new netlist cannot move a pin or strap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set m $core_margin
set width $die_width
set height [expr {$aspect_ratio * $width}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
  $width $height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * $core_height)}]]

# Macros
proc site_x {x} {
  global core_x0
  return [expr {$core_x0 + floor(($x - $core_x0) / 0.054 + 1e-6) * 0.054}]
}
proc row_y {y} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}
proc place_sram {path master x y orientation} {
  set inst [find_macro $master $path]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return $inst
}

# H0 and H1 stand against the east edge in the north, pins facing west.
set regfile_width 8.36
set regfile_height 28.0
set x [site_x [expr {$core_x1 - $regfile_width}]]
set y [row_y [expr {$core_y1 - $macro_edge_offset - $regfile_height}]]
place_sram u_align/u_h0/u_ram fakeregfile_64x64 $x $y R0
set y [row_y [expr {$y - 2 * $macro_halo - $regfile_height}]]
place_sram u_align/u_h1/u_ram fakeregfile_64x64 $x $y R0

# Banks fill the southern two thirds of the east edge, bank 0 at the top. The 256x64 stands
# against the east edge and the 256x32 is mirrored west of it, so both pin rows face the channel
# between them.
set bank_height 42.0
set low_width 16.72
set high_width 8.36
set bank_bottom [expr {$core_y0 + $macro_edge_offset}]
set bank_pitch [expr {($core_y0 + 2.0 * $core_height / 3 - $bank_bottom) / 4}]
set low_x [site_x [expr {$core_x1 - $low_width}]]
set high_x [site_x [expr {$low_x - $bank_channel - $high_width}]]
for {set bank 0} {$bank < 4} {incr bank} {
  set y [row_y [expr {$bank_bottom + (3 - $bank) * $bank_pitch}]]
  place_sram u_report/u_bank${bank}_low/u_ram fakeram_256x64 $low_x $y R0
  place_sram u_report/u_bank${bank}_high/u_ram fakeram7_256x32 $high_x $y MY
}
set channel_x0 [expr {$high_x + $high_width}]
set channel_x1 $low_x

# Every macro lies in the core, on the manufacturing grid, and clear of the others.
set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {.}]
if {[llength $macros] != 10} {
  error "floorplan: [llength $macros] macros placed, 10 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Pins
proc pin {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}
set west_size [list $pin_length 0.024]
set west_pitch 1.92
set west_top [expr {0.012 + floor(($height - 10.0) / 0.048) * 0.048}]

# V stream in the northern half of the west edge, in bit order from the north
set v_pins {v_valid v_ready v_last v_type[0] v_type[1]}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend v_pins "v_data\[$bit\]"
}
set slot 0
foreach name $v_pins {
  pin $name $west_pin_layer 0 [expr {$west_top - $slot * $west_pitch}] $west_size
  incr slot
}
if {$west_top - $slot * $west_pitch < $height / 2} {
  error "floorplan: the V pins run past mid-height"
}

# Clock at mid-height with the resets and scan enable below it. These and the scan pins sit half
# a pitch off the V pins, so no two pins of the west edge can meet.
proc west_slot {y} {
  global west_top west_pitch
  return [expr {$west_top - $west_pitch / 2 - round(($west_top - $west_pitch / 2 - $y) / $west_pitch) * $west_pitch}]
}
set y [west_slot [expr {$height / 2}]]
foreach name {clk rst_n bus_rst_n scan_en} {
  pin $name $west_pin_layer 0 $y $west_size
  set y [expr {$y - $west_pitch}]
}

# Scan pins beside their chain, which covers one eighth of the flops from the south
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [west_slot [expr {($chain + 0.5) * $height / $scan_chains}]]
  if {abs($y - $height / 2) < 4 * $west_pitch} {
    set y [expr {$y - 5 * $west_pitch}]
  }
  pin "scan_in\[$chain\]" $west_pin_layer 0 [expr {$y - $west_pitch}] $west_size
  pin "scan_out\[$chain\]" $west_pin_layer 0 $y $west_size
}

# Report bus on M5 over the bank channel, each south pin at the x of its north partner
set report_pins {valid}
for {set bit 0} {$bit < 96} {incr bit} {
  lappend report_pins "data\[$bit\]"
}
lappend report_pins ready
set span [expr {([llength $report_pins] - 1) * $report_pin_pitch}]
set x [expr {($channel_x0 + $channel_x1 - $span) / 2}]
set x [expr {min($x, $core_x1 - $regfile_width - $span - 1.0)}]
set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
foreach name $report_pins {
  pin "rpt_n_$name" $report_pin_layer $x $height [list 0.024 $pin_length]
  pin "rpt_s_$name" $report_pin_layer $x 0 [list 0.024 $pin_length]
  set x [expr {$x + $report_pin_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ne "FIRM"
      && [$bterm getFirstPinPlacementStatus] ne "PLACED"} {
    error "floorplan: pin [$bterm getName] is not placed"
  }
}

# Rows and taps
# Rows stop a halo short of each macro, which is the keep-out for cells around it.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Short rows beside macros can be left without a tap, so each row is checked and given one.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict set tapped [[$inst getBBox] yMin],[expr {[[$inst getBBox] xMin] / [dbu 0.054]}] 1
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  for {set site [expr {[$box xMin] / [dbu 0.054]}]} {$site * [dbu 0.054] < [$box xMax]} {incr site} {
    if {[dict exists $tapped [$box yMin],$site]} {
      set found 1
      break
    }
  }
  if {!$found} {
    set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "floorplan: $added taps added in short rows"

# Power grid
source [file dirname [info script]]/pdn.tcl
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/floorplan.odb
