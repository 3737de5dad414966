# Bontebok-CBF

Bontebok-CBF is the compressed-beamforming smoother of a Wi-Fi 7 station SoC, hardened as an
arrayable ASAP7 macro (`cbf`) for 960 MHz. For every grouped tone it aligns the phase of each
column of the 4x2 steering matrix to the chain's previous tone, smooths the columns over three
tones, compresses the result into the ten Givens angles of the 802.11 compressed feedback,
stores one sounding of angle words in four SRAM banks and reads them out onto a 96-bit report
bus that runs north to south through the three abutted instances of the column (`cbf_column`).

![Placed cbf, north up: cells grey, SRAMs blue, pins red](runs/cbf_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), what is seen at the ports
[doc/interface.rst](doc/interface.rst), and the review of the plan and of the implementation
changes [doc/design_review.rst](doc/design_review.rst). Run records and the table of runs are in
[runs/](runs/README.rst).

**Status: not signed off.** The RTL, the bit-exact model and the testbench are complete at full
size, and the macro is placed at 960 MHz. The clock tree, routing, GDS, the hand-off views and the
column level are not built yet, so `signoff` has run only its function, size and early checks.

## Targets and results

Figures are from commit 649b42b (a clean `make repair` at 8 threads, and `signoff` on the same RTL)
unless the row says otherwise. Placed timing is at SS with placement parasitics, an ideal clock, scan flops, clock gates, 5% derates (10% on the SRAMs) and
30 ps of uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, placed setup slack | -52 ps or better at this stage (960 MHz) | -0.6 ps (TNS -0.6 ps), from -639.2 ps before repair | `make repair`, runs/place.rst |
| throughput, `bench_cycles_per_tone` | 8 at most (4 planned at LANES = 2) | 7.988 at LANES = 1 | `signoff --only bench` |
| report bus north pin to south pin, `bench_rpt_latency` | 4 cycles at most | 3 | `signoff --only bench` |
| testbench, twelve runs, bit-exact against the model | all pass | all pass | `signoff --only bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants` |
| coverage of lines and branches | 90% | 100% and 100%, with two reasoned exclusions | `signoff --only coverage` |
| constraints, taps and exceptions before routing | pass | pass | `signoff --early` on the placed database |
| cells (buffers and ties apart) | 50,000 estimated, 150,000 size check | 85,690 at LANES = 1 by the size check (88,151 at LANES = 2 by the flow's count) | `signoff --only size`, runs/synth_abc.rst |
| outline and utilization | 4:1, 53% | 91.80 x 367.20 um (4.0:1), 53.1% at floorplan, 53.6% placed | `make floorplan`, scripts/check_floorplan |
| pins | none on the east edge, rpt_s matching rpt_n | pass | scripts/check_floorplan |
| SLVT share of cells | 32% at most | 18.8% after placement, before timing repair | scripts/check_floorplan |
| scan | eight chains of equal length | 8 chains of 1,325 flops | `make place`, scripts/check_floorplan |
| alignment loop | 16 cycles at most | 15 cycles | assertion in `cbf_align` |
| hold at FF, clock insertion 350 ps, static IR 1.5%, signals on M1 to M6, DRC and LVS, Liberty within 5 ps, three abutted instances | as the specification | not measured yet | next milestone |

## Closed

- Specification, interface and review table, with the reference model in `model/` bit-exact
  against the RTL on every bench run.
- Full-size RTL of all five units with the ten SRAMs, LANES set from the cell counts (LANES = 1).
- Testbench of twelve runs, mutants and coverage, all passing in `signoff`.
- Constraints by mode (func and shift), synthesis with scan flops and clock gates, floorplan,
  power grid, scan stitching and placement, held to their targets by scripts/check_floorplan.

## Open

- The cell count is about 1.7 times the estimate of 50,000. Nothing was added or removed to reach
  a number. At LANES = 1 the Givens stage could share its units over eight cycles and save about
  10,000 cells; that schedule is not built.
- Placed timing is judged before the clock tree. A first clock tree on the repaired placement
  (runs/pd3_cts_route.rst) closes setup to -0.7 ps at SS and hold at both corners, but misses the
  350 ps insertion limit by 12.6 ps (2,089 clock pins over) and leaves 13 report port flops outside
  10 ps of the mean. Global route has no overflow but costs 70 ps of setup before repair, so the
  placed margin is too thin. Detailed routing, fill, GDS, the hand-off views, static IR and the
  column level `cbf_column` are not built. Their scripts exist (flow/route.tcl, finish.tcl,
  eco.tcl, views.tcl and the checks in scripts/) and ran only on a trial placement
  (runs/pd2_*.rst).
- A bus reset loses a local packet that has left this instance whole but is still in the slices
  to the south (review finding F3). The interface states it; no resend is built.

## Building and testing

The tools the project needs are on the build machine: `signoff` (the sign-off command), OpenROAD,
Yosys with read_slang, Verilator, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

    bash .ci/run        # CI: installs what it uses, then runs `make ci`
    make ci             # model tests, case check, signoff function checks, flow to placement,
                        # signoff --early, floorplan check and its self-test
    make place          # synthesis, floorplan, power grid, scan, placement (build/cbf)
    make repair         # timing repair of the placed netlist, the placed timing figure
    make synth LANES=2  # the LANES = 2 count (build/cbf_lanes2)

`build/` is where every stage writes its database; it is not committed.
