The report pointer copies through both sign-offs, and why the clock branch routes slow
=====================================================================================

This record continues runs/pd9_report_leaves.rst. It takes the report pointer copies (the RTL
patch in runs/pd7_report_pointer.rst) and the ECO changes (the flow diff at the end of
runs/pd9_report_leaves.rst) through both ECO rounds, fill, the views, the column, both sign-off
runs, the own checks and flat timing, all at 8 threads (the column at 4). The result is not taken
into main: the macro is SIGNOFF PASS, but the build breaks the clock insertion limit that release
1.0 meets, and flat timing still misses (below). The committed design, its views and every figure
of the README are still those of release 1.0. The second half of the record reads why one clock
branch routes slower than the tree's estimate, and tries a fix in the tree step.

The run
-------

The build folder held the stages of runs/pd9_report_leaves.rst up to detailed route. Each
stage's stamp, hashed from its inputs' content (flow/stamp.sh), equalled the one the build held,
so ``make finish`` started at the first ECO round on that routed database (detailed route -7.6 ps
setup, -14.4 ps hold, 0 DRC, on the flow's extraction).

- First ECO round (82 min with one DRT-1231 retry): the same edits as the capped round of
  runs/pd8_pointer_build.rst (9 delay buffers removed, 3 stages skipped, 22 skips refused at the
  cap, no early leaf), and the same result after its route: +2.1 ps setup at SS, +1.8 ps hold at
  FF, clock slew 51.8 ps at TT, worst report leaf 50.9 ps from the mean.
- Second ECO round (45 min, its route clean at the first attempt): one early report leaf delayed, 15 cells
  added; after its route +9.0 ps setup at SS, +10.1 ps hold at FF, worst report leaf 51.4 ps from
  the mean 282.9 ps.
- ``make finish``, ``make -j3 views`` (one corner a session), ``make views-check`` (only its end was
  kept: the Liberty self-test caught both damages and ended PASS), ``make column-final``.
- ``signoff run signoff/cbf.toml --out build/signoff/cbf --record`` and the same for cbf_column,
  ``make checks``, ``make flat-timing``. The views and runs/signoff.csv that these runs wrote were
  not committed.
- ``make checks``: check_floorplan, vt_mix, m7_shapes and reset_four_state passed with their
  self-tests, scan_shift passed (8 chains of 1,326 or 1,327 flops), clock_insertion failed (below),
  and scan_shift's self-test stopped with "list index out of range". Its chain tracer followed QN
  to SI directly, and this netlist has hold buffers on the scan inputs and between flops of a
  chain (the route stage's repair added 11 on scan inputs), so it traced 8 empty chains and had no
  flop to damage. The check itself simulates the shift and was not affected. The tracer now follows
  buffers (scripts/scan_shift, on main): on this netlist it traces 8 chains of 1,326 or 1,327 flops,
  and its self-test then caught both damages (chain 3 broken, chain 5 cut short to 1,306 flops)
  and ended PASS. It was not run on the release netlist, which this machine does not hold.

Results against release 1.0
---------------------------

===========================================  ===========================  ===========================
Figure                                       release 1.0 (b2125b1)        report pointer copies
===========================================  ===========================  ===========================
cbf sign-off                                 SIGNOFF PASS                 SIGNOFF PASS (29 passed)
setup at SS, sign-off                        +4.4 ps (rpt_s_data[14])     +9.0 ps (register path)
report and other outputs, setup at SS        +4.4 ps                      +24.8 ps (v_ready)
hold at FF, sign-off                         +5.8 ps                      +2.3 ps (rpt_s_ready to a
                                                                          pointer copy's data flop)
port register skew at SS (bar 52.1 ps)       31.2 ps                      51.4 ps
clock slew at TT (bar 60 ps)                 49.1 ps                      51.8 ps
static IR drop VDD / VSS                     1.40% / 1.31%                1.40% / 1.22%
SLVT share                                   17.8%                        18.3%
clock insertion delay at SS (limit 350 ps)   338.7 ps                     363.2 ps, 111 clock pins over
report port flops about the mean (R5)        -15.8 to +25.5, 291 outside  -12.1 to +51.4, 233 outside
cbf_column sign-off                          OPEN, slack ('tool:' rows)   OPEN, slack ('tool:' rows)
column flat timing, outputs, SS              -16.6 ps (rpt_s_data[32])    -2.4 ps setup (v1_ready)
column flat timing, inputs, FF               +6.0 ps hold                 -1.3 ps hold (rpt_s_ready of
                                                                          u_link2 to its pointer copy)
column flat timing, joints                   pass                         pass (+69.0 ps setup SS,
                                                                          +102.1 ps hold FF)
===========================================  ===========================  ===========================

Sign-off figures are from build/signoff/cbf/report.json and build/signoff/cbf_column/report.json
of this run; insertion and R5 from scripts/clock_insertion on build/cbf/final.odb with the
extracted SS view; flat timing from scripts/flat_timing. The column's two 'tool:' slack rows were
tried again with signoff 1.6d and fail as before (setup -473.5 ps and hold -352.0 ps, counted
from the clk port).

The copies did what runs/pd7_report_pointer.rst set out to do: the report outputs no longer bind
in the macro (its worst output is v_ready at +24.8 ps), and in the column's flat timing the worst
output is v1_ready, so every report output is at -2.4 ps or better there (flat timing reports one
path a group; the report outputs' own worst was not read). But three things keep the build out of
main:

1. Clock insertion delay is 363.2 ps at u_givens.delta_2_q[0], over the specification's 350 ps,
   which release 1.0 meets. The 111 late pins all sit on two 40-sink leaves of the gated branch
   ``u_givens.g_phase_gate[3]`` (next section).
2. Flat timing still fails, by 2.4 ps of setup at v1_ready (SS) and 1.3 ps of hold at FF from
   rpt_s_ready into ``u_report.u_merge.u_south.g_copy.read_entry_data[10]``, the new flops'
   input, which has +2.3 ps in the macro.
3. The latest report leaf is at +51.4 ps, 0.7 ps under sign-off's port register skew bar.

.. image:: pd10_pointer_final.png

The routed and filled macro of this run, north up, as ``make finish`` draws it (flow/picture.py
on build/cbf/final.def): cells grey, SRAMs blue, pins red.

Why the branch below clkbuf_3_2_0_clk routes slow
-------------------------------------------------

A scratch OpenROAD session (not committed) read the tree database (build/cbf/cts.odb, placement
estimates with the tree's M5 clock wire) and the routed one (build/cbf/route.odb with the
flow's extraction, eco_before.spef), and listed for every clock buffer its input arrival at SS
(midway between early and late) and its output net's routed length by layer. Upper tree stages,
in ps:

======================  ==========  ================  =============  =============  ==============================
Buffer                  At (um)     Input, est / rt   Cell, est/rt   Wire, est/rt   Its output net, routed
======================  ==========  ================  =============  =============  ==============================
clkbuf_1_0_1_clk        37, 112     112.9 / 107.8     26.8 / 26.0    4.7 / 5.5      M4 40, M5 18 um
clkbuf_3_2_0_clk        52, 94      143.6 / 139.4     30.5 / 30.8    4.0 / 5.6      M3 46, M6 25, M4 20, M5 8 um
clkbuf_3_2_1_clk        54, 51      180.4 / 182.1     32.3 / 35.0    6.3 / 11.9     M5 77, M4 40, M6 25 um
clkbuf_split_1          72, 15      219.5 / 228.5     40.4 / 39.7    6.9 / 11.5     M4 83, M5 79, M6 12 um
clkbuf_3_3_1_clk        54, 137     174.8 / 174.5     26.9 / 28.8    5.0 / 8.3      M4 39, M5 32 um
clkbuf_3_0_1_clk        18, 64      172.2 / 165.4     24.1 / 23.2    4.8 / 4.6      M5 19 um
clkbuf_3_7_1_clk        69, 301     188.1 / 174.7     30.3 / 30.7    9.8 / 10.5     M5 17 um
clkbuf_3_6_1_clk        48, 225     171.4 / 161.1     30.7 / 29.8    4.8 / 5.3      M5 57, M4 37, M6 14 um
======================  ==========  ================  =============  =============  ==============================

Elsewhere the routed tree is 4 to 13 ps earlier than its estimate at the third level; the
branches fed by clknet_1_0_1_clk are not, and the one below clkbuf_3_2_0_clk ends 9 ps later at
clkbuf_split_1, so about 20 ps behind its peers before the leaves. Three causes stand out:

1. ``clknet_3_2_0_clk`` runs 41 um down to clkbuf_3_2_1_clk on M3, guided there by the global
   router (20 M3 guides). The flow asks for M4 to M6 on clock nets (``set_routing_layers -clock``),
   but the global router gives a net the clock layers only while none of its pins is a register
   clock pin, and a clock gate's CLK counts as one. The tree's balance step had moved three gates
   (two u_givens phase gates and the report write gate) up onto this trunk net, so the whole trunk
   was routed as a leaf, on the signal layers. Eight more nets of the tree carried gates beside
   tree buffers (clknet_3_3_0_clk with a 43 um trunk, clknet_3_7_1_clk and six lower nets).
2. ``clknet_3_2_1_clk`` feeds clkbuf_split_47 and clkbuf_split_67 at y = 94 to 106 um, beside
   clkbuf_3_2_0_clk, from its driver at y = 51 um: the slew split of the tree step places a copy by
   its far sinks but feeds it from the original driver's input net, so this net goes 43 um south
   and back north (143 um of wire for four sinks).
3. The gated branch ``u_givens.g_phase_gate[3]`` holds the latest flops of the build. Its
   level-one net ``clknet_1_1_0_u_givens.g_phase_gate[3].u_gate.gated_clk`` runs from its
   driver at y = 113 um to five leaves in a 28 by 60 um box, on 190 um of routed wire (M4 81,
   M5 73, M6 35 um): 35 to 40 ps of wire delay to clkbuf_leaf_3 and clkbuf_leaf_4, against 8 to
   10 ps estimated. Those two leaves (40 sinks each, on M2 and M3) then take 45 ps in the cell
   against 36 to 37 estimated, so their outputs come 35.6 and 38.4 ps later than the estimate.
   That is where the 363.2 ps insertion of the build above comes from.

Tree trial: gates off the trunk nets
------------------------------------

For cause 1 the tree step was given one change (diff below, in a scratch worktree reusing this
run's stages up to repair, tree at 4 threads): before each balance round, the gates on a net
that also feeds buffers move to a copy of the net's driver beside them, fed from the same net, so
no level is added; a copy left without loads is removed. The balance rounds moved 48, 28 and 2
gate pins off trunks in rounds 2 to 4. One net still carried a gate and a delay buffer after the
last round (clkbuf_gates_10_net, 5 by 5 um). On the global router's guides the trunk nets now
lie on M4 to M6 (clknet_3_2_0_clk: M4 10, M5 5, M6 1 guides, and M1 to M3 only at its three pins).

======================================  =====================  =====================
Figure                                  as built (pd9)         gates off trunks
======================================  =====================  =====================
tree, setup at SS                       -0.5 ps                +3.3 ps
tree, hold at FF                        +12.0 ps               +12.0 ps
tree, report port flops                 -13.1 to +18.3 ps      -6.2 to +14.4 ps
tree, outside the 10 ps window          142 of 408             63 of 408
global route, before repair, SS setup   -107.2 ps              -81.7 ps
global route, after repair              -0.0 ps / -18.2 ps     +3.4 ps / +2.1 ps
detailed route, setup at SS            -7.6 ps (total -7.6)   -11.3 ps (total -26.3)
detailed route, hold at FF              -14.4 ps (total -18.0) -5.6 ps (total -13.9)
detailed route, DRC                     0                      0 (48 min, 30.8 GB)
routed, report port flops               -10.6 to +53.2 ps      -9.9 to +68.5 ps
routed, outside the 10 ps window        349 of 408             279 of 408
routed, insertion delay                 363.7 ps, 113 over     358.6 ps, 14 over
======================================  =====================  =====================

Global route figures are the stage's own (setup at SS / hold at FF after its repair). Routed
figures are on the flow's extraction (flow/eco_apply.tcl), read by scripts/clock_insertion and by
a scratch timing session that loads SS and FF as the ECO's tune step does; on the base database
that session gives -7.6 and -14.4 ps, the figures of the ECO round's own first reading.

On the routed trial the trunk is where it should be: clknet_3_2_0_clk has no M3 left (M4 39,
M5 48, M6 16 um) and clkbuf_3_2_1_clk's input comes at 178.9 ps (182.1 ps as built). The gain
stops there. clknet_3_2_1_clk now feeds five buffers over 202 um of wire (M5 90, M4 57, M6 55 um),
among them the slew copies clkbuf_split_47 and clkbuf_split_67 at y = 94 and 106 um, 43 to 55 um
north of their driver (cause 2). Its far sinks' inputs come at 232.3 to 237.7 ps (clkbuf_split_1
228.5 ps as built), so the report leaves below them are later than before: the latest report flop
(u_report.u_north.entry[186]) is at +68.5 ps. Insertion delay falls to 358.6 ps, with 14 clock
pins over the limit instead of 113 (the latest is now u_report.u_bank0_low.write_data[29]), and
fewer report flops stand outside the window, but setup at SS is 3.7 ps worse. Not kept as it is:
the gates' move helps only together with a fix of cause 2, which would feed a slew copy from a
tree net near its sinks, or keep the tree's clusters from spanning a branch's far side.

Not done
--------

Causes 2 and 3 are not addressed. The tree change is not in flow/ on main, and no ECO round,
view or sign-off run has seen it. The change, as a diff against flow/cts.tcl of main::

    diff --git a/flow/cts.tcl b/flow/cts.tcl
    index b0ef6cf..7778fce 100644
    --- a/flow/cts.tcl
    +++ b/flow/cts.tcl
    @@ -402,6 +402,65 @@ puts "cts: [llength $report_buffers] report port leaf buffers"
     # subtrees late. An early branch gets a delay buffer in front of it (about 18 ps at SS) in every round
     # that finds it early, so that no branch is left early, since early launch along a scan chain
     # is a hold miss at FF.
    +# Gates off the trunk
    +# The global router keeps a clock net on the clock layers (M4 to M6) only while no register clock
    +# pin is on it, and a gate's CLK counts as one. A gate moved up onto a trunk net therefore made the
    +# whole trunk a leaf: clknet_3_2_0_clk took 41 um of M3 down to clkbuf_3_2_1_clk, and that branch
    +# routed 9 ps later than estimated while the others came 5 to 13 ps earlier (runs/pd10_pointer_signoff.rst).
    +# Before each round, the gates on a net that also feeds buffers move to a copy of the net's
    +# driver beside them, fed from the same net, so no level is added; a copy left without loads goes.
    +set gate_copies {}
    +set gate_copy_count 0
    +proc separate_gates {} {
    +  global gate_copies tree_buffer
    +  set block [ord::get_db_block]
    +  set changes 0
    +  dict for {driver copy} $gate_copies {
    +    set output [[$copy findITerm Y] getNet]
    +    if {![llength [load_pins $output]]} {
    +      odb::dbInst_destroy $copy
    +      odb::dbNet_destroy $output
    +      dict unset gate_copies $driver
    +      incr changes
    +    }
    +  }
    +  foreach inst [$block getInsts] {
    +    if {[[$inst getMaster] getName] ne $tree_buffer || [$inst getName] eq "clkbuf_port"
    +        || [lsearch -exact [dict values $gate_copies] $inst] >= 0} {
    +      continue
    +    }
    +    set net [[$inst findITerm Y] getNet]
    +    if {$net eq "NULL"} {
    +      continue
    +    }
    +    set gates {}
    +    set buffers 0
    +    foreach iterm [load_pins $net] {
    +      if {[clock_buffer [$iterm getInst]]} {
    +        incr buffers
    +      } else {
    +        lappend gates $iterm
    +      }
    +    }
    +    if {!$buffers || ![llength $gates]} {
    +      continue
    +    }
    +    if {[dict exists $gate_copies $inst]} {
    +      set output [[[dict get $gate_copies $inst] findITerm Y] getNet]
    +      foreach gate $gates {
    +        $gate disconnect
    +        $gate connect $output
    +      }
    +    } else {
    +      set copy [insert_clock_buffer $gates [[$inst findITerm A] getNet] $tree_buffer \
    +        "clkbuf_gates_[incr ::gate_copy_count]"]
    +      dict set gate_copies $inst $copy
    +    }
    +    incr changes [llength $gates]
    +  }
    +  return $changes
    +}
    +
     set delay_buffer BUFx2_ASAP7_75t_L
     set delay_step 18.0
     set level_step 40.0
    @@ -409,6 +468,7 @@ set added 0
     set removed 0
     set moved {}
     for {set round 1} {$round <= 12} {incr round} {
    +  set separated [separate_gates]
       estimate_parasitics -placement
       sta::worst_slack_cmd max
     
    @@ -507,9 +567,9 @@ for {set round 1} {$round <= 12} {incr round} {
         }
         incr changed
       }
    -  puts [format "cts: balance round %d, mean flop arrival %.1f ps, worst branch offset %.1f ps (%s), %d changed" \
    -    $round $mean $worst $worst_key $changed]
    -  if {!$changed} {
    +  puts [format "cts: balance round %d, mean flop arrival %.1f ps, worst branch offset %.1f ps (%s), %d changed, %d gate pins off trunks" \
    +    $round $mean $worst $worst_key $changed $separated]
    +  if {!$changed && !$separated} {
         break
       }
     }
