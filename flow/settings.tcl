# Bontebok-CBF flow settings, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# LVT comes first, so flops and clock buffers are LVT. SLVT is held to 32% of the cells.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set macro_masters {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}

proc corner_libs {corner} {
  global lib_dir vt_flavours vt_names macro_masters
  set libs {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

proc cell_lefs {} {
  global lef_dir vt_flavours macro_masters
  set lefs {}
  foreach flavour $vt_flavours {
    lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend lefs $lef_dir/$macro.lef
  }
  return $lefs
}

# Synthesis
set top cbf
set clock_period_ps 1041.6

# DFFHQx4 has no scan twin and the asynchronous set/reset flops have none either. The x1p and xp
# cells are the platform's own exclusions for routability.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
}

# Scan
set scan_chains 8
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan
set core_utilisation 0.53
set die_width 91.80
set aspect_ratio 4.0
set core_margin 1.08
set row_height 0.27
set width_step 0.27
set macro_halo 1.08
set bank_channel 10.0
set macro_edge_offset 8.64

# Pins
set west_pin_layer M4
set report_pin_layer M5
set report_pin_pitch 0.384
set pin_length 0.192

# Power grid
# M9 straps alternate VSS and VDD every 4.86 um from a VSS strap 1.04 um into the core, so both
# nets have straps over the SRAM column.
set m9_strap_width 1.6
set m9_strap_pitch 9.72
set m9_strap_offset 1.04
set m6_strap_pitch 2.7
set stack_pad_width 0.544
# Macro M5 pitch and pdngen offset, which put a pair over each macro's centre
set macro_m5_straps {fakeregfile_64x64 {1.35 0.01} fakeram_256x64 {2.7 0.164} fakeram7_256x32 {2.7 1.384}}

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Placement
set place_density 0.60
set threads 8
# Detailed routing runs alone in a build, so it takes most of the cores.
set route_threads 14
