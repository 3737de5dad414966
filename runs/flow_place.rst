First placements of the full-size netlist
=========================================

``make place`` takes the netlist through the floorplan, scan swap, power grid, timing-driven
global placement, chain stitching, electrical repair and legalisation. Timing is the ideal-clock
estimate at SS with placement parasitics, 5% derates, 10% on the SRAMs and 30 ps of uncertainty.
No timing repair runs at this stage.

Global placement time
---------------------

The first run spent 3,944 s in global placement alone. Each timing-driven iteration rebuffers the
netlist virtually, and with ABC's 10,282 buffers still in place that pass crawled through the
124,000 pins (a try with one reweight instead of two had not finished after 25 minutes).
Removing the buffers before placement, as the stock flow does, and reweighting once at 20%
overflow brought it down to 212 s on the same netlist. Electrical repair then rebuilds the
buffering on the placed netlist.

====================================  =======================  ==================
Global placement                      time                     netlist
====================================  =======================  ==================
ABC buffers kept, two reweights       3,944 s                  113,310 cells
ABC buffers kept, one reweight        over 1,500 s, stopped    113,310 cells
buffers removed, one reweight         212 s                    113,310 cells
buffers removed, one reweight         113 s                    85,873 cells
====================================  =======================  ==================

Placed results
--------------

The die width follows from the scanned cell area at 53%. Two runs decided the present state: the
first on the stock ABC mapping at LANES = 2, the second on the one-round mapping at LANES = 1 with
the restructured aligner, smoother and Givens stage.

==============================  ======================  ======================
Figure                          stock mapping, L=2      one round, L=1
==============================  ======================  ======================
die                             95.85 x 383.40 um       91.80 x 367.20 um
scanned cell area               14,210 um2              12,697 um2
utilisation, placed             53.7%                   53.4%
scan chains                     1,264 or 1,265 flops    1,324 or 1,325 flops
worst setup slack               -1,345.0 ps             -498.1 ps
total negative slack            -644,382 ps             -186,012 ps
SLVT share, placed              11.2%                   17.8%
global placement                133 s                   113 s
==============================  ======================  ======================

Lines of the second run::

  floorplan: die 91.80 x 367.20 um, cells 12697 um2, macros 4682 um2, utilisation 53.1%
  place: global placement done after 113 s
  place: electrical repair done after 140 s
  place: legalisation done after 143 s
  place: worst slack -498.1 ps, total negative slack -186012.0 ps

Worst endpoint of each unit in the second run:

==========  ===========  ===================================================
Unit        slack (ps)   endpoint
==========  ===========  ===================================================
u_givens    -498.1       u_givens.u_rsqrt_energy.a0_1_q[10]
u_align     -327.1       u_align.reference_difference_q[0][33]
u_report    -313.9       u_report.u_merge.u_south.skid_data[90]
u_smooth    -274.9       u_smooth.u_rsqrt.a0_1_q[10]
u_input     -268.8       u_input.u_skid.skid_data[23]
==========  ===========  ===================================================

In the first run the ten worst paths all started at ``u_givens.phase[0]``, whose select fanout
took 14 buffers before the first product (2,326 ps against 981 ps required). The RTL now
registers copies of those selects. In the second run the Givens stage is still worst, from the
energy register through the coefficient table of its reciprocal square root.

Two of the other paths are chains of repair buffers on high-fanout nets. ``rst_q_n`` reaches
``u_input.u_skid`` through 14 buffers in series (490 ps) before the data mux, and
``rpt_s_ready`` (470 ps input delay) reaches the south slice's 97 data enables through 18 buffers.
Electrical repair strings buffers along the wire rather than building a tree; timing repair
rebuilds such nets, and the RTL has since taken the port readies off the data enables. An
earlier netlist also had the H0 read data feeding a whole 16 x 12 product in one cycle, where
the plan gives that product two cycles.

Checks
------

``scripts/check_floorplan build/cbf/placed.odb`` passes on both runs, and its self-test catches
all ten damaged copies (macro orientation, a cell in a halo, utilisation, a pin on the east
edge, a moved rpt_s pin, a broken chain, a stray M7 shape, an M8 strap off its M6 strap, signals
allowed on M7, SLVT above 32%).

``signoff run --early`` on the first placed database failed sdc only, because the configuration
had no port budget for the resets, the scan ports and the shift mode. With those entries added it
passes on the second one::

  PASS  placement    2 of 2 items passed, 10 s
  PASS  exceptions   3 of 3 items passed, 65 s
  PASS  constrained  19 of 19 items passed, 66 s
  PASS  sdc          20 of 20 items passed, 66 s

A whole ``.ci/run`` on a fresh copy with an empty home (model tests, bench, coverage, mutants,
synthesis to placement, the early run and this check with its self-test) took 12 minutes 21
seconds. On the RTL it saw, placement gave -639.2 ps of worst slack and -138,054 ps in total.

Not done here: timing repair, the clock tree, hold, and the fast corner.

Failure checks on bad inputs
----------------------------

Each stop of the placement stage was seen to fail once, on the placed database of the clean run
of commit 649b42b, with one fault put in by hand in a scratch session (nothing of it is
committed):

==============================================  ================================================
Fault                                           What the flow printed
==============================================  ================================================
a port name misspelled in a copy of the SDC     ``Error: typo.sdc, 51 stoi`` in read_constraints
both output delays of v_ready removed           ``Warning: There is 1 unconstrained endpoint.``,
                                                then ``place: check_setup finds unconstrained or
                                                unclocked logic``
the VDD pin of one cell disconnected            ``check_supplies: 1 supply pins are not
                                                connected``
a bank SRAM moved off its site by 7 nm          ``[ERROR DPL-0033] detailed placement checks
                                                failed.``
==============================================  ================================================

One gap showed: with only the -max output delay of v_ready removed, the -min delay left the port
constrained for check_setup, and nothing stopped. The signoff sdc check, which CI runs through
``signoff run --early``, holds every port's -max to its budget, but that fault was not tried
against it.
