Release 1.1 run on a second host type (unfinished)
===================================================

``make signoff`` was started once from a clean work tree of commit 7e836c5, whose build files are
those of f4935d8 (the flow of runs/pd14_release_prep.rst), with build/ a new empty folder, at
18:15:40 UTC. It is the first run of that flow under make and the first whole build on this
host type:

- host: 15 cores of an Intel Xeon at 2.00 GHz (family 6, model 85, with AVX2, FMA and AVX-512),
  47 GB, Debian 13.6, glibc 2.41;
- tools: OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, signoff 1.6d, the same versions as the AMD
  EPYC host of pd11, pd12 and the t2 trial of runs/pd14_release_prep.rst;
- threads as the Makefile pins them: 8 for each stage, 14 for the detailed and ECO routes.

The run had not ended when this record was written. At 23:29 UTC, 5 hours 13 minutes after its
start, it had finished the first ECO round and begun the second round's extraction; the record
ends there. The second round, the fill, the views, both sign-offs, the own checks and flat timing
had not run, so this run gives no sign-off verdict, no port register skew and no R5 figure yet.

Stage times
-----------

From the stamps' and outputs' dates in the build folder (a stage runs from its stamp to the
next stage's stamp). The AMD column gives the t2 trial's times for the same flow (stages started
by hand, one at a time) and pd12's where t2 has none.

==================================  ===========  ==========================================
Stage                               this host    AMD EPYC host
==================================  ===========  ==========================================
synthesis                           3:10         11 minutes for these four (pd12)
floorplan, scan flops, grid         2:30
placement, scan chains              6:36
repair                              3:11
clock tree                          43:39        23:30 (t2)
global route and repair             34:32        21:30 (t2)
detailed route (14 threads)         78:46        36:20 (t2)
ECO 1: extraction, clock, repair    8:21         about 7 (t2)
ECO 1: route attempt 1 (14 thr.)    55:36        about 26 (t2), stopped on DRT-1231 both times
ECO 1: route attempt 2 (14 thr.)    62:57        about 30 (t2)
ECO 1 in all                        140:53       66:07 (t2)
==================================  ===========  ==========================================

This host takes 1.4 to 2.2 times as long as the AMD host for every stage; the routes, which run
at 14 threads, slow the most (2.1 to 2.2 times). The clock tree stage shared the machine with a CI run for its
first 25 minutes (that run was pinned to 7 other cores).

Does the build repeat on another host?
--------------------------------------

Every figure that the stages print equals the t2 trial's on the AMD host, which ran the same
scripts on pd11's repaired placement (equal to this run's: the same cell count and the same
repaired timing, -0.5 ps setup):

==========================================  ===========================================
Figure                                      both hosts
==========================================  ===========================================
tree step, setup at SS / hold at FF         -3.1 / +12.0 ps
tree step, report port flops                -12.6 to +4.9 ps about 300.9 ps, 20 outside 10 ps
tree step, worst clock pin slew (estimate)  64.0 ps at SS on clknet_1_0_1_clk
global route, setup at SS before repair     -109.9 ps
global route, setup / hold after repair     -24.5 / -1.8 ps
detailed route                              0 violations
ECO 1, routed start                         -48.1 ps setup at SS, -5.6 ps hold at FF, 66.8 ps clock slew at TT
ECO 1, report leaves                        6 delay buffers removed, 2 skipped, 23 refused at the cap
ECO 1, repair                               2,089 cells added, 4,180 nets touched, 2,083 wires removed
ECO 1, first route attempt                  DRT-1231 at the start of iteration 2 on
                                            u_givens.total_d[2][13] and u_align.g_held[9].word_q[21] (SE)
ECO 1, after its route                      -12.1 ps setup at SS, -9.4 ps hold at FF, 61.0 ps
                                            clock slew at TT, 65 flavour swaps, worst report
                                            leaf 33.2 ps from the mean of 291.4 ps at SS
==========================================  ===========================================

So up to the first ECO round's repair, the flow gives the same result on both host types. The
Makefile now gives every tool glibc's generic math paths; t2's stages were started by hand, and
whether their sessions had that setting is not recorded, so this run does not tell whether the
setting is needed. The release 1.0 rebuild, which departed in this round's repair, used the
flow of b2125b1 without it.

The tree at each corner
-----------------------

flow/tree_probe.tcl read the tree step's database (cts.odb) at each corner with the tree step's
own wire figures (23 ohm/um between tree buffers, 48 ohm/um on leaves), as the nominal arrival
midway between the early and late derated edges, over the 10,610 flops (SRAMs apart):

=======  ===========  ===========  =====================  ===========  =====================
Corner   mean flop    latest flop  report port flops      outside 10   V stream port flops
=======  ===========  ===========  =====================  ===========  =====================
SS       305.6 ps     356.1 ps     -13.6 to +5.0 ps       20 of 408    -11.6 to +5.1 ps
TT       236.7 ps     276.2 ps     -14.3 to +4.4 ps       5 of 408     -8.2 to +4.7 ps
FF       199.1 ps     233.5 ps     -15.8 to +5.0 ps       9 of 408     -6.3 to +4.6 ps
=======  ===========  ===========  =====================  ===========  =====================

The tree step's own figure at SS, on the platform's signal wire figure for the leaves, is -12.6 to
+4.9 ps about 300.9 ps. The same probe on the extracted views of the finished build gives the
routed figures at each corner; this run has not reached them.

Where the time goes, and what it means for the 5-hour target
------------------------------------------------------------

Up to the end of the first ECO round this host took 5 hours 13 minutes, against about 2.5 hours
for the same stages on the AMD host. The two routes of the first round took 119 minutes, and the
first of them (56 minutes) was lost: the router stopped with DRT-1231 at the start of its third
iteration, as it did in t2 and, on u_givens.total_d[2][13]/SE, in pd11's first round. Both pins
are scan enable pins of flops that the round did not touch; their nets lose their wires and the
second attempt routes clean. With the second round, the views and the sign-off steps still to
come (about 50, 10 and 100 minutes at this host's pace), the whole run would take about 8 hours
here. So the flow as committed does not meet the 5-hour target on this host type. The lost
attempt is the largest single item that the flow could remove; the detailed route (79 minutes)
and the second ECO route are the next.

The first round ends where t2's did, with the worst report leaf 33.2 ps from the mean on the
flow's extraction at SS (sign-off's port register skew, over every port register at each corner
on its own extraction, is not this figure) and setup and hold still to be trimmed by the second
round, which leaves the clock alone.

No layout picture is committed with this record: the run has not reached the final layout, and
the placement is pd11's (runs/cbf_placed.png).
