Late report leaves after routing: their cause, two ECO trials and a clock-tree trial
====================================================================================

This record continues runs/pd8_pointer_build.rst. The build machine was new, so its build folder
was empty and every stage ran again from synthesis. The RTL was that of the report pointer copies
(the patch in runs/pd7_report_pointer.rst) and the flow that of main with the changes listed at
the end, all at 8 threads. None of it reached the second ECO round's route, the views, the column
or sign-off, and neither the RTL change nor the flow changes below are in rtl/ or flow/ on main.
The committed design, its views and every figure of the README are still those of release 1.0.
One fault found on the way is fixed on main: the second ECO round named its clock net copies as
the first round had (below).

Repeat of the earlier run
-------------------------

Every stage up to detailed route gave the figures of runs/pd8_pointer_build.rst again, to the
tenth of a picosecond: tree -0.5 ps setup at SS and +12.0 ps hold at FF, global route -0.0 and
-18.2 ps after its repair, detailed route -7.6 and -14.4 ps with 0 violations (48 min, 30.4 GB
peak), report port flops -10.6 to +53.2 ps about the mean on the flow's extraction
(scripts/clock_insertion on build/cbf/route.odb and build/cbf/eco_before.spef). The function
checks (``signoff run signoff/cbf.toml --only lock,design,bench,mutants,coverage``) passed all
five, bench 15 of 15, bench_cycles_per_tone 7.988, bench_rpt_latency 3, and the same four
surviving mutants (1, 15, 18, 110).

Why the report leaves are late after routing
--------------------------------------------

On the routed database with the flow's extraction (SS, arrival midway between early and late,
mean flop arrival 283.1 ps), every report leaf whose flops are more than 25 ps late was listed
with the tree stages above it (a scratch OpenROAD session, not committed). There are 28, and all
of them sit below one branch, ``clkbuf_3_2_1_clk``:

==========================  ===========  ======  ==========================  ==================
Net above the leaves        Driver at    Sinks   Its buffer, in to out       Leaves over 25 ps
==========================  ===========  ======  ==========================  ==================
clkbuf_split_1_net          72, 15 um    29      229 to 268 ps               20, +25.6 to +53.2
clknet_4_5__leaf_clk        54, 43 um    11      222 to 252 ps               5, +28.1 to +37.3
clkbuf_split_47_net         49, 94 um    8       229 to 264 ps               3, +29.9 to +40.1
==========================  ===========  ======  ==========================  ==================

The leaf buffers' inputs arrive at 275 to 298 ps, that is at the mean flop arrival already, and
the leaf buffers (BUFx8 or BUFx16f SLVT) add 32 to 38 ps. The BUFx12 of ``clkbuf_split_1``
drives 29 sinks spread from y = 2 to 80 um: 39 ps in the cell, and up to 30 ps more on the wire
to its far sinks. The two worst leaves are the far ones on that net (``clkbuf_report_66`` at
86.5, 65.9 um, +53.2 ps, and ``clkbuf_report_22`` at 65.2, 24.6 um, +41.3 to +51.6 ps, latest
flop ``u_report.u_north.entry[146]``). On the tree's placement estimates the same flops stood
-13.1 to +18.3 ps about the mean (build/cbf/cts.log), so routing put the whole branch about
30 ps later than the tree's estimate.

Leaf step trials on the tree's estimates
----------------------------------------

Three changes to the first ECO round's leaf step were tried on build/cbf/cts.odb with placement
estimates (a scratch script that runs the step and estimates again), before any route:

1. A late leaf that no skip helps takes its feed from another net of the ungated tree with a sink
   within 30 um, at that sink's arrival. First version, any tree net: the report leaf flops went
   from -14.8 to +25.5 ps to -9.0 to +55.6 ps. A move onto a delay buffer's net made that
   buffer's own leaf 20 ps later, and the early-leaf step below, run after the moves, read moved
   leaves as early, because their new nets had no parasitics yet, and delayed them. Second
   version, BUFx12 nets only and no delay on a moved leaf: -23.8 to +36.7 ps; two more leaves on
   clknet_4_5__leaf_clk made its other five report leaves about 11 ps later. Third version, only
   nets whose sinks are all buffers and none a report leaf, offsets read before any edit: -8.9 to
   +25.2 ps, the late tail 0.3 ps better. Not kept.
2. Leaf offsets read once, before any edit. Kept.
3. A report leaf more than 13.5 ps early gets one BUFx2 LVT in front: -14.8 ps went to +1.4 ps.
   Kept, in both rounds (``CBF_ECO_EARLY_LEAVES=1``).

First ECO round with the nets above late leaves split
-----------------------------------------------------

The first round as committed on the branch (the capped skips of runs/pd8_pointer_build.rst, the
early-leaf delay, offsets read before any edit) was started first. Its leaf step made the moves of
the capped run in runs/pd8_pointer_build.rst again (9 delay buffers removed, 3 stages skipped, 22
skips refused at the cap, no early leaf), and it was stopped during its route to try the step
below instead, since the capped run had already shown where that round ends.

From the cause above, the first round was given one more step: a net of the tree with at least
three report leaves more than 15 ps late and at least 8 sinks gets a copy of its driver for its
far sinks, as the round already does for a clock net over the slew target. It split the three
nets of the table and clknet_4_7__leaf_clk (14 of 29 sinks of clkbuf_split_1_net to the copy), removed 9 delay buffers
and skipped 1 stage; the repair estimated +10.6 ps setup and +16.0 ps hold. The route stopped
once on DRT-1231 and was clean at its second attempt (35 min, 31.1 GB peak). The extraction
after it read::

    eco: worst register clock slew 242.0 ps at TT, 1 nets over 54.0 ps
    eco: rerouted, extracted, SS, worst setup slack -10.3 ps, total -141.3 ps, worst hold slack -38.6 ps, total -104.8 ps
    eco: rerouted, extracted, FF, worst setup slack 136.7 ps, total 0.0 ps, worst hold slack -68.8 ps, total -461.0 ps
    eco: report leaves, 36 flavour swaps, worst leaf 57.3 ps from the mean 283.0 ps at SS

scripts/clock_insertion on that database: report port flops -14.1 to +57.3 ps about the mean
(latest again ``u_report.u_north.entry[146]``), 246 outside the 10 ps window; insertion delay
355.7 ps at the latest flop, 117 clock pins above the 350 ps limit. The net at 242 ps of slew is
``clknet_1_0__leaf_u_report.u_merge.header_clk``, a gated clock net that the same round had split
for slew before the route (2 of 11 sinks to a copy): its nine flops now hang on 25.4 fF through
7.6 kohm of extracted resistance. Against the capped round of runs/pd8_pointer_build.rst (+2.1 ps
setup, +1.8 ps hold, slew 51.8 ps, report flops -28.1 to +51.0 ps) every figure is worse, so the
step was taken out again. Splitting at the ECO moves every flop below the four nets, not only the
report leaves, and the round's route does not follow the placement estimate that its repair
trusted.

.. image:: pd9_eco_split.png

The database of that round after its route and leaf retune (build/cbf/eco.odb written to DEF, then
flow/picture.py), north up. The late report leaves and the four split nets lie in the south
third, west of the SRAM columns (x 49 to 87 um, y 2 to 95 um).

The second round's clock copies
-------------------------------

The second round then stopped at once: ``Error: eco.tcl, 189 invalid command name "NULL"``. Both
rounds named their clock net copies ``clkbuf_eco_N`` from 0, so the second round's first copy took
an existing name and dbInst_create gave no instance. In the release build the first round left no
net over the slew target, the second round split nothing, and the fault did not show. Fixed on
main: the copies are ``clkbuf_<round>_N``, so the first round's names stay as they were. Run by
hand on the database above with the fix, the second round's repair step (flow/eco.tcl alone, no
route) split the header clock net again (3 of 9 sinks to clkbuf_eco2_0), delayed one early report
leaf and estimated +8.5 ps setup and +10.0 ps hold. Its route was not run.

Clock-tree trial: the nets above the report leaves split at the tree
--------------------------------------------------------------------

The tree step was given the split instead: right after the report leaf buffers are inserted, each
net that feeds report leaf buffers and has more than 16 sinks is halved by position until each
group has at most 16, and each group but the one nearest the driver gets a copy of the driver fed
from the driver's input net (a scratch worktree, reusing this run's stages up to repair). It split
four nets (clkbuf_split_1_net 29 sinks, clknet_4_13__leaf_clk 24, clknet_4_14__leaf_clk 19,
clknet_4_15__leaf_clk 18). On the tree's estimates:

==================================  =====================  =====================
Figure                              as built               nets split at 16
==================================  =====================  =====================
tree, setup at SS                   -0.5 ps                -2.1 ps
tree, hold at FF                    +12.0 ps               +12.0 ps
tree, report port flops             -13.1 to +18.3 ps      -16.3 to +16.2 ps
tree, outside the 10 ps window      142 of 408             6 of 408
global route, setup after repair    -0.0 ps                -19.7 ps (total -52.3)
global route, hold after repair     -18.2 ps               -3.6 ps
detailed route, setup at SS         -7.6 ps                -9.9 ps (total -41.2)
detailed route, hold at FF          -14.4 ps               -4.7 ps (total -24.2)
detailed route, DRC                 0                      0 (48 min, 30.9 GB)
routed, report port flops           -10.6 to +53.2 ps      -15.6 to +49.5 ps
routed, outside the 10 ps window    349 of 408             348 of 408
routed, clock slew at TT            57.6 ps, 2 nets over   142.9 ps, 5 nets over
==================================  =====================  =====================

Routed figures are on the flow's extraction (flow/eco_apply.tcl, then scripts/clock_insertion,
flow/eco_clock.tcl and a timing session reading the SPEF at SS and FF). The split brought the
report flops into the window on the tree's estimates and left them where they were once routed:
the latest moved 3.7 ps, and the routed tree came out slower (flops up to 402.5 ps, 124 clock
pins over the 350 ps insertion limit, mean 284.1 ps). What the estimate misses is therefore not
the load of one net: the whole branch below clkbuf_3_2_1_clk routes about 30 ps slower than its
estimate, with or without the split. The next thing to look at is how that branch's upper nets
(clkbuf_3_2_0_clk to clkbuf_3_2_1_clk, 40 um apart at 52, 94 and 54, 51 um) are routed: their
layers and detours against the M5 figure the tree is built on. Not kept.

Not done
--------

The second ECO round's route, fill, the views, the column and both sign-off runs were not run on
the report pointer copies. A run from synthesis to both sign-offs takes about 4.5 h at 8 threads
when nothing is run twice, and this session's first round took 75 min with its DRT-1231 retry.

The flow changes, as a diff against flow/ and the Makefile of main after the clock copy fix (the
branch that this run built, without the ECO split step and without the tree trial)::

    diff --git a/Makefile b/Makefile
    index 599fe5f..7329363 100644
    --- a/Makefile
    +++ b/Makefile
    @@ -108,8 +108,8 @@ $(BUILD)/route.odb: $(BUILD)/detail.stamp
     # ECO=swaps only swaps thresholds on the routed wiring (flow/eco_swaps.tcl).
     ECO_SCRIPTS := $(if $(filter reroute,$(ECO)),flow/eco_reroute.sh flow/eco_apply.tcl flow/eco_clock.tcl \
       flow/eco.tcl flow/eco_route.tcl flow/eco_tune.tcl flow/eco_common.tcl,flow/eco_swaps.tcl flow/eco_swaps_apply.tcl)
    -ECO_FIRST := CBF_ECO_SETUP_MARGIN=10 CBF_ECO_HOLD_MARGIN=16 CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_LEAVES=1
    -ECO_SECOND := CBF_ECO_SETUP_MARGIN=8 CBF_ECO_HOLD_MARGIN=10 CBF_ECO_REPORT_OUTPUT=470 CBF_ECO_LEAVES=0
    +ECO_FIRST := CBF_ECO_SETUP_MARGIN=10 CBF_ECO_HOLD_MARGIN=16 CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_LEAVES=1 CBF_ECO_SKIPS_PER_NET=2 CBF_ECO_EARLY_LEAVES=1
    +ECO_SECOND := CBF_ECO_SETUP_MARGIN=8 CBF_ECO_HOLD_MARGIN=10 CBF_ECO_REPORT_OUTPUT=470 CBF_ECO_LEAVES=0 CBF_ECO_EARLY_LEAVES=1
     
     $(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
     	@STAMP_SETTINGS="ECO=$(ECO) $(ECO_FIRST)" flow/stamp.sh $@ $(BUILD)/route.odb $(SDC) $(ECO_SCRIPTS) flow/common.tcl flow/settings.tcl
    diff --git a/flow/eco.tcl b/flow/eco.tcl
    index 691f9ca..13230ee 100644
    --- a/flow/eco.tcl
    +++ b/flow/eco.tcl
    @@ -56,6 +56,27 @@ foreach net [$block getNets] {
       }
     }
     
    +# Report leaf offsets
    +# The offset of each report leaf (the mean arrival of its flops less the mean flop arrival, at SS)
    +# is read before the first edit: an edit leaves the nets it touches without parasitics, and
    +# offsets read after it were up to 30 ps early on placement estimates.
    +proc sta_pin {iterm} {
    +  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    +}
    +
    +proc report_leaf_offset {leaf mean} {
    +  set loads [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
    +  return [expr {[::tcl::mathop::+ {*}[lmap pin $loads {eco_clock_arrival $pin SS}]] / [llength $loads] - $mean}]
    +}
    +
    +set mean [eco_flop_mean SS]
    +set leaf_offsets {}
    +foreach leaf [$block getInsts] {
    +  if {[string match clkbuf_report_* [$leaf getName]]} {
    +    dict set leaf_offsets $leaf [report_leaf_offset $leaf $mean]
    +  }
    +}
    +
     # Incremental global route, open around every edit
     set_route_adjustments
     global_route -start_incremental
    @@ -134,61 +155,112 @@ foreach name $slow {
     # Report port leaves
     # On the extraction the report leaves stood 10 to 48 ps after the mean flop arrival, most of them
     # already SLVT, the latest behind delay buffers that the tree had added on placement estimates.
    -# A leaf more than half the window late loses its delay buffers and then takes its feed from a
    -# level up, as long as the stage it skips brings it nearer the mean. The flavour retune after
    -# the route trims the rest.
    +# A leaf more than 5 ps late loses its delay buffers and then takes its feed from a level up, as
    +# long as the stage it skips brings it nearer the mean. The flavour retune after the route trims
    +# the rest.
    +# A skip adds the leaf to the upper net's load and slows that net's other sinks, which the arrival
    +# read before the move does not see. On the build with the report pointer copies, 24 skips put 27
    +# sinks on clknet_3_2_1_clk (49.9 fF and 8.9 kohm once routed, against 24.5 fF and 3.0 kohm), and
    +# the leaves that stayed below it came out 97 ps late. Each net of the tree therefore takes at
    +# most CBF_ECO_SKIPS_PER_NET leaves moved onto it.
    +# With the cap, 22 skips were refused there and the north report leaves stayed up to 51 ps late.
    +# Feeding such a leaf from another nearby net of the tree, at the arrival of that net's nearest
    +# sink, was tried on the clock tree's placement estimates and moved the late tail by 0.3 ps: the
    +# moved leaves came out as late as before, and the leaves left on the nets they joined later.
    +# Splitting the nets above the late leaves instead (clkbuf_split_1 fed 20 of them, 26 to 53 ps
    +# late, from a net of 29 sinks) left the worst leaf 57.3 ps late after the round's route, with
    +# hold at -68.8 ps and one gated clock net at 242 ps of slew (runs/pd9_report_leaves.rst).
     # CBF_ECO_LEAVES turns the step off in a round that only trims the timing, since each move
     # shifts the arrivals of some hundred flops by more than the estimate can follow.
    -if {$::env(CBF_ECO_LEAVES)} {
    -  proc sta_pin {iterm} {
    -    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    +#
    +# Early report leaves
    +# A leaf whose flops come more than three quarters of a delay buffer before the mean flop
    +# arrival gets one delay buffer in front of it (BUFx2 LVT, about 18 ps at SS), beside the leaf
    +# buffer. Only the flops of that leaf move, so a round that leaves the tree alone may take this
    +# step too (CBF_ECO_EARLY_LEAVES).
    +set skipped 0
    +set removed 0
    +set capped 0
    +set added {}
    +dict for {leaf offset} [expr {$::env(CBF_ECO_LEAVES) ? $leaf_offsets : {}}] {
    +  if {$offset <= 5.0} {
    +    continue
       }
    -
    -  set mean [eco_flop_mean SS]
    -  set skipped 0
    -  set removed 0
    -  foreach leaf [$block getInsts] {
    -    if {![string match clkbuf_report_* [$leaf getName]]} {
    -      continue
    +  set input [$leaf findITerm A]
    +  sta::worst_slack_cmd max
    +  set here [eco_clock_arrival [sta_pin $input] SS]
    +  if {$here eq ""} {
    +    continue
    +  }
    +  while {$offset > 5.0} {
    +    set feed [$input getNet]
    +    set driver [$feed getFirstOutput]
    +    if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]]} {
    +      break
         }
    -    set loads [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}}]
    -    set offset [expr {[::tcl::mathop::+ {*}[lmap pin $loads {eco_clock_arrival $pin SS}]] / [llength $loads] - $mean}]
    -    set input [$leaf findITerm A]
    -    while {$offset > 5.0} {
    -      set feed [$input getNet]
    -      set driver [$feed getFirstOutput]
    -      if {$driver eq "NULL" || ![string match clk* [[$driver getInst] getName]]} {
    -        break
    -      }
    -      set stage [$driver getInst]
    -      set upper [[$stage findITerm A] getNet]
    -      if {[llength [$upper getBTerms]]} {
    -        break
    -      }
    -      sta::worst_slack_cmd max
    -      set here [eco_clock_arrival [sta_pin $input] SS]
    -      set above [eco_clock_arrival [sta_pin [$stage findITerm A]] SS]
    -      if {$here eq "" || $above eq ""} {
    -        break
    -      }
    -      set after [expr {$offset - ($here - $above)}]
    -      if {abs($after) >= abs($offset)} {
    +    set stage [$driver getInst]
    +    set upper [[$stage findITerm A] getNet]
    +    if {[llength [$upper getBTerms]]} {
    +      break
    +    }
    +    set above [eco_clock_arrival [sta_pin [$stage findITerm A]] SS]
    +    if {$above eq ""} {
    +      break
    +    }
    +    set after [expr {$offset - ($here - $above)}]
    +    if {abs($after) >= abs($offset)} {
    +      break
    +    }
    +    # A delay buffer that feeds only this leaf leaves the upper net's load count as it was.
    +    set removal [expr {[string match clkdelay_report_* [$stage getName]] && [llength [$feed getITerms]] == 2}]
    +    if {!$removal} {
    +      if {[dict exists $added [$upper getName]] && [dict get $added [$upper getName]] >= $::env(CBF_ECO_SKIPS_PER_NET)} {
    +        incr capped
             break
           }
    -      $input disconnect
    -      $input connect $upper
    -      if {[string match clkdelay_report_* [$stage getName]] && [llength [$feed getITerms]] == 1} {
    -        odb::dbInst_destroy $stage
    -        odb::dbNet_destroy $feed
    -        incr removed
    -      } else {
    -        incr skipped
    -      }
    -      set offset $after
    +      dict incr added [$upper getName]
    +    }
    +    $input disconnect
    +    $input connect $upper
    +    if {$removal} {
    +      odb::dbInst_destroy $stage
    +      odb::dbNet_destroy $feed
    +      incr removed
    +    } else {
    +      incr skipped
         }
    +    set offset $after
    +    set here $above
    +  }
    +}
    +if {$::env(CBF_ECO_LEAVES)} {
    +  puts [format "eco: report leaves, %d delay buffers removed, %d stages skipped, %d skips refused at the cap, mean flop arrival %.1f ps at SS" \
    +    $removed $skipped $capped $mean]
    +}
    +
    +if {$::env(CBF_ECO_EARLY_LEAVES)} {
    +  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    +  set delayed 0
    +  dict for {leaf offset} $leaf_offsets {
    +    if {$offset >= -13.5} {
    +      continue
    +    }
    +    set input [$leaf findITerm A]
    +    set feed [$input getNet]
    +    set name clkdelay_report_${round}_$delayed
    +    set delay [odb::dbInst_create $block $delay_master $name]
    +    set location [$leaf getLocation]
    +    $delay setLocation [expr {[lindex $location 0] - [dbu 1.0]}] [lindex $location 1]
    +    $delay setPlacementStatus PLACED
    +    set output [odb::dbNet_create $block ${name}_net]
    +    $output setSigType CLOCK
    +    $input disconnect
    +    $input connect $output
    +    [$delay findITerm A] connect $feed
    +    [$delay findITerm Y] connect $output
    +    incr delayed
       }
    -  puts [format "eco: report leaves, %d delay buffers removed, %d stages skipped, mean flop arrival %.1f ps at SS" \
    -    $removed $skipped $mean]
    +  puts [format "eco: early report leaves, %d delay buffers added, mean flop arrival %.1f ps at SS" $delayed $mean]
     }
     
     # Repair on extracted parasitics
    @@ -208,7 +280,11 @@ proc design_is_routed {args} {
     set report_outputs [get_ports {rpt_s_valid rpt_s_data[*] rpt_n_ready}]
     set_output_delay {*}[at_mean_arrival clk] -max $::env(CBF_ECO_REPORT_OUTPUT) $report_outputs
     repair_design -slew_margin 20 -cap_margin 10
    -repair_timing -setup -setup_margin $::env(CBF_ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 20
    +# No buffer removal: with the incremental global route open, removing a buffer merges the routes
    +# of its two nets, and the router stops (GRT-0703) where a stored guide does not end at the
    +# buffer's pin, as it did on the build with the report pointer copies.
    +repair_timing -setup -setup_margin $::env(CBF_ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 20 \
    +  -skip_buffer_removal
     repair_timing -hold -hold_margin $::env(CBF_ECO_HOLD_MARGIN) -setup_margin 5
     set_output_delay {*}[at_mean_arrival clk] -max 470 $report_outputs
     rename design_is_routed {}
