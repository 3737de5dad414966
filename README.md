# Bontebok-CBF

Bontebok-CBF is the compressed-beamforming smoother of a Wi-Fi 7 station SoC, hardened as an
arrayable ASAP7 macro (`cbf`) for 960 MHz. For every grouped tone it aligns the phase of each
column of the 4x2 steering matrix to the chain's previous tone, smooths the columns over three
tones, compresses the result into the ten Givens angles of the 802.11 compressed feedback,
stores one sounding of angle words in four SRAM banks and reads them out onto a 96-bit report
bus that runs north to south through the three abutted instances of the column (`cbf_column`).


The specification is [doc/specification.rst](doc/specification.rst), what is seen at the ports
[doc/interface.rst](doc/interface.rst), and the review of the plan and of the implementation
changes [doc/design_review.rst](doc/design_review.rst). Run records and the table of runs are in
[runs/](runs/README.rst).

**Status: the macro is signed off; the column is not.** The figures below come from the build
of runs/pd11_late_branch.rst, made from commit 41ccd23 of this repository (the RTL with the
report pointer copies of runs/rtl_freeze.rst, and four rerouting ECO rounds). A `make signoff`
of the same build files from an empty build folder (runs/pd12_clean_rebuild.rst, finished on
commit ff076e4 after a session break) rebuilt every database, netlist and view equal to that
build's (the GDS files differ only in their header dates), and its sign-off gave the same
verdicts and figures. Commits after 41ccd23 add the committed views and signoff/pending of that
build, documents, scripts/mutant_proofs, and flow/net_picture.py and flow/ir_picture.py with its
make target `ir-picture` (pictures for run records), none of which the build reads. Release 1.0
(tag `v1.0`, commit b2125b1, runs/pd7_release.rst) is the previous signed-off macro. The macro
`cbf` ends `signoff` in both modes (func and shift) with SIGNOFF PASS, 30 checks passing. The column
`cbf_column` ends SIGNOFF OPEN with 29 checks passing and only its port slack open, a 'tool:' row
with scripts/flat_timing standing in, which passed in func mode at SS and FF (the shift mode
was not timed then). The report port flops still miss the 10 ps
window of the design review's finding R5, an own check that sign-off does not make, so
`make signoff` exits 1. Every open item stands in [signoff/pending](signoff/pending) with its
figure, and `signoff run --release` was not run because the column is not signed off.

**HEAD's RTL and flow are not signed off, and release 1.1 is not made.** Since 3a5cd0d the RTL's
assertions are off in the scan shift mode and until the next link reset (rtl/cbf_check_guard.sv).
Only assertions read that guard, but synthesis maps the logic differently: 86,000 logic cells
against 85,535, the same flops and clock gates (runs/pd16_guard_tree_top.rst). The figures
below are of pd11's netlist, made from the RTL before the guard; the committed views are, since
e6a0bfc, those of the build of a1dd6a9 below, not of a released build (pd11's are in the tree at
41ccd23). On HEAD's
netlist the tree step of 964b86d built a slow top of the clock tree (the root's net at 232 ps
of slew by estimate). Since a1dd6a9 the tree step builds the clock gates' branches itself, one level of leaves below
each gate, and hangs copies and moved branches only on nets within 80 um
(runs/pd17_tree_rebuild.rst). One `make signoff` of a1dd6a9 built HEAD's netlist to GDS and
views in 3 h 40 min from synthesis, on stages of which the first four had been made by a
stopped invocation, so it is not the uninterrupted run from an empty folder that release 1.1
needs. Sign-off of the macro on that build passed 29 checks and failed only `rebuilt`, since the
committed views were then pd11's: setup +3.8 ps at SS and hold +3.2 ps at FF (short of the 5 ps
margin aimed at), port register skew 29.5 ps, clock slew 49.0 ps, IR drop 1.41%, gatesim 24 of
24 with the bench's shift test. Its views are committed since e6a0bfc, and `rebuilt` then passes
on the same build (a full macro sign-off after the views commit started at 22:17 on the same build, had passed 25 checks, `rebuilt` among them, and had not ended when this was written). The own checks on that build pass but for the R5 window (report
port flops -8.7 to +27.8 ps about the mean of 272.1 ps, 212 of 408 outside) and the insertion
delay is 346.7 ps. The recipe stopped after the macro's failed sign-off (fixed in d890bc2), so
the column's sign-off ran by hand on the same build: its slack check is OPEN on the two 'tool:' rows as before (-452.3 ps output setup and -330.8 ps hold at SS), 25 other checks passed, and its drc and levels checks had not ended when this was written. scripts/flat_timing passes in func mode at SS and FF (setup +3.8 ps at SS, hold +3.2 ps at FF, joints at least +57.8 ps of setup) and finds every slack positive in the shift mode (hold +28.5 ps at SS and +6.0 ps at FF), but fails there: only 18 of the 24 scan_out ports are timed inside their own link. That miss is not yet explained; the script's self-test had not ended.
These figures are not yet in the table below, which stays with pd11's build. The flow changes after fb7c240 (two ECO rounds, one timing order, routes at 14
threads, the sign-off steps side by side, glibc's generic math paths) are recorded in
runs/pd14_release_prep.rst and runs/pd15_release_run.rst, where they repeated the t2 trial
exactly on an Intel Xeon host up to the first ECO round. The signed-off macro above is rebuilt
by `make signoff` at fb7c240. The pd11 build ran on a 15-core AMD EPYC host (Debian 13, glibc
2.41, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, signoff 1.6d).

![Routed and filled cbf, north up: cells grey, SRAMs blue, pins red](runs/cbf_final.png)

## Targets and results

Figures are from the build named above (8 threads for the macro and 4 for the column), recorded
in runs/signoff.csv by `signoff run --record` at both levels. Timing is at SS for setup and FF for hold, with 5% derates (10% on the SRAMs) and 30 ps
of uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, extracted (960 MHz) | 0 ps or better | +9.1 ps (u_givens.row_energy[25]); outputs +43.6 ps (rpt_n_ready) | `signoff` (slack) |
| hold, extracted | 0 ps or better | +10.1 ps at FF (scan_in[2] into u_givens.energy[7]), +18.7 ps at TT, +32.0 ps at SS | `signoff` (slack) |
| clock insertion delay at SS | 350 ps at most | 340.1 ps (flops 242.6 to 340.1, mean 282.4) on the extracted view | scripts/clock_insertion |
| report port flops about the mean arrival (R5) | within 10 ps | -11.6 to +51.7 ps, 243 of 408 outside (release 1.0: -15.8 to +25.5, 291 of 395) | scripts/clock_insertion |
| port register skew (sign-off's bar, 5% of the period) | 52.1 ps | 51.7 ps at SS, 45.7 at TT, 42.4 at FF (release 1.0: 31.2 at SS) | `signoff` (clocks) |
| clock slew | 60 ps | 49.1 ps at TT, no pin over | `signoff` (clocks) |
| signal slew | 320 ps | 288 ps worst at SS, no pin over | `signoff` (electrical) |
| static IR drop, feed points 45.9 um apart on M9 (R4) | 1.5% a rail | 1.40% VDD (u_align.u_h1), 1.22% VSS | `signoff` (ir), runs/pd5_causes.rst |
| RTL against the final netlist, register by register | pass | pass (9,877 of 10,778 next states proved, the rest on 64 random runs of 20,000 cycles without a difference) | `signoff` (rtl) |
| signals on M1 to M6, M7 only stack pads (R10) | pass | pass, 2,546 pads in 19 columns in the database and the GDS | scripts/m7_shapes |
| routing | no violation | 0 after each ECO round's detailed route; sign-off's rule check passes | `make eco`, `signoff` (routing) |
| DRC, LVS | clean | pass | `signoff` (drc, lvs) |
| throughput, `bench_cycles_per_tone` | 8 at most | 7.988 at LANES = 1 | `signoff` (bench) |
| report bus north pin to south pin, `bench_rpt_latency` | 4 cycles at most | 3 | `signoff` (bench) |
| testbench, bit-exact against the model, RTL and final netlist | all pass | all pass | `signoff` (bench, gatesim) |
| mutants caught | 85% of 30, 70% of 20 in control | macro 27 of 30 and 19 of 20 (1 and 2 proved equivalent); the column's bench 29 of 30 and 18 of 20 | `signoff` (mutants) |
| coverage of lines and branches | 90% | pass, with two reasoned exclusions | `signoff` (coverage), also in CI |
| cells (buffers and ties apart) | 150,000 size check | 85,525 | `signoff` (size) |
| outline and utilization | 4:1 in 33,709 um2, 53% at the start | 91.80 x 367.20 um; 53.9% placed, 57.0% final | scripts/check_floorplan |
| pins | none on the east edge, rpt_s matching rpt_n | pass | scripts/check_floorplan |
| SLVT share of cells | 32% at most | 18.3% final | scripts/vt_mix |
| scan | eight chains of equal length, shift through each | 8 chains of 1,326 or 1,327 flops, shift passes on the final netlist | scripts/scan_shift |
| control outputs known after each reset | no X | pass (Icarus, four-state) | scripts/reset_four_state |
| Liberty views against the layout, earliest and latest arcs | within 5 ps | every arc within 0.5 ps at SS, TT and FF | scripts/liberty_match |
| column: three abutted links, joints without wire | pass | 196 joints closed by abutment; routing, LVS, DRC, IR and levels pass | `make column-final`, `signoff` on cbf_column (runs/pd11_late_branch.rst) |
| column: static IR drop of its own grid | 0.5% a rail | 0.357% VDD, 0.347% VSS with each link's 98.6 mW drawn at its feed points (was 3.06% with it lumped at the links' edges) | `signoff` on cbf_column (ir), runs/pd7_column_ir.rst |
| column: flat timing across the joints and ports | 0 ps or better | func mode at SS and FF: pass, joints setup +113.1 ps at SS, hold +102.1 ps at FF; inputs +20.6 ps setup, +3.0 ps hold; outputs +6.9 ps setup. The shift mode was not timed on this build | scripts/flat_timing (runs/pd11_late_branch.rst) |

## Closed

- Specification, interface and review table, with the reference model in `model/` bit-exact
  against the RTL on every bench run, at the macro and at the column.
- Full-size RTL of all five units with the ten SRAMs (LANES = 1), and the column of three links.
- Testbenches, mutants and coverage in `signoff`. CI runs the function checks (lock, design,
  bench, mutants, coverage) of both levels, the flow to placement and `--early` at both levels.
  The macro's reset run goes on into the scan shift mode in mid-traffic with the RTL's assertions
  on, and checks the sounding after the resets bit-exactly. The assertions are off from each edge
  with scan_en high until the next link reset (rtl/cbf_check_guard.sv).
  No surviving mutant can change an output: the macro's four are proved equal to the design by
  scripts/mutant_proofs (Yosys and ABC, with a self-test of wrong mutations). The same script
  proves all three of the column's with no unchecked assumption. Each of those proofs assumes
  something about the rest of the link, and further proofs show it: phasor_repeat for the
  aligner's phasor load, merge_quiet for the merge's local_ready, and bank_issue, bank_path and
  bank_reads for the bank enable. The last three prove that chain 3 writes every word of bank 3
  last before it is read, in steps over the decoder (4 s), the pipeline to the banks (49 s) and
  the link (148 s), in the full run of 1,678 s (exit 0, the column verification section).
- The macro from RTL to GDS in the frozen outline, SIGNOFF PASS in both modes: scan, designed
  clock tree, a grid with straps of both nets over the SRAMs, routing on M2 to M6, four rerouting
  ECO rounds on the routed database (runs/pd6_eco.rst to runs/pd11_late_branch.rst), fill and GDS.
  Setup and hold slack is at least 9.1 ps at every corner on sign-off's extraction, above the
  5 ps margin aimed at.
- Hand-off views by `make views`: LEF with the M7 pads as obstructions, Liberty at SS, TT and FF
  each from its own session with earliest and latest clock-to-output arcs, pin map, netlist, SPEF,
  SDC and GDS. The LEF, the Liberty views and the pin map are committed under `views/`; those
  committed now are the build of a1dd6a9's (see the status above), and sign-off's `rebuilt`
  check shows them equal to that build's.
- Integration notes for the chip team in [doc/integration.rst](doc/integration.rst).
- The column rebuilt on the signed-off macro: abutted links with the 196 report bus joints closed
  by abutment, a west strip with port buffers and a clock tree that balances the three clk pins
  within 4.1 ps, north and south strips, to GDS. Its routing, LVS, DRC and the level check pass,
  and flat timing passes every joint, input and output in func mode at SS and FF
  (runs/pd11_late_branch.rst). Its IR drop
  passes once the LEF gives each M9 supply strap one box a feed point and the column is fed at
  the links' own feed points (runs/pd7_column_ir.rst).
- Release 1.0 from a clean clone (runs/pd7_release.rst), tagged `v1.0`.
- `make signoff` from an empty build folder rebuilds the figures above: every database, netlist
  and view came out equal to the pd11 build's, and both sign-off runs, the own checks and flat
  timing gave the same results (runs/pd12_clean_rebuild.rst).

## Open

Every item below is a row of signoff/pending with its figure, or is stated here with its reason.

- HEAD's netlist has no layout from one uninterrupted `make signoff`. The build of a1dd6a9
  (runs/pd17_tree_rebuild.rst) has setup +3.8 ps at SS and hold +3.2 ps at FF on sign-off's
  extraction, short of the 5 ps margin aimed at. Its tree keeps the root's net from y = 133 to
  215 um with four loads, where 964b86d's reached from 44 to 296 um.
- The bench's shift test has run at gate level on the build of a1dd6a9 (gatesim 24 of 24), not
  on a released build; the column's bench has no shift test.
- Flat timing of the column in the shift mode (scripts/flat_timing, run on the build of
  a1dd6a9): every slack is positive, but only 18 of the 24 scan_out ports are timed inside their
  own link, so the check fails. The cause has not been found.
- The report port flops stand -11.6 to +51.7 ps about the mean arrival of 282.4 ps on the
  extracted SS view, 243 of 408 outside the 10 ps window of R5 (scripts/clock_insertion). The
  latest are the north report leaves below the slow clock branch named in the next item. Leaf
  moves, net splits in the ECO and at the tree, and a tree with the gates off the trunks were
  tried (runs/pd6_eco.rst to runs/pd11_late_branch.rst) without bringing them in.
- The port register skew is 51.7 ps at SS against sign-off's bar of 52.1 ps (release 1.0: 31.2
  ps). It passes, with 0.4 ps to spare, less than one route of one clock net can move it
  (4.3 ps in runs/pd13_spef_first.rst), set by the north report leaves, which one clock branch
  brings late: clock gates moved onto trunk nets make the global router route those trunks on M2
  and M3, and slew copies are fed from far drivers (runs/pd10_pointer_signoff.rst). A tree step
  that moves the gates off the trunks was tried and not kept; neither cause is fixed.
- The run from an empty build folder (runs/pd12_clean_rebuild.rst) went through two `make signoff`
  invocations on the same folder, because a session ended in the fourth ECO round. The second
  found the earlier stages current by the content of their inputs. No single uninterrupted
  invocation has yet gone from empty to the end. Its stages, run one after another at 8 threads,
  add up to about 7.7 hours (stage times in runs/pd12_clean_rebuild.rst), 5.9 of them before
  the views, which is longer than one working session on the build machine. HEAD's flow (two
  ECO rounds, routes at 14 threads, sign-off steps side by side) was planned for under 5 hours
  on the AMD EPYC host. Its first `make signoff` ran on a 15-core Intel Xeon at 2.00 GHz, where
  the stages up to the end of the first ECO round took 5 hours 13 minutes (runs/pd15_release_run.rst),
  against about 2.5 hours on the AMD host: at that pace the whole run takes about 8 hours. Most
  of it is routing: the detailed route took 79 minutes, and the first ECO round's route stopped
  on DRT-1231 after 56 minutes at the start of its third iteration, on the two scan enable pins
  of the t2 trial (one of them also pd11's), and routed in 63 minutes more. The 5-hour target is not met
  on this host type by the flow as it stands.
- Why the clean rebuild of release 1.0 on another build machine departed in the first ECO
  round's repair (2,432 cells added against 2,433) was not found. The round repeats exactly on
  the build machine, and with glibc's generic math paths too; the other machine's databases
  and tool versions were not available (runs/pd14_release_prep.rst). HEAD pins the math paths
  and stamps the tool versions. HEAD's flow gave the same figures at every stage up to the end
  of the first ECO round on the AMD EPYC host and on the Intel Xeon host
  (runs/pd15_release_run.rst); later stages have not yet been compared across hosts. The
  committed views come from the host named in the status above.
- flow/scan.tcl cuts each scan chain's bands by x where its comment says south to north (the
  sort index of line 77 is x). The chains pass the shift check and the balance target as they
  are; the fix moves every chain and waits for a layout run.
- scripts/mutant_proofs bounds its pdr and bmc runs by wall-clock limits (1,200 and 2,400 s, and
  3,600 s for each call). On a host about half as fast as the build machine, align_phasor would
  end undecided, which fails the script.
- In the signed-off pd11 build, ECO rounds one to three read the SDC before the parasitics, so
  their port figures count from a register picked on unannotated arrivals (up to 50 ps off
  sign-off's at SS); round four reads them in sign-off's order (runs/pd11_late_branch.rst). A
  trial that reads them in that order in every round (runs/pd13_spef_first.rst) met setup and
  hold as before but failed the port register skew at 54.2 ps, because round one's router gave
  the clock net above the latest report leaves another path, 4.3 ps slower. HEAD's flow reads
  them in sign-off's order in every ECO session, the views and the clock insertion check; no
  build of it has reached sign-off yet.
- Column port budgets count from the clk port through the links' own tree in sign-off (a 'tool:'
  row, tried again with signoff 1.6d in the run from an empty folder, beside the trial of
  runs/pd13_spef_first.rst and once more on its own with `--only slack`: setup -460.4 ps and
  hold -350.2 ps at SS each time, runs/pd12_clean_rebuild.rst): scripts/flat_timing stands in.
  It passed on the pd11 build in func mode at SS and FF. It now times func and shift at SS and FF
  (each scan_in and scan_out port in its own link, the joints and the ports), with a self-test
  that damages each mode, but it has been run only on a small stand-in design, not on a build of
  the column, so the shift mode's figures and the self-test on the real design are still open.
- The static IR drop is 1.40% against the aim of 1.2% that leaves room for the column's 0.5%.
  The limit of 1.5% is met. Seven VDD nodes and five VSS nodes stand over 1.2%, all at the
  register file u_align.u_h1 in the north-east corner (map in runs/pd11_grid_ir.rst).
- A bus reset loses a local packet that has left this instance whole but is still in the slices
  to the south (review finding F3). The interface states it; no resend is built.
- The cell count is about 1.8 times the estimate of 50,000. At LANES = 1 the Givens stage could
  share its units over eight cycles and save about 10,000 cells; that schedule is not built.
- The column's aligner phasor mutant needs the assumption that a repeated beat forms the same
  phasor, which scripts/mutant_proofs proves (phasor_repeat, in four steps, 112 s). In an
  earlier full run pdr closed align_phasor after 1,073 s of its then 1,200 s limit. The limit is
  now 2,400 s, and the last full run (1,678 s, exit 0, the column verification section) took
  939 s for that proof, so it has more than a factor of two in hand.

## Building and testing

The tools the project needs are on the build machine: `signoff` (the sign-off command), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

    bash .ci/run        # CI: installs what it uses, then runs `make ci`
    make ci             # model tests, case check, signoff function checks with mutants and
                        # coverage at both levels beside the flow to placement, signoff --early
                        # at both levels, floorplan check and its self-test
    make finish         # cbf from synthesis to GDS: place, repair, cts, route, detail, two
                        # rerouting ECO rounds, finish (ECO=swaps swaps thresholds only)
    make views          # hand-off views of the routed macro (build/cbf/views)
    make views-commit   # copies the LEF, Liberty views and pin map to views/
    make column-final   # cbf_column from the views to GDS (build/cbf_column)
    make checks         # own checks of the final macro, each with its self-test
    make signoff        # all of the above, signoff at both levels, views check and flat timing;
                        # after the views, the column, the macro's sign-off and the own checks
                        # run side by side (logs in build/signoff/logs)

`build/` is where every stage writes its database; it is not committed. A stage is redone when
the content of its inputs changes.
