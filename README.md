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

**Status: release 1.0. The macro is signed off; the column is not.** Release 1.0 is tagged
`v1.0`. Its figures come from one `make signoff` from a clean clone of commit b2125b1 with an
empty build folder (runs/pd7_release.rst); the commits after it up to the tag change only
README.md, runs/, doc/ and scripts/mutant_proofs, which no stage or sign-off check reads. After
the tag, commit 8666f98 makes `make signoff` run its flat-timing step in every case, commit
1d79f92 renames the clock net copies of the second ECO round (the release build's second round
made none, so its output does not change), a later commit lets scripts/scan_shift's self-test
trace chains through buffers (no stage reads it; run on the pointer trial's netlist, not on the
release netlist), and the other commits add run records and
README text only. The macro `cbf`
ends `signoff` in both modes (func and shift) with SIGNOFF PASS, 30 checks passing. The column
`cbf_column` ends SIGNOFF OPEN with 29 checks passing and only its port slack open, a 'tool:'
row with scripts/flat_timing standing in, which misses the report outputs by 16.6 ps. The
report port flops still miss the 10 ps window of the design review's finding R5, an own check
that sign-off does not make. Every open item stands in [signoff/pending](signoff/pending) with
its figure, and `signoff run --release` was not run because the column is not signed off. The
RTL is frozen at commit 02cdeea ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

![Routed and filled cbf, north up: cells grey, SRAMs blue, pins red](runs/cbf_final.png)

## Targets and results

Figures are from the release build named above (`make signoff` at 8 threads for the macro and 4
for the column), recorded in runs/signoff.csv, which sign-off's record check matched at both
levels. Timing is at SS for setup and FF for hold, with 5% derates (10% on the SRAMs) and 30 ps
of uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, extracted (960 MHz) | 0 ps or better | +4.4 ps at a report output (rpt_s_data[14]); register paths +8.5 ps | `signoff` (slack) |
| hold, extracted | 0 ps or better | +5.8 ps at FF (u_report.u_bank0_low.write_data[4]), +19.8 ps at TT, +28.6 ps at SS | `signoff` (slack) |
| clock insertion delay at SS | 350 ps at most | 338.7 ps (flops 251.5 to 338.7, mean 283.3) on the extracted view | scripts/clock_insertion |
| report port flops about the mean arrival (R5) | within 10 ps | -15.8 to +25.5 ps, 291 of 395 outside (was -14.9 to +47.8) | scripts/clock_insertion |
| port register skew (sign-off's bar, 5% of the period) | 52.1 ps | 31.2 ps at SS, 27.8 at TT, 26.8 at FF | `signoff` (clocks) |
| clock slew | 60 ps | 49.1 ps at TT, no pin over (was 78.0 ps, 13 pins) | `signoff` (clocks) |
| signal slew | 320 ps | 288 ps worst at SS, no pin over | `signoff` (electrical) |
| static IR drop, feed points 45.9 um apart on M9 (R4) | 1.5% a rail | 1.40% VDD (u_align.u_h1), 1.31% VSS | `signoff` (ir), runs/pd5_causes.rst |
| RTL against the final netlist, register by register | pass | pass (9,855 of 10,765 next states proved, the rest on 64 random runs of 20,000 cycles without a difference) | `signoff` (rtl) |
| signals on M1 to M6, M7 only stack pads (R10) | pass | pass, 2,546 pads in 19 columns in the database and the GDS | scripts/m7_shapes |
| routing | no violation | 0 after each ECO round's detailed route; sign-off's rule check passes | `make eco`, `signoff` (routing) |
| DRC, LVS | clean | pass | `signoff` (drc, lvs) |
| throughput, `bench_cycles_per_tone` | 8 at most | 7.988 at LANES = 1 | `signoff` (bench) |
| report bus north pin to south pin, `bench_rpt_latency` | 4 cycles at most | 3 | `signoff` (bench) |
| testbench, bit-exact against the model, RTL and final netlist | all pass | all pass | `signoff` (bench, gatesim) |
| mutants caught | 85% of 30, 70% of 20 in control | macro 27 of 30 and 19 of 20 (1 and 2 proved equivalent); the column's bench 29 of 30 and 18 of 20 | `signoff` (mutants) |
| coverage of lines and branches | 90% | pass, with two reasoned exclusions | `signoff` (coverage), also in CI |
| cells (buffers and ties apart) | 150,000 size check | 85,748 | `signoff` (size) |
| outline and utilization | 4:1 in 33,709 um2, 53% at the start | 91.80 x 367.20 um; 53.1% at floorplan, 53.9% placed, 56.9% final | scripts/check_floorplan |
| pins | none on the east edge, rpt_s matching rpt_n | pass | scripts/check_floorplan |
| SLVT share of cells | 32% at most | 17.8% final | scripts/vt_mix |
| scan | eight chains of equal length, shift through each | 8 chains of 1,324 or 1,325 flops, shift passes on the final netlist | scripts/scan_shift |
| control outputs known after each reset | no X | pass (Icarus, four-state) | scripts/reset_four_state |
| Liberty views against the layout, earliest and latest arcs | within 5 ps | every arc within 0.5 ps at SS, TT and FF | scripts/liberty_match |
| column: three abutted links, joints without wire | pass | 196 joints closed by abutment; routing, LVS, DRC, IR and levels pass | `make column-final`, `signoff` on cbf_column (runs/pd7_release.rst) |
| column: static IR drop of its own grid | 0.5% a rail | 0.357% VDD, 0.347% VSS with each link's 98.6 mW drawn at its feed points (was 3.06% with it lumped at the links' edges) | `signoff` on cbf_column (ir), runs/pd7_column_ir.rst |
| column: flat timing across the joints and ports | 0 ps or better | joints setup +80.5 ps at SS, hold +92.1 ps at FF; inputs +62.4 ps; report outputs -16.6 ps setup at SS | scripts/flat_timing (runs/pd7_release.rst) |

## Closed

- Specification, interface and review table, with the reference model in `model/` bit-exact
  against the RTL on every bench run, at the macro and at the column.
- Full-size RTL of all five units with the ten SRAMs (LANES = 1), and the column of three links.
- Testbenches, mutants and coverage in `signoff`; coverage and the column's `--early` run in CI.
  No surviving mutant can change an output: the macro's four are proved equal to the design by
  scripts/mutant_proofs (Yosys and ABC, with a self-test of wrong mutations), and the column's
  three rest on written reasons and port-by-port simulation (the verification sections).
- The macro from RTL to GDS in the frozen outline, SIGNOFF PASS in both modes: scan, designed
  clock tree, a grid with straps of both nets over the SRAMs, routing on M2 to M6, two rerouting
  ECO rounds on the routed database (runs/pd6_eco.rst), fill and GDS. Setup and hold slack is at least
  4.4 ps at every corner on sign-off's extraction.
- Hand-off views by `make views`: LEF with the M7 pads as obstructions, Liberty at SS, TT and FF
  each from its own session with earliest and latest clock-to-output arcs, pin map, netlist, SPEF,
  SDC and GDS. The LEF, the Liberty views and the pin map are committed under `views/`, and
  sign-off's `rebuilt` check shows them equal to the build's.
- Integration notes for the chip team in [doc/integration.rst](doc/integration.rst).
- The column rebuilt on the signed-off macro: abutted links with the 196 report bus joints closed
  by abutment, a west strip with port buffers and a clock tree that balances the three clk pins
  within 4.1 ps, north and south strips, to GDS. Its routing, LVS, DRC and the level check pass,
  and flat timing passes every joint and every column input (runs/pd7_release.rst). Its IR drop
  passes once the LEF gives each M9 supply strap one box a feed point and the column is fed at
  the links' own feed points (runs/pd7_column_ir.rst).
- Release 1.0 from a clean clone (runs/pd7_release.rst), tagged `v1.0`.
## Open

Every item below is a row of signoff/pending with its figure, or is stated here with its reason.

- The report port flops stand -15.8 to +25.5 ps about the mean arrival on the extraction, 291 of
  395 outside the 10 ps window of R5 (scripts/clock_insertion). The ECO removed the tree's delay
  buffers in front of the report leaves and fed them a stage higher where that helped; the rest
  would overshoot. The read pointer of the report outputs is among the late ones (+20.6 ps).
- The report outputs have +4.4 ps of setup at SS, under the 5 ps margin aimed at, and the column
  takes about 21 ps more. Their read pointer sits 110 um from the output multiplexers at the
  south edge, and repair buffered its 97-way select as a chain of eleven buffers. One copy of the
  pointer for each byte, tried at placement only, takes the worst output from +0.4 to +173.0 ps
  (runs/pd7_report_pointer.rst). It is an RTL change with that record as its reason, not yet
  in rtl/. A run of it in a scratch worktree reached the first rerouting ECO round
  (runs/pd8_pointer_build.rst): rpt_s_data no longer binds on the routed database, where
  rpt_n_ready is worst (-7.6 ps before the ECO). That run found two faults in the ECO stage, both
  fixed in the run's own flow files and not yet in flow/: a buffer removal during the
  incremental global route stops the router (GRT-0703), and the report leaf step can overload the
  clock net above the leaves it moves (24 moves onto one net, leaves up to 97.4 ps late). With
  at most two moves onto a net, the first round read +2.1 ps of setup and +1.8 ps of hold on the
  flow's extraction, but left the late north report leaves at +51.0 ps, against the 52.1 ps of
  sign-off's port register skew. A repeat from synthesis on a new machine gave the same figures
  (runs/pd9_report_leaves.rst) and found the cause: all 28 report leaves more than 25 ps late
  after routing hang below one branch, 20 of them on one net of 29 sinks (clkbuf_split_1) whose
  buffer and wire take up to 70 ps; on the tree's estimates they were within 18 ps. Splitting
  that net in the first ECO round made every figure worse (report leaves +57.3 ps, hold -68.8 ps,
  one gated clock net at 242 ps of slew). Splitting it at the tree instead, into groups of at most
  16 sinks, took the report flops to -16.3 to +16.2 ps on the tree's estimates (6 outside the
  window, against 142), but once routed they stood -15.6 to +49.5 ps, as before: the whole
branch routes about 30 ps slower than its estimate. A full run of the pointer copies through
  both ECO rounds, the views, the column and both sign-offs (runs/pd10_pointer_signoff.rst) gave
  the macro SIGNOFF PASS (+9.0 ps setup at SS, +2.3 ps hold at FF), and the report outputs no
  longer bind in the macro or in the column's flat timing, but it breaks the 350 ps clock insertion limit (363.2 ps, on a
  gated branch whose level-one net routed 30 ps slower than estimated), puts the latest report
  leaf at +51.4 ps (0.7 ps under sign-off's port register skew bar), and flat timing still misses
  by 2.4 ps of setup at v1_ready and 1.3 ps of hold into a pointer copy. It is therefore not in
  rtl/ or flow/. The same record finds why the branch routes slow: clock gates that the tree's
  balance step moved up onto trunk nets make the global router treat those trunks as leaves and
  route them on M2 and M3 (41 um of M3 on clknet_3_2_0_clk), slew copies are fed from far
  drivers, and one gated branch's routed level-one net is 35 to 40 ps slower than its estimate.
  A tree step that moves the gates onto copies of the trunk's driver put the trunks back on M4
  to M6 in a trial routed to detail, but the far-fed slew copies then made the latest report flop
  later (+68.5 ps, against +53.2) while insertion fell to 358.6 ps; it is not in flow/ either.
- The column's flat timing misses the report outputs by 16.6 ps of setup at SS (rpt_s_data[32]),
  for the reason above.
- Column port budgets count from the clk port through the links' own tree in sign-off (a 'tool:'
  row, tried again with signoff 1.6d on the release build's column, same figures,
  runs/pd8_pointer_build.rst, and on the pointer build's column, runs/pd10_pointer_signoff.rst): scripts/flat_timing stands in.
- The static IR drop is 1.40% against the aim of 1.2% that leaves room for the column's 0.5%.
  The limit of 1.5% is met.
- A bus reset loses a local packet that has left this instance whole but is still in the slices
  to the south (review finding F3). The interface states it; no resend is built.
- The cell count is about 1.8 times the estimate of 50,000. At LANES = 1 the Givens stage could
  share its units over eight cycles and save about 10,000 cells; that schedule is not built.
- On the release build `make signoff` stopped before its flat-timing step because the own checks
  failed, and that step was run by hand. After the tag, the target runs it in any case.
- The column's surviving mutants (three) are argued and simulated, not proved.

## Building and testing

The tools the project needs are on the build machine: `signoff` (the sign-off command), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

    bash .ci/run        # CI: installs what it uses, then runs `make ci`
    make ci             # model tests, case check, signoff function checks with mutants and
                        # coverage, flow to placement, signoff --early at both levels,
                        # floorplan check and its self-test
    make finish         # cbf from synthesis to GDS: place, repair, cts, route, detail, two
                        # rerouting ECO rounds, finish (ECO=swaps swaps thresholds only)
    make views          # hand-off views of the routed macro (build/cbf/views)
    make views-commit   # copies the LEF, Liberty views and pin map to views/
    make column-final   # cbf_column from the views to GDS (build/cbf_column)
    make checks         # own checks of the final macro, each with its self-test
    make signoff        # all of the above, signoff at both levels, views check and flat timing

`build/` is where every stage writes its database; it is not committed. A stage is redone when
the content of its inputs changes.
