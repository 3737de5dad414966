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

**Status: release 1.1 candidate, commit 65b5188, not tagged.** The macro `cbf` is signed off:
`signoff` ends SIGNOFF PASS in both modes (func and shift), 30 checks passing. The column
`cbf_column` ends SIGNOFF OPEN with every check passing but its port slack, two 'tool:' rows for
which scripts/flat_timing stands in; flat timing passes in func and shift at SS and FF. The
report port flops still miss the 10 ps window of the design review's finding R5, an own check
that sign-off does not make, so `make signoff` exits 1. Every open item stands in
[signoff/pending](signoff/pending) with its figure. `signoff run --release` was not run, since
the column is not signed off. The candidate is not tagged `v1.1` because its run from an empty
folder took 5 h 46 min, over the 5 hours that the release asks for (see Open). Release 1.0 (tag
`v1.0`, commit b2125b1, runs/pd7_release.rst) stays the current tagged release.

The figures below come from the release run: one uninterrupted `make signoff` of commit 65b5188
from an empty build folder, on a 15-core AMD EPYC host (Debian 13, glibc 2.41, OpenROAD 26Q2,
Yosys 0.69, KLayout 0.30.8, signoff 1.6d), from 01:14:40 to 07:00:33 UTC on 2026-12-27
(runs/pd18_release_run.rst). Its views are the committed ones (`rebuilt` passes in the same run).
Commits after 65b5188 change only this README, doc/integration.rst and the run records.

![Routed and filled cbf, north up: cells grey, SRAMs blue, pins red](runs/pd18_final.png)

## Targets and results

Figures are from the release run named above (8 threads for the macro's stages, 14 for its
routes, 4 for the column). runs/signoff.csv still holds the figures that `signoff run --record`
wrote for the pd11 build; the release run's `record` check finds each of its figures within its
tolerance of them. Timing is at SS for setup and FF for hold, with 5% derates (10% on the SRAMs)
and 30 ps of setup and 8 ps of hold uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, extracted (960 MHz) | 0 ps or better (5 ps aimed at) | +11.1 ps (u_givens.u_atan_late.dividend_2[11] to ratio_3[14]); outputs +40.4 ps (rpt_n_ready) | `signoff` (slack) |
| hold, extracted | 0 ps or better (5 ps aimed at) | +9.3 ps at FF (u_report.u_mid.entry[101] to entry[5], scan input), +13.9 ps at TT, +14.8 ps at SS | `signoff` (slack) |
| clock insertion delay at SS | 350 ps at most | 346.7 ps (flops 232.7 to 346.7, mean 272.1) on the extracted view | scripts/clock_insertion |
| report port flops about the mean arrival (R5) | within 10 ps | -8.7 to +27.8 ps, 212 of 408 outside (release 1.0: -15.8 to +25.5, 291 of 395) | scripts/clock_insertion |
| port register skew (sign-off's bar, 5% of the period; 47 ps aimed at) | 52.1 ps | 29.5 ps at SS, 26.3 at TT, 26.2 at FF | `signoff` (clocks) |
| clock slew | 60 ps | 49.0 ps at TT, no pin over | `signoff` (clocks) |
| signal slew | 320 ps | 284 ps worst at SS, no pin over | `signoff` (electrical) |
| static IR drop, feed points 45.9 um apart on M9 (R4) | 1.5% a rail | 1.41% VDD (clock buffer of u_align.u_h1), 1.39% VSS | `signoff` (ir) |
| RTL against the final netlist, register by register | pass | pass (9,866 of 10,778 next states proved, the rest on 64 random runs of 20,000 cycles without a difference) | `signoff` (rtl) |
| signals on M1 to M6, M7 only stack pads (R10) | pass | pass, 2,546 pads in 19 columns in the database and the GDS | scripts/m7_shapes |
| routing | no violation | 0 after each ECO route; sign-off's rule check passes | `make eco`, `signoff` (routing) |
| DRC, LVS | clean | pass | `signoff` (drc, lvs) |
| throughput, `bench_cycles_per_tone` | 8 at most | 7.988 at LANES = 1 | `signoff` (bench) |
| report bus north pin to south pin, `bench_rpt_latency` | 4 cycles at most | 3 | `signoff` (bench) |
| testbench, bit-exact against the model, RTL and final netlist | all pass | all pass, the shift test at gate level too (gatesim 24 of 24) | `signoff` (bench, gatesim) |
| mutants caught | 85% of 30, 70% of 20 in control | macro 27 of 30 and 19 of 20 (1 and 2 proved equivalent); the column's bench 29 of 30 and 18 of 20 (1 proved equivalent) | `signoff` (mutants) |
| coverage of lines and branches | 90% | 100% of 1,255 lines and 552 branches, with two reasoned exclusions | `signoff` (coverage), also in CI |
| cells (buffers and ties apart) | 150,000 size check | 85,990 | `signoff` (size) |
| outline and utilization | 4:1 in 33,709 um2, 53% at the start | 91.80 x 367.20 um; 54.0% placed, 57.4% final | scripts/check_floorplan |
| pins | none on the east edge, rpt_s matching rpt_n | pass | scripts/check_floorplan |
| SLVT share of cells | 32% at most | 17.2% final | scripts/vt_mix |
| scan | eight chains of equal length, shift through each | 8 chains of 1,326 or 1,327 flops, shift passes on the final netlist | scripts/scan_shift |
| control outputs known after each reset | no X | pass (Icarus, four-state) | scripts/reset_four_state |
| Liberty views against the layout, earliest and latest arcs | within 5 ps | every arc within 0.5 ps at SS, TT and FF | scripts/liberty_match |
| column: three abutted links, joints without wire | pass | 196 joints closed by abutment; routing, LVS, DRC, IR and levels pass | `make column-final`, `signoff` on cbf_column |
| column: static IR drop of its own grid | 0.5% a rail | 0.357% VDD, 0.347% VSS (at the column's clock root), with each link's power drawn at its feed points (297.3 mW for the column at TT) | `signoff` on cbf_column (ir), runs/pd7_column_ir.rst |
| column: flat timing across the joints and ports | 0 ps or better | pass in func and shift at SS and FF: joints setup +57.8 ps at SS, hold +95.2 ps at FF; inputs +17.8 ps setup, +11.9 ps hold; outputs +3.8 ps setup at SS (rpt_s side through the column's port buffers); every scan port timed inside its own link; self-test passes | scripts/flat_timing |

## Closed

- Specification, interface and review table, with the reference model in `model/` bit-exact
  against the RTL on every bench run, at the macro and at the column.
- Full-size RTL of all five units with the ten SRAMs (LANES = 1), and the column of three links.
- Testbenches, mutants and coverage in `signoff`. CI runs the function checks (lock, design,
  bench, mutants, coverage) of both levels, the flow to placement and `--early` at both levels.
  The macro's reset run goes on into the scan shift mode in mid-traffic with the RTL's assertions
  on, and checks the sounding after the resets bit-exactly; it passes at gate level too. The
  assertions are off from each edge with scan_en high until the next link reset
  (rtl/cbf_check_guard.sv).
  No surviving mutant can change an output: the macro's four are proved equal to the design by
  scripts/mutant_proofs (Yosys and ABC, with a self-test of wrong mutations). The same script
  proves all three of the column's with no unchecked assumption. Each of those proofs assumes
  something about the rest of the link, and further proofs show it: phasor_repeat for the
  aligner's phasor load, merge_quiet for the merge's local_ready, and bank_issue, bank_path and
  bank_reads for the bank enable. The last three prove that chain 3 writes every word of bank 3
  last before it is read, in steps over the decoder (4 s), the pipeline to the banks (49 s) and
  the link (148 s), in the full run of 1,678 s (exit 0, the column verification section).
- The macro from RTL to GDS in the frozen outline, SIGNOFF PASS in both modes, with setup +11.1 ps
  at SS and hold +9.3 ps at FF on sign-off's extraction (5 ps aimed at): scan, a designed clock
  tree whose clock gates drive their own leaves (runs/pd17_tree_rebuild.rst), a grid with straps
  of both nets over the SRAMs, routing on M2 to M6, two rerouting ECO rounds and a threshold
  trim round on the routed database (runs/pd18_release_run.rst), fill and GDS.
- The port register skew is 29.5 ps at SS, against sign-off's bar of 52.1 ps and the 47 ps aimed
  at; every ECO session, the views and the clock insertion check read the parasitics before the
  SDC, as sign-off does.
- Hand-off views by `make views`: LEF with the M7 pads as obstructions, Liberty at SS, TT and FF
  each from its own session with earliest and latest clock-to-output arcs, pin map, netlist, SPEF,
  SDC and GDS. The LEF, the Liberty views and the pin map are committed under `views/`, and
  sign-off's `rebuilt` check shows them equal to the release run's.
- Integration notes for the chip team in [doc/integration.rst](doc/integration.rst).
- The column on the release macro: abutted links with the 196 report bus joints closed by
  abutment, a west strip with port buffers and a clock tree that balances the three clk pins, north
  and south strips, to GDS. Every check of its sign-off passes but the two 'tool:' slack rows.
  scripts/flat_timing times the column flat from both levels' sign-off outputs in the func and
  shift modes at SS and FF: every joint, input and output, and each scan port inside its own
  link. It passes, and its self-test fails a damaged joint in func mode and a damaged scan clock
  in the shift mode. Its IR drop passes with the LEF giving each M9 supply strap one box a feed
  point and the column fed at the links' own feed points (runs/pd7_column_ir.rst).
- One uninterrupted `make signoff` of 65b5188 from an empty build folder on the build machine,
  with the views it made already committed (runs/pd18_release_run.rst). Its netlist and every
  stage's database from the floorplan to the second ECO round equal those of the earlier build of
  a1dd6a9 on the same host type byte for byte, but for the global route database, whose detailed
  route is equal again. Release 1.0 from a clean clone (runs/pd7_release.rst), tagged `v1.0`.

## Open

Every item below is a row of signoff/pending with its figure, or is stated here with its reason.

- The release run took 5 h 46 min against the 5 hours asked for, so 65b5188 is not tagged
  `v1.1`. The stages to the GDS took 4 h 23 min and the sign-off steps 82 min (views, then the
  macro's sign-off, 34 min, the column's, 37 min, and flat timing, 7 min, on the longest chain).
  The tree step and the global route shared the host with other jobs and took 40 and 51 minutes
  against 34 and 38 in the run of a1dd6a9; the ECO rounds took 80, 35 and 10 minutes, the first
  with three route attempts (DRT-1231). From the stage times of this run and of a1dd6a9's, a run
  alone on the host would take 4 h 50 min to 5 h 26 min; none has been made.
- Two table figures are slightly worse than the pd11 build's, which the release aimed to keep:
  IR drop 1.41% VDD and 1.39% VSS against 1.40% and 1.22%, and utilization 57.4% final against
  57.0%. Both come with the guard's netlist and the rebuilt tree (runs/pd17_tree_rebuild.rst);
  both pass their limits.
- The report port flops stand -8.7 to +27.8 ps about the mean arrival of 272.1 ps on the
  extracted SS view, 212 of 408 outside the 10 ps window of R5 (scripts/clock_insertion). The
  tree step puts them within the window by its estimate; routing moves the leaves by up to
  24 ps. Leaf moves, net splits in the ECO and at the tree, a tree with the gates off the trunks
  and the rebuilt tree top were tried (runs/pd6_eco.rst to runs/pd17_tree_rebuild.rst) without
  bringing them all in.
- Column port budgets count from the clk port through the links' own tree in sign-off (two
  'tool:' rows, tried again with signoff 1.6d in the release run: -452.3 ps output setup and
  -330.8 ps hold at SS): scripts/flat_timing stands in, as above.
- The bench's shift test runs at the macro only; the column's bench has no shift test.
- The static IR drop is 1.41% against the aim of 1.2% that leaves room for the column's 0.5%.
  The limit of 1.5% is met. The worst nodes are at the register file u_align.u_h1 in the
  north-east corner and at a report leaf (map of the pd11 build in runs/pd11_grid_ir.rst).
- Why the clean rebuild of release 1.0 on another build machine departed in the first ECO
  round's repair (2,432 cells added against 2,433) was not found; that machine's databases and
  tool versions were not available (runs/pd14_release_prep.rst). The flow pins glibc's generic
  math paths, pins every stage's thread count and stamps the tool versions. On the AMD EPYC host
  the release run repeated the build of a1dd6a9 stage by stage (equal databases byte for byte
  from synthesis to the second ECO round but for the global route's, runs/pd18_release_run.rst); other hosts
  were not compared on this flow beyond the first ECO round (runs/pd15_release_run.rst, Intel
  Xeon). The committed views come from the AMD EPYC host.
- The ECO route stops on DRT-1231 (a pin without an access point) on nets it did not touch, at
  the start of its third iteration; each such stop costs a new attempt of about 18 minutes. The
  release run's first round needed three attempts (runs/pd18_release_run.rst).
- flow/scan.tcl cuts each scan chain's bands by x where its comment says south to north (the
  sort index of line 77 is x). The chains pass the shift check and the balance target as they
  are; the fix moves every chain and waits for a layout run.
- scripts/mutant_proofs bounds its pdr and bmc runs by wall-clock limits (1,200 and 2,400 s, and
  3,600 s for each call). On a host about half as fast as the build machine, align_phasor would
  end undecided, which fails the script.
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
                        # rerouting ECO rounds and a threshold trim, finish (ECO=swaps swaps
                        # thresholds only)
    make views          # hand-off views of the routed macro (build/cbf/views)
    make views-commit   # copies the LEF, Liberty views and pin map to views/
    make column-final   # cbf_column from the views to GDS (build/cbf_column)
    make checks         # own checks of the final macro, each with its self-test
    make signoff        # all of the above, signoff at both levels, views check and flat timing;
                        # after the views, the column, the macro's sign-off and the own checks
                        # run side by side (logs in build/signoff/logs)

`build/` is where every stage writes its database; it is not committed. A stage is redone when
the content of its inputs changes.
