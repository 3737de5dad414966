# Power grid: M1 and M2 rails, M5 and M6 straps, M8 over M6, M9 supply pins over the full height

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 repeats the M6 straps exactly, so each M8 strap lies over an M6 strap of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# pdngen ends each M6 strap at its last M5 strap, so a pair at the east edge carries M6 under the
# whole of the last M9 strap, and each M8 strap then lies over an M6 strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 89.28 \
  -number_of_straps 1
# The M6 offset keeps the last strap clear of the core's north edge, where pdngen would cut it to a
# width that the stack pad overhangs.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.769
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.769
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -pitch $m9_strap_pitch \
  -offset $m9_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider V8 spacing than pdngen's default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins are M4 stripes. pdngen keeps the core grid's M5 off a macro that has M5 in a
# grid of its own, so each macro grid draws all the M5 over its macro, one pair over the centre,
# where the drop analysis draws each pin's current.
foreach {master strap} $macro_m5_straps {
  lassign $strap pitch offset
  define_pdn_grid -name sram_$master -macro -cells $master -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid sram_$master -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
    -offset $offset
  add_pdn_connect -grid sram_$master -layers {M4 M5}
  add_pdn_connect -grid sram_$master -layers {M5 M6}
}

pdngen

# M6 to M8 stacks
# M6 and M8 run the same way, so pdngen would fill their whole overlap with vias and cover M7 (the
# chip's layer) with pads. The stacks are drawn here instead, one under each M9 strap of the net on
# each M6 strap, which keeps every M7 shape in a few fixed columns.
proc stack_via {name cut bottom top cut_size pitch columns rows bottom_enclosure top_enclosure} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block $name]
  set params [$via getViaParams]
  $params setCutLayer [$tech findLayer $cut]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize [dbu $cut_size]
  $params setYCutSize [dbu $cut_size]
  $params setXCutSpacing [dbu [expr {$pitch - $cut_size}]]
  $params setYCutSpacing [dbu [expr {$pitch - $cut_size}]]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure [dbu [lindex $bottom_enclosure 0]]
  $params setYBottomEnclosure [dbu [lindex $bottom_enclosure 1]]
  $params setXTopEnclosure [dbu [lindex $top_enclosure 0]]
  $params setYTopEnclosure [dbu [lindex $top_enclosure 1]]
  $via setViaParams $params
  return $via
}

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# M8 over M6 only
# In the rows of a macro's halo M6 stops at the last core M5 strap, while pdngen draws M8 over the
# whole M9 span. Each M8 strap is cut to the M6 straps of its net below it, and the M8 to M9 vias
# left without M8 go, so that every M8 shape lies over M6 of its net.
set block [ord::get_db_block]
set clipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6 [strap_boxes $net M6]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set pieces {}
      foreach strap $m6 {
        if {[$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
          set x0 [expr {max([$box xMin], [$strap xMin])}]
          set x1 [expr {min([$box xMax], [$strap xMax])}]
          if {$x1 > $x0} {
            lappend pieces [list $x0 $x1]
          }
        }
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
        continue
      }
      set layer [$box getTechLayer]
      lassign [list [$box yMin] [$box yMax]] y0 y1
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $layer [lindex $piece 0] $y0 [lindex $piece 1] $y1 STRIPE
      }
      incr clipped
    }
  }
  set m8 [strap_boxes $net M8]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M8"} {
        continue
      }
      lassign [$box getViaXY] x y
      set held 0
      foreach strap $m8 {
        if {$x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax]} {
          set held 1
          break
        }
      }
      if {!$held} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
puts "pdn: $clipped M8 straps cut to the M6 below"

# A 7 x 4 array of 32 nm cuts at a 78 nm pitch fills the 0.544 x 0.288 pad, whose width is one of
# M7's allowed widths.
set stack_v6 [stack_via stack_v6 V6 M6 M7 0.032 0.078 7 4 {0.011 0.0} {0.022 0.011}]
set stack_v7 [stack_via stack_v7 V7 M7 M8 0.032 0.078 7 4 {0.022 0.011} {0.011 0.0}]

set block [ord::get_db_block]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach column [strap_boxes $net M9] {
    set x [expr {([$column xMin] + [$column xMax]) / 2}]
    foreach strap [strap_boxes $net M6] {
      if {[$strap xMin] > $x || [$strap xMax] < $x} {
        continue
      }
      set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
      odb::dbSBox_create $swire $stack_v6 $x $y STRIPE
      odb::dbSBox_create $swire $stack_v7 $x $y STRIPE
      incr stacks
    }
  }
}
puts "pdn: $stacks M6 to M8 stacks"
