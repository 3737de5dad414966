Gated branches built by the flow and copies within reach: a clock tree for the guard's netlist (release 1.1, unfinished)
=======================================================================================================================

runs/pd16_guard_tree_top.rst left release 1.1 waiting on the top of the clock tree: on the
netlist of the assertion guard (3a5cd0d), the tree step hung copies and moved branches on the
root's net until it spanned the macro (231.9 ps of slew by estimate). This record finds the two
causes, changes the tree step in four commits (769d1ca, 59e8bba, 4a027a7, a1dd6a9), judges ten
trials of it at the tree step, and follows one ``make signoff`` of a1dd6a9 as far as the session
let it run. That run is not the release run: it was started after its first stages had been
made by a stopped invocation of the previous commit (see below).

All runs are on a 15-core AMD EPYC host (Debian 13, glibc 2.41, OpenROAD 26Q2, Yosys 0.69,
signoff 1.6d), the host type of pd11, pd16 and the t2 trial. The trials ran flow/cts.tcl by hand
at 7 or 8 threads from the repaired placement of pd16's run 2 (the same netlist and placement
as HEAD's flow makes).

Two causes
----------

A probe that stopped the tree step right after the tree builder (clock_tree_synthesis) and
printed the tree level by level showed:

- The ungated tree is a sound trunk: the root at (46, 183) um, two buffers in series toward each
  quarter point (y = 158 and 112 south, 215 and 261 north), four third-level buffers at the
  quarter points and sixteen fourth-level buffers that drive the 168 leaves of 40 sinks.
- Each of the 53 clock gates got a tree of its own, two or three buffers deep, 401 buffers in
  all, even for a gate with two registers (3 buffers). The gates hang on leaf nets, six levels
  below the port, so their registers came 154 ps (u_givens' phase gates, 465 and 523 registers,
  three levels) after the rest. The balance then moved such gates up to four levels, onto nets
  whose pins were far from them.
- The long-net and slew splits copy a buffer to the far half of its loads and feed the copy from
  the nearest net at its driver's arrival. Where no such net is near, the copy hangs on its
  driver's own feed, and the long wire moves one level up; the next round finds that net long
  and does the same one level higher. In run 2 the root's net ended with seven such copies and
  one moved gate, from y = 44 to 296 um.

Changes
-------

- 769d1ca: each gate drives the leaf buffers of its sinks straight (40 sinks a leaf, split by
  position), with one middle level only above 8 leaves. A copy or a moved branch hangs only on a
  net with a placed pin (driver, tree builder's buffers, gated leaves) within a reach; a net with
  no feed in reach stays whole, and the step names it in its log.
- 59e8bba: gates within 15 um on one net share a feed buffer (BUFx12 for more than two gates).
  A gate's or SRAM's feed buffer may climb to any net but the port buffer's, three times, and
  then stands beside that net's nearest placed pin, so that the long wire lies on its own net,
  which has a few pins at one place. Copies never take the root's net. A report port leaf that
  stays late with no delay buffer in front rises once to the net above its feed.
- 4a027a7: the gates' sinks are taken off their outputs before the tree builder runs and hung on
  the new leaves after it, since trial F, which built the tree builder's gated buffers and
  removed them by odb, crashed in repair_design (signal 11 in RepairDesign::repairDriver, on a
  pin that was gone). Reach 80 um; the middle level above 8 leaves again.
- a1dd6a9: a gate stands at its sinks' centre before its leaves are hung. The tree builder had
  moved each gate there when it built the gate's branch; with the sinks off the gate, one gate
  stayed 90 um from its sinks (trial F8).

Trials at the tree step
-----------------------

The step's own figures at SS on its estimate: the worst branch offset from the mean flop arrival
at the end of the balance, and the report port flops about the mean after the leaf tuning
before repair (on a fresh estimate). The flow before these changes (pd16's run 2) had 31.5 ps
and -21.5 to +28.8 ps with 41 outside at the same point, and -12.5 to +25.8 ps with 200 outside
after its repair.

=====================================================  =====  =============================  ======================================
Trial                                                  mean   worst branch at the end        report port flops before repair
=====================================================  =====  =============================  ======================================
F: gated trees rebuilt, reach 40 um, a feed each gate  280.8  76.1 ps (clkbuf_gate_51)       -24.6 to +65.7 ps, 268 outside; crashed
                                                                                             in repair_design
F2: F, gates share feeds, feeds move beside far nets   275.7  26.4 ps (clkbuf_gate_5)        -18.6 to +71.2 ps, 267 outside
F3: F2, the nets left whole named                      same   same                           the south edge's report flops 70 ps late
                                                                                             below clknet_4_5_0_clk, left whole
F4: reach 60 um, no copy on the root's net             278.7  38.4 ps (clkbuf_gate_16)       -11.3 to +40.2 ps, 334 outside
F5: F4 at 80 um                                        281.2  47.4 ps (clkbuf_gate_4)        -18.3 to +14.6 ps, 20 outside
F6: F4, up to 16 leaves on a gate, feeds climb three   283.2  104.4 ps (clkbuf_gate_4;       stopped
times, report leaves rise                                     240.4 ps in round 1)
F7: F6 at 80 um                                        --     --                             stopped before the balance
F8: sinks off the gates while the tree builder runs    303.4  132.6 ps (clkbuf_gate_6)       -18.6 to +21.3 ps, 79 outside
F9: a1dd6a9 at 60 um                                   284.5  20.2 ps (clkbuf_gate_7)        -33.2 to +65.4 ps, 260 outside
a1dd6a9 under make (80 um, 8 threads)                  283.9  19.7 ps (clkbuf_gate_5)        -15.6 to +5.0 ps, 6 outside
=====================================================  =====  =============================  ======================================

What the trials showed, each read from the step's log or from a probe of its database:

- F: the reach alone leaves the far gates (u_align's sixteen held gates at y = 313 to 330 um)
  without a net early enough in reach.
- F3: at 40 um, nine nets of the third and fourth levels stay whole. The report port flops at the
  south edge (y = 0 to 8 um) hung on one of them, 100 um of wire below its driver, 70 ps late.
- F6: with up to 16 leaves straight on a gate, the largest gate's output net came 240 ps late and
  its leaves took 118 slew copies.
- F8: with its sinks off it, the tree builder no longer moved u_givens' phase gate 2 from
  (32, 16) um to its sinks' centre (54, 100) um, and its branch was 240 ps late.
- F9: at 60 um the report leaves of the south edge rose onto clknet_3_2_0_clk, 90 um above them,
  and came 63 to 65 ps late. At 80 um (the run below) the same step ends within 7.5 ps. The rise
  is therefore kept only with the 80 um reach, and the comparison rests on these two runs.

The run of a1dd6a9
------------------

``make signoff`` in a clean work tree of a1dd6a9, at the Makefile's threads. Its synthesis,
floorplan, placement and repair were made at 18:06 to 18:18 UTC by an invocation on 4a027a7,
which was stopped in the tree step; the invocation on a1dd6a9 started at 18:26 and found those
stages current by the content of their inputs. The netlist is HEAD's (86,000 logic cells).

======================================  ================================================
Stage (start, UTC)                      figures
======================================  ================================================
tree (18:26, 34 min)                    setup +0.4 ps SS, hold +12.0 ps FF; report port flops
                                        -24.5 to +5.8 ps about the mean 283.0 ps, 24 outside 10 ps;
                                        worst clock pin slew 95.6 ps by estimate (208.7 ps on
                                        routed wire figures), on clknet_1_1_0_clk
global route (19:00, 38 min)            before repair -87.0 ps SS, hold -45.5 ps FF; after repair
                                        -12.4 ps SS (total -44.0 ps), hold -6.9 ps FF (total -25.9 ps)
detailed route (19:38, 32 min)          0 routing violations; on the flow's extraction -15.1 ps SS (total
                                        -32.5 ps), hold -3.9 ps SS and -9.6 ps FF (total -54.7 ps)
ECO round 1 (20:10, 66 min)             repair +12.6 ps SS, hold +16.0 ps FF by estimate, 2,313 cells
                                        added, 4,575 nets touched; route stopped twice on DRT-1231
                                        (scan input pins, e.g. u_align.phasor_im_q[9] SI) and was clean
                                        at the third attempt (about 20 min each); rerouted and extracted
                                        +1.2 ps SS, hold -9.7 ps FF (total -28.7 ps); register clock slew
                                        54.5 ps at TT by its estimate; worst report leaf 27.5 ps from the
                                        mean 272.0 ps
ECO round 2 (21:16, 28 min)             51 cells added, 128 nets touched; route clean at the first
                                        attempt; rerouted and extracted +3.8 ps SS, hold +3.2 ps FF;
                                        register clock slew 49.0 ps at TT; worst report leaf 27.8 ps
                                        from the mean 272.1 ps
finish and views (21:44, 10 min)        GDS, views at SS, TT and FF; liberty_match passes with its
                                        self-test
sign-off steps (21:48)                  below
======================================  ================================================

scripts/clock_insertion on the routed database and the first ECO round's extraction of it
(eco_before.spef, SS): flops 232.5 to 356.5 ps, mean 272.6 ps; 12 clock pins over the 350 ps
limit, all of them registers of u_report (u_report.u_mid.entry[188] latest); report port flops
-20.8 to +40.5 ps about the mean, 126 of 408 outside the 10 ps window. The check fails on both;
the ECO rounds come after this point. t2 had -17.9 to +51.3 ps and 352.8 ps at the same
point. The ECO round splits the eight clock nets over its slew target (worst register clock
slew 84.3 ps at TT by its estimate) and retunes the report leaves.

After the first round (its routed database and extraction, eco_after.spef): flops 232.4 to
346.4 ps, mean 272.0 ps, so the insertion delay is within the 350 ps limit; report port flops
-14.3 to +34.2 ps about the mean, 256 of 408 outside the window (pd11's signed-off build: -11.6
to +51.7 ps, 243 outside). The R5 window stays missed.

For comparison on the same host type: t2 (the old netlist) had setup -3.1 ps and report flops
-12.6 to +4.9 ps with 20 outside at the tree step, 64.0 ps of worst clock slew, and -109.9 ps
before and -24.5 ps / -1.8 ps after the global route's repair; pd16's run 2 had -220.2 ps SS and
-125.1 ps hold FF before that repair. The tree step shared the machine with trial F9 (7 threads)
for its first 20 minutes and the global route with a CI dry run pinned to 7 cores, so their
times are not those of a run alone.

The top of the tree after the step (flow/tree_top.tcl, flow/tree_top_picture.py):

.. image:: pd17_tree_top.png

The port buffer's net red, the root's net blue (four loads, from y = 133 to 215 um), the nets of
the buffers that the root drives green. clknet_1_0_0_clk now carries nine loads from y = 63 to
162 um: the feeds of the gates that climbed to it and stand beside its pins, and copies.

Sign-off on that build
----------------------

The macro's ``signoff run signoff/cbf.toml -j 6`` under make: SIGNOFF FAIL, 29 checks passed,
failed ``rebuilt`` only, because the committed views were pd11's (1,272 to 1,435 Liberty entries
differed at each corner; the LEF and pin map were equal). Its figures:

- setup +3.8 ps at SS (slot_beat[0] to u_align.reference_difference_q[0][15]), hold +3.2 ps at
  FF (u_report.u_mid.entry[174] to entry[78] SI, in both modes), outputs +40.4 ps at SS
  (rpt_n_ready); the 5 ps margin aimed at is missed at both;
- port register skew 29.5 ps (pd11: 51.7 ps), clock skew 114.0 ps, clock slew 49.0 ps;
- static IR drop 1.41% VDD (at u_align.u_h1's SRAM clock buffer), 1.39% VSS;
- gatesim 24 of 24, with the bench's reset run going on into the scan shift mode; rtl, equiv,
  drc, lvs, routing, electrical and mutants pass.

The own checks (``make checks``, each with its self-test): check_floorplan, vt_mix (17.2% SLVT),
m7_shapes, scan_shift (8 chains of 1,326 or 1,327 flops) and reset_four_state pass;
clock_insertion fails on the R5 window only: flops 232.7 to 346.7 ps, mean 272.1 ps, report port
flops -8.7 to +27.8 ps about it, 212 of 408 outside 10 ps.

The recipe of ``make signoff`` then ended: under the shell's ``-e``, the macro's failing step left
its shell before writing its exit code, and the next ``wait`` ended the recipe, so the column's
sign-off and flat timing did not start (fixed in d890bc2). The views of this build were
committed (e6a0bfc), and in a work tree of that commit on the same build folder:

- ``signoff run signoff/cbf.toml -j 4``: started at 22:17 on the same build, had passed 25 checks, `rebuilt` among them, and had not ended when this was written;
- ``signoff run signoff/cbf_column.toml -j 8 --out build/signoff/cbf_column``: its slack check is OPEN on the two 'tool:' rows as before (-452.3 ps output setup and -330.8 ps hold at SS), 25 other checks passed, and its drc and levels checks had not ended when this was written;
- ``make flat-timing``: scripts/flat_timing passes in func mode at SS and FF (setup +3.8 ps at SS, hold +3.2 ps at FF, joints at least +57.8 ps of setup) and finds every slack positive in the shift mode (hold +28.5 ps at SS and +6.0 ps at FF), but fails there: only 18 of the 24 scan_out ports are timed inside their own link. That miss is not yet explained; the script's self-test had not ended.

Not run
-------

A ``make signoff`` from an empty folder in one invocation, which release 1.1 needs; no tag was
made. The bench's shift test is not in the column's bench. The margins of 5 ps, the R5 window and
the column's 'tool:' slack rows stay open.
