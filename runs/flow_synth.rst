First full-size synthesis at both LANES values
==============================================

We synthesised the complete RTL of ``cbf`` at LANES = 2 and LANES = 1 (``make synth`` and
``make synth LANES=2``), each pair from the same sources. The script is ``flow/synth.tcl``: yosys
with read_slang, the SS libraries of LVT, RVT and SLVT, Booth multipliers, Kogge-Stone carry
logic, no full-adder map, ABC mapping for delay at 1041.6 ps, and the ten SRAMs as black boxes.
Every flop maps to DFFHQNx1 (LVT), which has the scan twin SDFHx1. Cells are counted as the size check counts
them, with buffers and ties left out and the macros in.

Results
-------

The first pair used ABC's stock delay script. A second pair, on later RTL, used
``flow/abc.script``, a single mapping round: the stock script's repeated rounds and area recovery
had deepened every cone and turned the adders into ripple chains.

=========================  ===========  ===========  ===========  ===========
Figure                     stock, L=2   stock, L=1   one round,   one round,
                                                     L=2          L=1
=========================  ===========  ===========  ===========  ===========
logic cells                101,482      99,311       88,030       85,873
all cells                  108,839      106,570      92,309       90,070
buffers                    7,355        7,257        4,277        4,195
flops                      10,116       10,381       10,328       10,593
clock gates (ICG)          45           53           45           53
cell area with macros      18,059 um2   17,824 um2   16,753 um2   16,511 um2
SLVT share of cells        16.7%        16.6%        23.1%        21.5%
synthesis time             7.5 min      7.5 min      2.1 min      2.0 min
=========================  ===========  ===========  ===========  ===========

Named flops by unit in the second pair, which show where LANES acts:

==========  =========  =========
Unit        LANES = 2  LANES = 1
==========  =========  =========
u_input     582        585
u_align     3,478      3,478
u_smooth    1,101      1,363
u_givens    3,785      3,785
u_report    837        837
==========  =========  =========

All four netlists are well above the planned 50,000 cells, and all pass the size check, whose
ceiling is 1.5 times the 100,000 cells of the limits. LANES = 1 saves only 2 to 3% of the cells,
because the Givens stage keeps the same registers at both values and the smoother gains flops at
LANES = 1. LANES = 1 is nearer 50,000 and is now the default build (``make synth``); LANES = 2
builds with ``make synth LANES=2`` into ``build/cbf_lanes2``.

Clock gating
------------

The RTL gates its held register groups itself through ``cbf_clock_gate`` (45 gates at
LANES = 2). We do not run yosys ``clockgate`` on the remaining enabled flops. Its gates would take
a constant test enable, so in shift mode those registers would shift only when their functional
enable happened to be high. Gating every pipeline enable would also add some hundred more gated
branches for the clock tree to balance.

Not checked here: per-unit cell counts (the netlist is flat), and timing, which the placement run
records.
