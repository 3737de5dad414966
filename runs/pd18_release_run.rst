Release 1.1: a threshold trim round, flat timing of the shift mode, and make signoff from an empty folder
=========================================================================================================

runs/pd17_tree_rebuild.rst built the guard's netlist (86,000 logic cells) with the rebuilt tree
top and signed the macro off but for two margins: setup +3.8 ps at SS and hold +3.2 ps at FF on
sign-off's extraction, against the 5 ps aimed at. Its column flat timing failed in the shift
mode: only 18 of the 24 scan_out ports were timed. This record finds both causes, changes the
flow (cbadb5d, 65b5188) and follows one ``make signoff`` of 65b5188 from an empty build folder,
the release run of 1.1.

All runs are on a 15-core AMD EPYC host (Debian 13, glibc 2.41, OpenROAD 26Q2, Yosys 0.69,
KLayout 0.30.8, signoff 1.6d), the host type of pd11, pd16 and pd17.

The margins lost in the last route
----------------------------------

The second rerouting ECO round of the a1dd6a9 build repaired to +8.3 ps setup at SS and +10.0 ps
hold at FF on its estimate (its margins are 8 and 10 ps), and came out at +3.8 and +3.2 ps once
rerouted and extracted; sign-off's extraction gave the same two figures. The round estimates
the wires of the nets it touches, and its route moves neighbours too. The worst paths read in
sign-off's reports:

- Setup at SS: slot_beat[0] to u_align.reference_difference_q[0][15], +3.8 ps, through two RVT
  cells (AO21x1, OA211x2) among SLVT ones.
- Hold at FF: u_report.u_mid.entry[174] to entry[78] (SI), +3.2 ps, a scan hop between two
  gated branches of the report's middle slice (capture clock 51 ps after launch). Its two hold
  buffers (BUFx2) are already RVT, the slowest flavour.

Another rerouting round would again lose margin in its own route. A threshold swap keeps a
cell's outline and pins, so it needs no wiring and the extraction stays exact.

Change (cbadb5d): a third ECO round, flow/eco_trim.sh with flow/eco_trim.tcl, on the second
round's database and extraction, one corner a session (with SS and FF loaded together, swaps
once stopped the timer on an assertion):

1. hold, FF: the data cells of every hold path below 8 ps go one flavour slower (SLVT to LVT,
   LVT to RVT); a path whose cells are all RVT slows its launching register instead. The cells
   of hold paths below 18 ps are kept from SLVT.
2. setup, SS: a slowed cell whose setup slack falls below 8 ps goes back and is not slowed again;
   then the data cells of setup paths below 8 ps take SLVT.
3. hold and setup once more, a report at each corner, and the swaps written onto the routed
   database.

Trial on a copy of the a1dd6a9 build's eco2.odb and its extraction (12.5 min, one thread):

=============  ======================================================================
step           result
=============  ======================================================================
hold, FF       7 endpoints below 8 ps; 7 launching registers (SDFHx1) LVT to RVT;
               hold +3.2 to +9.3 ps; 2,325 cells kept from SLVT
setup, SS      no slowed cell back; 3 endpoints below 8 ps, 20 cells to SLVT; setup
               +3.8 to +11.1 ps
second pass    nothing more to do
report         SS +11.1 ps setup, +14.8 ps hold; FF +170.3 ps setup, +9.3 ps hold; no
               slew, capacitance or fanout violation at either
=============  ======================================================================

The first trial found no setup cell to speed: flow/eco_trim.tcl had read the path's pins as if
in path order and dropped the data cells at the launching register, which the path lists last.
It now takes the launching register wherever it stands.

The shift mode's scan_out ports in flat timing
----------------------------------------------

scripts/flat_timing found every scan_in port timed in its own link and 18 of the 24 scan_out
ports. A probe session of the shift mode at SS (the script with a print of each scan_out port's
paths) showed no path at all to scan_out[4] and [7] of each link (column ports 4, 7, 12, 15, 20
and 23), and a path from its own link to each of the other 18. signoff times those ports (its
shift-mode slack reports scan_out[7] from
u_align.g_held[0].word_q[50]). Its copies of the kit's sequential views differ from the kit's
in ten lines: on each clock gate's GCLK arc the condition ``when : "(ENA) + (!ENA * SE)"`` is
taken out. With that condition, OpenSTA passes no clock edge through a gate whose SE is held at
1, so in the shift mode every register behind a clock gate was untimed, and the two chains that
end on such a register had no path to their scan_out.

Change (cbadb5d): each flat timing session reads copies of the sequential views, in its own work
folder, without that condition on the clock arc (the gates' power and pulse width groups keep
theirs). A view with other than ten such arcs stops the run.

On the a1dd6a9 build's sign-off outputs (func and shift at SS and FF): PASS, every scan port
timed in its own link. The shift mode's worst hold is now +3.2 ps at FF, the macro's own worst
path (u_report.u_mid.entry[174] to entry[78] SI), which had been untimed; before, it was +6.0 ps.
The self-test passes on the same outputs: a damaged joint fails setup and hold in func mode
(-382.1 and -548.2 ps) and a damaged scan clock fails the inputs' hold in the shift mode
(-843.3 ps).

The views' stamps
-----------------

``make views`` on a copy of the a1dd6a9 build took the views' stamps on the old final database
before the same make rebuilt it from the trim round, so the Liberty views stayed old. The views'
stamps and the pin map now wait for the GDS (order-only). ``make signoff`` was not affected: it
makes the layout before it calls make for the views.

Views made ahead of the release run
-----------------------------------

The views that a release run must make are committed before it, so that its ``rebuilt`` check
can pass in the same run. On the copy of the a1dd6a9 build, cbadb5d's flow redid only the trim
round, finish and the views; every earlier stage's stamp matched its inputs' content. The three
Liberty views changed in 4 to 6 lines each, the LEF and the pin map not at all; they are in
65b5188.

Sign-off of that copy at 65b5188 (``signoff run signoff/cbf.toml -j 5``, 01:17 to 01:58 UTC):
SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and faults not applicable), rebuilt 5 of
5; setup +11.1 ps at SS, hold +9.3 ps at FF, port register skew 29.5 ps, clock slew 49.0 ps, IR
1.41%. Its own checks (``make checks``) gave the figures of pd17's build: insertion 346.7 ps,
report port flops -8.7 to +27.8 ps, 212 of 408 outside R5's window. Its column was built
(``make column-final``, exit 0). The column's sign-off had passed 24 checks, with slack OPEN on
the two 'tool:' rows only (-452.3 ps output setup and -330.8 ps hold at SS, as on pd17's build),
when it was stopped at 03:01 before drc and levels, to leave the cores to the release run.

The release run
---------------

``make signoff`` in a clean work tree of 65b5188 with an empty build folder (a link to a new
folder), one invocation at the Makefile's threads, started at 01:14:40 UTC and ended at 07:00:33
(5 h 46 min). During the tree step and the global route, other jobs shared the host: the CI dry
run of 65b5188 (pinned to 6 cores) and the column build, column sign-off and own checks of the
preview copy above (4 cores); the column sign-off was stopped at 03:01. Those two stages took 40
and 51 minutes against 34 and 38 in pd17's run; the first two ECO rounds, with nothing else
running, took 80 and 35 minutes against 66 and 28.

======================================  ================================================
Stage (end, UTC, minutes)               figures
======================================  ================================================
synthesis (01:17:35, 2.9)               90,256 cells before layout (synth_cells)
floorplan (01:19:46, 2.2)               scan flops swapped, grid with 2,546 M6 to M8 stacks
placement (01:25:54, 6.1)               -542.8 ps before repair; 8 chains of 1,326 or 1,327
repair (01:28:55, 3.0)                  -50.7 ps, total -145.0 ps
tree (02:08:51, 39.9)                   setup +0.4 ps SS, hold +12.0 ps FF; report port flops
                                        -24.5 to +5.8 ps about the mean 283.0 ps, 24 outside;
                                        worst clock pin slew 95.6 ps by estimate
global route (03:00:05, 51.2)           before repair -87.0 ps SS, hold -45.5 ps FF; after -12.4 ps
                                        SS, hold -6.9 ps FF; no overflow
detailed route (03:32:33, 32.5)         0 violations
ECO round 1 (04:52:35, 80.0)            repair +12.6 ps SS, hold +16.0 ps FF by estimate, 2,313
                                        cells added, 4,575 nets touched; route stopped on DRT-1231
                                        at the start of its third iteration twice (1 and 2 wires
                                        removed) and was clean at the third attempt (attempts
                                        ended 04:00, 04:21, 04:45); extracted +1.2 ps SS, hold
                                        -9.7 ps FF; report leaves 27.5 ps from the mean at worst
ECO round 2 (05:27:14, 34.7)            51 cells added, 128 nets touched; route clean at the first
                                        attempt; extracted +3.8 ps SS, hold +3.2 ps FF; clock slew
                                        49.0 ps at TT
trim round (05:37:10, 9.9)              the same 27 swaps as the trial; +11.1 ps SS, hold +9.3 ps FF
finish (05:38:08, 1.0)                  GDS
views and sign-off steps                below
======================================  ================================================

Every stage repeated pd17's run of a1dd6a9 (the same HEAD netlist and flow up to the second ECO
round): the synthesized netlist, the placed and repaired DEFs and the floorplan, placement,
repair, tree, detailed route and both ECO databases are equal byte for byte; the global route
database differs in its bytes but the detailed route made from it does not. The trim round made
the same swaps as on the copy, and eco3.odb, final.odb and the final netlist are equal to the
copy's. On this host, therefore, the first ECO round repeats exactly, and so does every stage's
result, the global route database's bytes aside.

The sign-off steps
------------------

The three views were written side by side (``make -j3 views``) and ``rebuilt`` passed in the
same run: the committed views are the ones it built. The steps, each with its exit code and
minutes from the recipe's own log (build/signoff/logs):

===============  ====  =======  ==================================================
step             exit  minutes  what
===============  ====  =======  ==================================================
views-check      0     6        liberty_match and its self-test
column-final     0     7        the column from these views to GDS, 4 threads
cbf              0     34       the macro's sign-off, -j 6
checks           2     51       the own checks; clock_insertion fails on R5 alone
cbf_column       0     37       the column's sign-off, -j 10, after cbf and column-final
flat-timing      0     7        flat timing and its self-test
===============  ====  =======  ==================================================

``make signoff`` ended with exit 1 (the checks step), at 07:00:33 UTC.

Macro sign-off (``signoff run signoff/cbf.toml -j 6``): SIGNOFF PASS, 30 checks passed (frozen,
antenna, levels and faults not applicable). Every item and figure equals the sign-off of the
copy above, but for the time of a simulation. Setup +11.1 ps at SS (u_givens.u_atan_late.
dividend_2[11] to ratio_3[14]), outputs +40.4 ps (rpt_n_ready); hold +9.3 ps at FF
(u_report.u_mid.entry[101] to entry[5], a scan input), +13.9 ps at TT, +14.8 ps at SS; port
register skew 29.5 ps at SS, 26.3 ps at TT, 26.2 ps at FF; clock slew 49.0 ps at TT; signal slew
284 ps at SS; IR drop 1.41% VDD, 1.39% VSS; 85,990 cells; 582,000 um of wire; 99.0 mW at TT;
gatesim 24 of 24 with the shift test; mutants 27 of 30 and 19 of 20.

Column sign-off (``signoff run signoff/cbf_column.toml -j 10``, on the column that
``make column-final`` built from these views): SIGNOFF OPEN, 29 checks passed (frozen, antenna,
rebuilt and faults not applicable) and slack open on the two 'tool:' rows only: output setup
-452.3 ps and hold -330.8 ps at SS, the figures of pd17's build, so signoff 1.6d still counts the
column's port budgets from its clk pin (the pending rows, tried again here). levels
passes on the macro's SIGNOFF PASS; IR drop 0.357% VDD and 0.347% VSS at the column's clock root
with 297.3 mW for the column at TT; drc passes on the 247 windows it drew; the column's bench
mutants 29 of 30 and 18 of 20 (1 proved equivalent).

Flat timing (``make flat-timing``, both levels' sign-off outputs, func and shift at SS and FF):
PASS.

=========  ===================  ===================  ===================  ===================
mode       joints, setup at SS  joints, hold at FF   inputs (SS / FF)     outputs, setup SS
=========  ===================  ===================  ===================  ===================
func       +57.8 ps             +95.2 ps             +17.8 / +11.9 ps     +3.8 ps
shift      +9,016.2 ps          +95.2 ps             +6,707.7 / +11.9 ps  +6,703.0 ps
=========  ===================  ===================  ===================  ===================

Inputs give setup at SS and hold at FF. Every scan_in and scan_out port is timed inside its own
link in both modes. The worst of all paths: setup +3.8 ps at SS in func (a column output, through
the column's port buffer), hold +9.2 ps at FF in both modes. The self-test passes: a damaged joint fails setup and hold in func mode (-382.1 and -548.2 ps) and a damaged scan clock fails the inputs' hold in the shift mode (-843.3 ps).

Own checks (``make checks``): every check and self-test passes but clock_insertion's R5 window:
insertion 346.7 ps (flops 232.7 to 346.7 ps, mean 272.1 ps), report port flops -8.7 to
+27.8 ps about the mean, 212 of 408 outside 10 ps. Utilization 54.0% placed and 57.4% final,
SLVT 17.2%, 2,546 M7 pads, 8 chains of 1,326 or 1,327 flops shifting on the final netlist, no
unknown control output after each reset. liberty_match (``make views-check``): every arc within
0.5 ps at SS, TT and FF.

What the release run meets
--------------------------

- ``cbf``: SIGNOFF PASS in both modes; port register skew 29.5 ps at SS (47 ps aimed at); setup
  +11.1 ps at SS and hold +9.3 ps at FF (5 ps aimed at); insertion 346.7 ps (350 ps at most).
- ``cbf_column``: SIGNOFF OPEN on its two 'tool:' slack rows alone, rebuilt on the new macro;
  flat timing passes every joint, input and output in both modes.
- Own scripts: all pass but R5 (212 of 408 outside, as on pd17's build; pd11's build had 243
  of 408), which stays in signoff/pending.
- Views committed equal to the built ones: ``rebuilt`` passes in the run itself.
- Run time: 5 h 46 min from an empty folder, over the 5 hours asked for. The stages up to the GDS
  took 4 h 23 min, of which the ECO rounds 2 h 5 min (80, 35 and 10); the sign-off steps took
  82 min. Two stages were slowed by other jobs (above), and the first ECO round's route
  ran three times (DRT-1231). The sign-off steps' longest chain is the macro's sign-off (34 min),
  then the column's (38 min, its drc over 247 windows most of it), then flat timing.
- Since the run took longer than 5 hours, 65b5188 is not tagged ``v1.1``; the README names it
  the release 1.1 candidate. From the stage times of this run and of pd17's, a run alone on the
  host would take 4 h 50 min to 5 h 26 min. ``signoff run --release`` was not run: the column is
  not signed off.
