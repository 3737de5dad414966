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

**Status: not signed off.** The macro was rebuilt from the RTL to GDS with the fixes of this
round (runs/pd5_causes.rst, runs/pd5_build.rst) and ran `signoff` in both modes (func and
shift): SIGNOFF OPEN, 25 checks passing (rtl, ir and port skew among them, and every layout rule) and slack, clock slew and one slew pin open. A first whole run on the same build ended SIGNOFF FAIL only because the pending rows of rtl, ir and port skew had nothing left to excuse; they are removed. Every failure stands in [signoff/pending](signoff/pending) with its figure.
The column was not rebuilt on the new macro before this record; its last verdict (SIGNOFF OPEN,
slack at its ports and levels) is from the first build. The RTL is frozen at commit 02cdeea
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

![Routed and filled cbf, north up: cells grey, SRAMs blue, pins red](runs/cbf_final.png)

## Targets and results

Layout figures of the macro are from the build of commit d49063f (`make finish` at 8 threads)
and from `signoff run --record` on that build, recorded in runs/signoff.csv. Column figures and
other earlier rows name their own run. Timing is at SS for setup and FF for hold, with 5%
derates (10% on the SRAMs) and 30 ps of uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, extracted (960 MHz) | 0 ps or better | -11.8 ps at a report output (rpt_s_data[91]); register paths +0.1 ps | `signoff` (slack) |
| hold, extracted | 0 ps or better | -20.9 ps at FF and -2.7 ps at TT on 4 endpoints (u_report.u_bank0_low.write_data[52]); +6.4 ps at SS | `signoff` (slack) |
| clock insertion delay at SS | 350 ps at most | 338.3 ps (flops 251.6 to 338.3, mean 283.5) on the extracted view | scripts/clock_insertion |
| report port flops about the mean arrival (R5) | within 10 ps | -14.9 to +47.8 ps, 369 of 395 outside | scripts/clock_insertion |
| port register skew (sign-off's bar, 5% of the period) | 52.1 ps | 47.8 ps at SS, 36.3 at TT, 29.7 at FF | `signoff` (clocks) |
| clock slew | 60 ps | 78.0 ps at TT, 13 of 10,597 pins (was 163.5 ps, 91 pins) | `signoff` (clocks) |
| signal slew | 320 ps | 320.9 ps worst, 1 pin over at SS (was 2,416 ps, 140 pins) | `signoff` (electrical) |
| static IR drop, feed points 45.9 um apart on M9 (R4) | 1.5% a rail | 1.40% VDD (u_align.u_h1), 1.29% VSS | `signoff` (ir), runs/pd5_causes.rst |
| RTL against the final netlist, register by register | pass | pass (908 of 32,968 points on random runs) | `signoff` (rtl) |
| signals on M1 to M6, M7 only stack pads (R10) | pass | pass, 2,546 pads in 19 columns in the database and the GDS | scripts/m7_shapes |
| routing | no violation | 0 after detailed route; sign-off's rule check passes | `make detail`, `signoff` (routing) |
| DRC, LVS | clean | pass (DRC on 74 of 370 windows that sign-off draws, LVS traced to the cells' pins) | `signoff` (drc, lvs) |
| throughput, `bench_cycles_per_tone` | 8 at most | 7.988 at LANES = 1 | `signoff` (bench) |
| report bus north pin to south pin, `bench_rpt_latency` | 4 cycles at most | 3 | `signoff` (bench) |
| testbench, bit-exact against the model, RTL and final netlist | all pass | all pass | `signoff` (bench, gatesim) |
| mutants caught | 85% of 30, 70% of 20 in control | pass; the column's bench now catches 29 of 30 and 18 of 20 | `signoff` (mutants) |
| coverage of lines and branches | 90% | pass, with two reasoned exclusions | `signoff` (coverage), also in CI |
| cells (buffers and ties apart) | 150,000 size check | 85,748 | `signoff` (size) |
| outline and utilization | 4:1 in 33,709 um2, 53% at the start | 91.80 x 367.20 um; 53.1% at floorplan, 53.9% placed, 56.3% final | scripts/check_floorplan |
| pins | none on the east edge, rpt_s matching rpt_n | pass | scripts/check_floorplan |
| SLVT share of cells | 32% at most | 18.2% final | scripts/vt_mix |
| scan | eight chains of equal length, shift through each | 8 chains of 1,324 or 1,325 flops, shift passes on the final netlist | scripts/scan_shift |
| control outputs known after each reset | no X | pass (Icarus, four-state) | scripts/reset_four_state |
| Liberty views against the layout | within 5 ps | setup, hold, latest clock-to-output within 0.3 ps; earliest clock-to-output up to 369.3 ps apart at SS | scripts/liberty_match |
| column: three abutted links, joints without wire | pass | first build: 196 joints closed by abutment, routing and LVS pass | `make column-final`, `signoff` on cbf_column |
| column: flat timing across the joints | 0 ps or better | first build: joints setup +38.2 ps at SS, hold +79.8 ps at FF; a column input -23.2 ps setup at SS | scripts/flat_timing, runs/pd4_signoff.rst |

## Closed

- Specification, interface and review table, with the reference model in `model/` bit-exact
  against the RTL on every bench run, at the macro and at the column.
- Full-size RTL of all five units with the ten SRAMs (LANES = 1), and the column of three links.
- Testbenches, mutants and coverage in `signoff`; coverage and the column's `--early` run in CI.
  Each surviving mutant has a catching test or a written reason why it cannot change an output
  (the specification's verification sections).
- Flops keep their RTL names through synthesis, so sign-off's register-by-register comparison
  with the RTL can pair them (runs/pd5_causes.rst).
- The macro built to GDS in the frozen outline: scan, designed clock tree, a grid with straps of
  both nets over the SRAMs, routing on M2 to M6, a rerouting ECO on the routed database
  (runs/pd5_eco.rst), fill and GDS.
- Hand-off views (LEF with the M7 pads as obstructions, Liberty at SS, TT and FF each from its
  own session, netlist, SPEF, SDC and GDS) by `make views`.
- The column flow: abutted links, west strip with port buffers and a clock tree that balances the
  three clk pins, north and south strips, to GDS (last run on the first build).

## Open

Every item below is a row of signoff/pending with its figure.

- Hold at FF (-20.9 ps on 4 endpoints) and setup at a report output (-11.8 ps, the read
  pointer's fan-out to 97 output bits). The rerouting ECO repairs such misses, and on the first
  build it ended router-clean with +7.5 ps setup and +4.2 ps hold (runs/pd5_eco.rst), but on this
  build its detailed route stopped at 481 violations on clock gate output nets
  (runs/pd5_build.rst), so the build's ECO only swaps thresholds.
- Clock slew 78 ps at TT on 13 pins, and the report port flops -14.9 to +47.8 ps about the mean
  on the extraction against the 10 ps window of R5. The tree's own estimate gave -4.1 to +15.4 ps,
  and the ECO's flavour retune of the report leaves did not run on this build.
- One signal pin is 0.9 ps over the 320 ps slew limit at SS.
- The Liberty views carry one clock-to-output arc a pin, the latest. A report output is a 2:1
  mux of the slice's two entries, selected by one read pointer that fans out to 97 bits, so its
  earliest clock-to-output is up to 369 ps earlier than the view says at SS. Hold at the
  column's joints is judged by scripts/flat_timing instead.
- Column port budgets count from the clk port through the links' own tree (a 'tool:' row,
  tried again with signoff 1.6d, same result): scripts/flat_timing stands in. On the first build
  it passed every joint but missed one column input path by 23.2 ps of setup at SS.
- The column has not been rebuilt and signed off on this macro build.
- A bus reset loses a local packet that has left this instance whole but is still in the slices
  to the south (review finding F3). The interface states it; no resend is built.
- The cell count is about 1.8 times the estimate of 50,000. At LANES = 1 the Givens stage could
  share its units over eight cycles and save about 10,000 cells; that schedule is not built.

## Building and testing

The tools the project needs are on the build machine: `signoff` (the sign-off command), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

    bash .ci/run        # CI: installs what it uses, then runs `make ci`
    make ci             # model tests, case check, signoff function checks with mutants and
                        # coverage, flow to placement, signoff --early at both levels,
                        # floorplan check and its self-test
    make finish         # cbf from synthesis to GDS: place, repair, cts, route, detail, eco, finish
                        # (ECO=reroute for the rerouting ECO round; the default swaps thresholds)
    make views          # hand-off views of the routed macro (build/cbf/views)
    make column-final   # cbf_column from the views to GDS (build/cbf_column)
    make checks         # own checks of the final macro, each with its self-test
    make signoff        # all of the above, signoff at both levels, views check and flat timing

`build/` is where every stage writes its database; it is not committed. A stage is redone when
the content of its inputs changes.
