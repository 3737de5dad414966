First full-size synthesis at both LANES values
==============================================

We synthesised the complete RTL of ``cbf`` with ``make synth`` (LANES = 2) and
``make synth LANES=1`` from the same sources. The script is ``flow/synth.tcl``: yosys with
read_slang, the SS libraries of LVT, RVT and SLVT, Booth multipliers, Kogge-Stone carry logic, no
full-adder map, ABC's delay script at 1041.6 ps, and the ten SRAMs as black boxes. Every flop maps
to DFFHQNx1 (LVT), which has the scan twin SDFHx1. Cells are counted as the size check counts
them, with buffers and ties left out and the macros in.

Results
-------

=========================  ===========  ===========
Figure                     LANES = 2    LANES = 1
=========================  ===========  ===========
logic cells                101,482      99,311
all cells                  108,839      106,570
buffers                    7,355        7,257
flops                      10,116       10,381
clock gates (ICG)          45           53
cell area with macros      18,059 um2   17,824 um2
SLVT share of cells        16.7%        16.6%
=========================  ===========  ===========

Named flops by unit, which show where LANES acts:

==========  =========  =========
Unit        LANES = 2  LANES = 1
==========  =========  =========
u_input     582        585
u_align     3,346      3,346
u_smooth    1,101      1,363
u_givens    3,705      3,705
u_report    837        837
==========  =========  =========

Both values are about twice the planned 50,000 cells. Both still pass the size check, whose
ceiling is 1.5 times the 100,000 cells of the limits. LANES = 1 saves only 2% of the cells,
because the Givens stage keeps the same registers at both values and the smoother gains flops at
LANES = 1. LANES = 1 is therefore nearer 50,000, but only by 2,171 cells, and the aligner's loop
budget was worked out for LANES = 2.

Clock gating
------------

The RTL gates its held register groups itself through ``cbf_clock_gate`` (45 gates at
LANES = 2). We do not run yosys ``clockgate`` on the remaining enabled flops. Its gates would take
a constant test enable, so in shift mode those registers would shift only when their functional
enable happened to be high. Gating every pipeline enable would also add some hundred more gated
branches for the clock tree to balance.

Runtime
-------

Each synthesis took about 7.5 minutes on one core, of which ABC took 80%.

Not checked here: per-unit cell counts (the netlist is flat), and timing, which the placement run
records.
