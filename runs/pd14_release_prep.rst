Toward release 1.1: repeatability, one timing order, two ECO rounds and a fourth tree attempt
=============================================================================================

This record covers the first session of the work for release 1.1. It changes the flow in five
places and runs the changed tree step as a trial from pd11's repaired placement. The trial is
not a release run: its stages ran one at a time outside make, and no `make signoff` was run on
the changed flow. The commits are on main after fb7c240 (README status names them).

Repeatability of the first ECO round
------------------------------------

A clean run of release 1.0 on another build machine departed from the release record in the
first ECO round's repair. flow/eco_repeat.sh runs that round's steps before its route
(extraction, clock nets over the slew target, repair and incremental global route) from a
build's route.odb into a scratch folder at 8 threads, and compares the SPEF (without its date),
the clock net list and the placed database with the build's own. On pd11's route.odb, with the
ECO scripts of fb7c240:

=================================================  ==========  ==========  ============  =====
Repeat                                             SPEF        clock nets  eco_placed    time
=================================================  ==========  ==========  ============  =====
as built                                           same        same        same          239 s
GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA         same        same        same          222 s
=================================================  ==========  ==========  ============  =====

Both repeats give pd11's round one exactly (2,186 cells added, 4,298 nets touched, estimated
+6.0 ps setup at SS and +16.0 ps hold at FF). The second takes glibc's generic code for exp,
log, pow, sin and atan, as a host without FMA or AVX2 would. Those functions do differ there: a
small C test over 20 million arguments gave other last bits for all five (sqrt the same). On this
database no decision of the round turned on such a bit.

So the round repeats exactly on this machine, with either math path, and the cause of the
release 1.0 departure was not found here. The other machine's databases and tool versions
were not available to compare. What the project controls is now fixed in its files:

- every tool that make starts takes glibc's generic math paths (``GLIBC_TUNABLES`` in the
  Makefile), so that a CPU with other vector units computes the same bits;
- each stage's stamp holds the OpenROAD and Yosys versions, the kit path, the thread count and
  that setting, so that a stage is redone when any of them changes instead of being mixed with
  stages made under others;
- the ECO round's extraction is redone when its input's content changes, not by file date;
- the scan-input hold buffers of flow/common.tcl are made in name order, not in the timer's
  slack order, whose ties have no fixed order;
- the detailed route deletes an old violation report before it runs, and the views' SPEF loses
  its date line.

A read of every project script (Makefile, flow/, constraints/, scripts/) for hash order, file
order and ties found no other order that rests on them: Tcl dicts keep insertion order and are
filled in database order, every Python set and glob is sorted, OpenSTA's register and fan-in
collections are ordered by pin id and its path lists break ties by pin name. Two faults found
on the way stand in the README: the scan stitch of flow/scan.tcl cuts each chain's bands by x
where its comment says y, and scripts/mutant_proofs passes or fails on wall-clock limits that a
slower host could reach.

Where the ECO route's time goes
-------------------------------

Each ECO route of pd11 (one attempt, 8 threads) took 31 to 37 minutes for a few hundred to a
few thousand nets, whatever the round touched. From the router's own lines:

=====================  ==============  ==========  ==========  ==========  ==========
Step                   detailed route  ECO 1       ECO 2       ECO 3       ECO 4
=====================  ==============  ==========  ==========  ==========  ==========
pin access             2:45            2:52        3:03        3:09        3:34
track assignment       0:23            0:21        0:23        0:23        0:22
iteration 0            16:25           13:02       13:18       12:42       13:26
iteration 1            18:43           13:09       12:45       13:25       14:05
iterations 2 to end    12:59           stopped     4:57        4:41        5:30
=====================  ==============  ==========  ==========  ==========  ==========

On a database that already has wires the router runs its first three iterations in its
incremental mode, which routes only the nets without wires. It still builds every clip of the
die in iterations 0 and 1, and those two sweeps are 26 of the 31 to 37 minutes, at about 7.4
cores each. Pin access is redone for every instance. The router has no option that limits a
pass to the touched area, so these steps cannot be skipped. What can be cut is the number of
routes and their cores. The first round of pd11 routed twice: its first attempt stopped on
DRT-1231 in iteration 2, after 29 minutes, at a scan enable pin beside a new cell, and the retry
took 37 more. That handling stays.

The flow now runs two rounds instead of four, and the detailed and ECO routes take 14 threads,
since nothing else runs beside them in a build.

The tree step, fourth attempt
-----------------------------

Cause
~~~~~

A scratch session (not committed) timed every clock pin of pd11's route.odb twice at SS: on the
flow's extraction, and on the estimate that the tree step used (M5's figure, 19.3 ohm/um, on
nets between tree buffers, the platform's signal figure on leaves). The wire delay of each net,
from its driver's output to its latest load, compares as follows:

=================================  ====  ============  =========  =====
Nets (routed wire)                 nets  extracted ps  estimate   ratio
=================================  ====  ============  =========  =====
between buffers, under 40 um       124   0.6           0.6        1.05
between buffers, 40 to 80 um       64    5.1           4.3        1.19
between buffers, 80 to 120 um      20    10.9          7.8        1.39
between buffers, 120 to 160 um     13    14.0          10.2       1.36
between buffers, over 160 um       6     25.0          12.7       1.96
leaves, under 40 um                391   2.1           1.3        1.58
leaves, 40 to 80 um                213   6.3           4.2        1.49
=================================  ====  ============  =========  =====

The latest report flop (u_report.u_north.entry[186], +53.2 ps about the mean of 283.2 ps)
hangs on clkbuf_report_66 below clkbuf_split_1, whose net spans 178 um (M4 83, M5 79, M6 12 um)
to 29 loads: 30.2 ps of wire against 12.5 estimated. Above it, clknet_3_2_0_clk runs 46 um of
its 100 um on M3 because three clock gates sit on it (11.9 ps against 6.3), and clknet_3_2_1_clk
takes 11.5 against 6.9. The report flop's clock came 30.4 ps later than the estimate placed it,
27.9 ps of that in those three wires and 4.3 ps in clkbuf_report_66, whose input slew they made
worse. So the late branch has three causes, all named before in
runs/pd10_pointer_signoff.rst: long nets between tree buffers, estimated far too fast; gates on
trunk nets, which the global router routes as leaves on M2 and M3; and slew copies fed from
their driver's own feed net, which may lie far away.

Changes
~~~~~~~

flow/cts.tcl, in one attempt:

1. Every clock gate gets a buffer of its own beside it (BUFx4, SLVT), and the balance moves
   that buffer, so no gate pin stands on a trunk net.
2. A slew copy is fed from the nearest tree net of the same gated branch whose driver switches
   within 5 ps of the copy's original feed, instead of always from that feed.
3. A net between tree buffers whose wire takes more than 10 ps to its farthest load is split by
   position, as a slow net is (up to three rounds, after the first split and after the balance).
4. The tree is judged on wire figures fitted to the table above: 23 ohm/um between buffers and
   48 ohm/um on leaves (1.2 and 1.5 times the figures used before). Repair keeps the platform's
   signal figure.
5. No branch moves onto the port buffer's own net. The first trial (t1, with 27 ohm/um between
   buffers) let the balance hang gates there, which gave that net 118 ps of slew by estimate and
   every flop a later clock; t2 has this fix.

Results
~~~~~~~

Both trials started from pd11's repaired.odb (the placement is unchanged) and ran the tree step
and the global route at 8 threads, outside make. Tree figures of the scratch session are at SS,
mean of early and late arrival, over the 10,610 flop clock pins and the 408 report port flops.

=========================================  =====================  =====================  =====================
Figure                                     pd11                   t1                     t2
=========================================  =====================  =====================  =====================
tree step, setup at SS / hold at FF        -0.5 / +12.0 ps        -10.1 / +12.0 ps       -3.1 / +12.0 ps
tree step, report flops (its estimate)     -13.1 to +18.3 ps      -8.0 to +4.9 ps        -12.6 to +4.9 ps
tree step, outside 10 ps (its estimate)    142                    0                      20
tree step, mean flop arrival (estimate)    290.4 ps               319.9 ps               300.9 ps
global route, setup / hold after repair    -0.0 / -18.2 ps        -36.0 / +5.2 ps        -24.5 / -1.8 ps
global route, mean / latest flop           307.4 / 392.9 ps       324.4 / 381.5 ps       315.8 / 382.9 ps
global route, report flops                 -9.4 to +45.9 ps       -9.5 to +28.0 ps       -19.6 to +38.6 ps
global route, outside 10 ps                225                    249                    255
detailed route, extracted, mean / latest   283.1 / 363.7 ps       --                     291.7 / 352.8 ps
detailed route, report flops               -10.6 to +53.2 ps      --                     -17.9 to +51.3 ps
=========================================  =====================  =====================  =====================

The global route figures are on the global router's parasitics, which read pd11's tree 24 ps
later on average than its extraction did but kept the report branch's shape (+45.9 against
+53.2 ps). On that reading the changes shorten the late end of the report flops by 7 ps (t2)
to 18 ps (t1), widen the early end and leave as many flops outside the window: the tree step's
own estimate still misses the routed report branch by about 34 ps. On t2 the latest report flop
(u_report.u_north.entry[184]) hangs below clkbuf_split_70, a slew copy that took over the
north report leaves, whose net the global route reads at 21.2 ps of wire against 9.3 estimated,
with clknet_3_2_0_clk at 13.0 against 4.8 although no gate stands on it now. Fitted wire
figures do not close that gap: the nets that carry the report branch route longer than their
Steiner trees by more than the average net does.

t2 went on to the detailed route and the first ECO round of the release 1.1 flow, again outside
make (detailed and ECO routes at 14 threads, the rest at 8):

- Detailed route: 36:20 minutes (iteration 0 10:17, 1 13:01, 2 6:02), peak 33.8 GB, no
  violations. On the flow's extraction the report flops spread -17.9 to +51.3 ps about a mean of
  291.7 ps (pd11 -10.6 to +53.2 about 283.1), 295 clock pins lie more than 10 ps from the mean
  (pd11 349), and the latest flop is at 352.8 ps (pd11 363.7).
- ECO round one started from -48.1 ps setup at SS and -5.6 ps hold at FF (pd11 -5.9 and -20.9)
  and a clock slew of 66.8 ps at TT. Its repair took 5 minutes and added 2,089 cells on 4,180
  nets; of the report leaf moves, 6 delays were removed, 2 skipped and 23 refused at the cap of
  two skips a net. Its route stopped on DRT-1231 in iteration 2 after about 26 minutes (pin
  access 1:52, iteration 0 10:28, iteration 1 9:18), at u_givens.total_d[2][13]/SE, the pin of
  pd11's first round, and u_align.g_held[9].word_q[21]/SE; the retry routed in about 30 minutes.
  The round took 3,967 s in all, and left -12.1 ps setup, -9.4 ps hold, 61.0 ps clock slew at
  TT and the worst report leaf 33.2 ps from a mean of 291.4 ps.
- ECO round two started from -24.1 ps setup and -9.3 ps hold (the round's own timing, after the
  threshold tune), split one clock net and added 13 cells on 89 nets, estimated at +8.0 ps setup
  and +10.1 ps hold. The build machine was restarted during its route, and the scratch folders
  of t2 were lost with it, so t2 has no routed round two, sign-off or clock_insertion figure.

So on the routed tree t2 narrows neither the report flops' spread (69.2 ps against 63.8) nor the
late end (51.3 against 53.2 ps) by much, and it moves the early end out by 7 ps. It lowers the
latest clock arrival by 11 ps and the clock pins outside the window by 54. Its setup after the
global route is 24 ps worse than pd11's, which the first ECO round has to make up. The release
run of runs/pd15_release.rst builds this tree with make from an empty folder.

