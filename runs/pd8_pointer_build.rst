The report pointer copies through the flow, to the first ECO round
===================================================================

This run took the RTL change of runs/pd7_report_pointer.rst (one copy of the south slice's read
pointer for each byte of the outgoing beat) through synthesis, placement, the clock tree, global
and detailed route and the first rerouting ECO round, in a scratch worktree of commit 8666f98 at 8
threads. It did not reach the second round, fill, the views, the column or sign-off, and neither
the RTL change nor the flow changes below are in rtl/ or flow/. The committed design, its views
and every figure of the README are still those of release 1.0.

.. image:: pd8_pointer_repaired.png

The repaired placement of this run, north up (flow/picture.py on build/cbf/repaired.def). The
stages up to repair were those of the placement trial in runs/pd7_report_pointer.rst, which this
run reused since their inputs' content was the same.

Function checks on the changed RTL
----------------------------------

``signoff run signoff/cbf.toml --only lock,design,bench,mutants,coverage`` passed all five
(bench 15 of 15, bench_cycles_per_tone 7.988, bench_rpt_latency 3; 142 s). The mutant draw and
its survivors are those of release 1.0 (1, 15, 18 and 110, which scripts/mutant_proofs proves
equal), and they lie in files that this change does not touch.

The stages
----------

Flow figures on the flow's own parasitics (estimates up to global route, the flow's extraction
after detailed route), beside those of the release 1.0 RTL's build at commits 57bb09b and
347c7ad (runs/pd5_build.rst, runs/pd6_eco.rst).

==================================  =====================  =====================
Figure                              release 1.0 RTL        pointer copies
==================================  =====================  =====================
clock tree, setup at SS             +0.8 ps                -0.5 ps
clock tree, hold at FF              +12.0 ps               +12.0 ps
global route, setup                 -8.0 ps [1]            -0.0 ps
global route, hold                  -22.6 ps [1]           -18.2 ps (1 endpoint)
detailed route, setup at SS         -5.9 ps                -7.6 ps (rpt_n_ready)
detailed route, hold at FF          -20.9 ps               -14.4 ps
detailed route, DRC                 0                      0
report port flops, routed           -14.9 to +47.8 ps      -10.6 to +53.2 ps, 349 outside 10 ps
==================================  =====================  =====================

[1] Before that stage's repair, as recorded in runs/pd5_build.rst; the pointer copies' figures
are after it.

On the routed database the worst report output is no longer the south data: rpt_s_data no longer
binds, and the worst output is ``rpt_n_ready`` (-7.6 ps at SS against the 470 ps budget), a path
from ``bus_rst_q_n`` through the AND gate of review finding R8 and some 275 ps of wire and buffers
to the north edge. The report port flops were taken from scripts/clock_insertion on the routed
database and its extraction.

First ECO round: three attempts
-------------------------------

1. As committed. ``repair_timing -setup`` stopped at once with ``[ERROR GRT-0703] No segment was
   found in the routing that connects to the pin position`` (build/cbf/eco.log), with the
   incremental global route open. That message comes from the router's merge of two nets' routes,
   which a buffer removal asks for: the stored guides of one net did not end at the removed
   buffer's pin. Fix: ``-skip_buffer_removal`` on that call.

2. With that fix. The repair estimated +6.0 ps of setup and +16.0 ps of hold; the route stopped
   once on DRT-1231 (``u_givens.total_d[2][13]$_DFF_P_/SE``) and was clean on its second attempt.
   The extraction after it read::

    eco: worst register clock slew 71.5 ps at TT, 1 nets over 54.0 ps
    eco: rerouted, extracted, SS, worst setup slack -29.2 ps, total -160.0 ps, worst hold slack -39.7 ps, total -261.6 ps
    eco: rerouted, extracted, FF, worst setup slack 164.6 ps, total 0.0 ps, worst hold slack -65.0 ps, total -3741.8 ps
    eco: report leaves, 42 flavour swaps, worst leaf 97.4 ps from the mean 284.5 ps at SS

   scripts/clock_insertion on that database: report port flops -19.7 to +97.4 ps about the mean,
   294 outside the window. The worst hold path (u_givens.word_1[15] to u_report.u_merge.owner[2],
   -65.0 ps at FF) is captured 125 ps after the mean, behind ``clkbuf_split_1``, whose stage read
   115.9 ps at FF (wire from clknet_3_2_1_clk and cell). Cause: the round's report leaf step had
   skipped 24 tree stages (9 in the release build), each moving a late leaf onto the net above
   it, and most of them onto the same net. ``clknet_3_2_1_clk`` went from 24.5 fF and 2,953 ohm
   (sum of the extracted resistors) to 49.9 fF and 8,907 ohm, so every sink left below it came
   late. The step judges each skip by the arrival at the upper net before the move and does not
   see the load that the move adds. The second round was stopped unfinished.

3. With a cap of two skipped leaves on each upper net (``CBF_ECO_SKIPS_PER_NET=2`` in the first
   round); a delay buffer that feeds only its leaf is still removed, since that leaves the upper
   net's load count as it was. The step removed 9 delay buffers, skipped 3 stages and refused 22
   skips at the cap; the repair estimated +6.0 ps of setup and +16.0 ps of hold. The route stopped once more on
   DRT-1231 at the same pin and was clean on its second attempt (37 and 39 minutes). The
   extraction after it read::

    eco: worst register clock slew 51.8 ps at TT, 0 nets over 54.0 ps
    eco: rerouted, extracted, SS, worst setup slack 2.1 ps, total 0.0 ps, worst hold slack 33.4 ps, total 0.0 ps
    eco: rerouted, extracted, FF, worst setup slack 185.0 ps, total 0.0 ps, worst hold slack 1.8 ps, total 0.0 ps
    eco: rerouted, extracted: 0 slew, 0 capacitance and 0 fanout violations
    eco: report leaves, 42 flavour swaps, worst leaf 50.9 ps from the mean 283.0 ps at SS

   scripts/clock_insertion on it: report port flops -28.1 to +51.0 ps about the mean 283.0 ps
   (earliest u_report.u_north.full, latest u_report.u_north.entry[146]), 308 of them outside the
   window. Timing after this round is better than after the release build's first round (+2.1 ps
   and -6.1 ps there), but the report leaves are not: with 22 skips refused, the late north
   leaves stay where the tree put them (+51.0 ps against +25.4 ps after that round), and sign-off's
   port register skew allows 52.1 ps. The second round was started and stopped unfinished, to
   land this record.

The flow changes, as a diff against flow/ and the Makefile at commit 8666f98::

    diff --git a/Makefile b/Makefile
    index 599fe5f..3c04df5 100644
    --- a/Makefile
    +++ b/Makefile
    @@ -108,7 +108,7 @@ $(BUILD)/route.odb: $(BUILD)/detail.stamp
     # ECO=swaps only swaps thresholds on the routed wiring (flow/eco_swaps.tcl).
     ECO_SCRIPTS := $(if $(filter reroute,$(ECO)),flow/eco_reroute.sh flow/eco_apply.tcl flow/eco_clock.tcl \
       flow/eco.tcl flow/eco_route.tcl flow/eco_tune.tcl flow/eco_common.tcl,flow/eco_swaps.tcl flow/eco_swaps_apply.tcl)
    -ECO_FIRST := CBF_ECO_SETUP_MARGIN=10 CBF_ECO_HOLD_MARGIN=16 CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_LEAVES=1
    +ECO_FIRST := CBF_ECO_SETUP_MARGIN=10 CBF_ECO_HOLD_MARGIN=16 CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_LEAVES=1 CBF_ECO_SKIPS_PER_NET=2
     ECO_SECOND := CBF_ECO_SETUP_MARGIN=8 CBF_ECO_HOLD_MARGIN=10 CBF_ECO_REPORT_OUTPUT=470 CBF_ECO_LEAVES=0
     
     $(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
    diff --git a/flow/eco.tcl b/flow/eco.tcl
    index 93aef63..efd2c92 100644
    --- a/flow/eco.tcl
    +++ b/flow/eco.tcl
    @@ -135,6 +135,11 @@ foreach name $slow {
     # A leaf more than half the window late loses its delay buffers and then takes its feed from a
     # level up, as long as the stage it skips brings it nearer the mean. The flavour retune after
     # the route trims the rest.
    +# A skip adds the leaf to the upper net's load and slows that net's other sinks, which the arrival
    +# read before the move does not see. On the build with the report pointer copies, 24 skips put 27
    +# sinks on clknet_3_2_1_clk (49.9 fF and 8.9 kohm once routed, against 24.5 fF and 3.0 kohm), and
    +# the leaves that stayed below it came out 97 ps late. Each upper net therefore takes at most
    +# CBF_ECO_SKIPS_PER_NET skipped leaves.
     # CBF_ECO_LEAVES turns the step off in a round that only trims the timing, since each move
     # shifts the arrivals of some hundred flops by more than the estimate can follow.
     if {$::env(CBF_ECO_LEAVES)} {
    @@ -145,6 +150,8 @@ if {$::env(CBF_ECO_LEAVES)} {
       set mean [eco_flop_mean SS]
       set skipped 0
       set removed 0
    +  set capped 0
    +  set added {}
       foreach leaf [$block getInsts] {
         if {![string match clkbuf_report_* [$leaf getName]]} {
           continue
    @@ -173,9 +180,18 @@ if {$::env(CBF_ECO_LEAVES)} {
           if {abs($after) >= abs($offset)} {
             break
           }
    +      # A delay buffer that feeds only this leaf leaves the upper net's load count as it was.
    +      set removal [expr {[string match clkdelay_report_* [$stage getName]] && [llength [$feed getITerms]] == 2}]
    +      if {!$removal} {
    +        if {[dict exists $added [$upper getName]] && [dict get $added [$upper getName]] >= $::env(CBF_ECO_SKIPS_PER_NET)} {
    +          incr capped
    +          break
    +        }
    +        dict incr added [$upper getName]
    +      }
           $input disconnect
           $input connect $upper
    -      if {[string match clkdelay_report_* [$stage getName]] && [llength [$feed getITerms]] == 1} {
    +      if {$removal} {
             odb::dbInst_destroy $stage
             odb::dbNet_destroy $feed
             incr removed
    @@ -185,8 +201,8 @@ if {$::env(CBF_ECO_LEAVES)} {
           set offset $after
         }
       }
    -  puts [format "eco: report leaves, %d delay buffers removed, %d stages skipped, mean flop arrival %.1f ps at SS" \
    -    $removed $skipped $mean]
    +  puts [format "eco: report leaves, %d delay buffers removed, %d stages skipped, %d skips refused at the cap, mean flop arrival %.1f ps at SS" \
    +    $removed $skipped $capped $mean]
     }
     
     # Repair on extracted parasitics
    @@ -206,7 +222,11 @@ proc design_is_routed {args} {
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

Column slack rows, tried again
------------------------------

``signoff run signoff/cbf_column.toml --only slack`` on the release build's column (signoff 1.6d,
8 s) gave the same figures as before, so both 'tool:' rows stay::

    fail output_setup/func/SS: -0.48482 ns (at least 0), u_link2/rpt_s_data[32] to rpt_s_data[32]; 125 of 125 endpoints miss
    fail hold/func/SS: -0.3471 ns (at least 0), scan_in[14] to u_link1/scan_in[6]; 283 of 480 endpoints miss
    figures: period_ns=1.0416 setup_slack_ns=-0.48482 hold_slack_ns=-0.3471

Not done
--------

The second ECO round, fill, the views, the column and both sign-off runs were not run on this
RTL. The build folder of this run keeps every stage up to the first round's database, so a later
run of the same RTL and flow files picks up from there (the stamps hash the inputs' content).
