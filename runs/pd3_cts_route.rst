Clock tree and global route of the placed macro
===============================================

These runs took the repaired placement of commit 649b42b (``make repair``, worst setup slack
−0.6 ps at SS with an ideal clock) through ``flow/cts.tcl`` and the global route of
``flow/route.tcl``. The netlist holds 10,600 scan flops, ten SRAMs and 53 clock gates. Clock figures
are at SS with parasitics estimated from placement and the clock wire priced as M5, as
``scripts/clock_insertion`` measures them. Slack is after the stage's own repair, setup at SS and
hold at both corners, with a hold margin of 10 ps.

First run
---------

The stage as it stood built a register tree of LVT BUFx12 with seven buffers on every register
path, and balanced the branches to a mean flop arrival of 413.5 ps::

    cts: balance round 1, mean flop arrival 406.6 ps, worst branch offset 34.8 ps, 38 changed
    cts: balance round 4, mean flop arrival 413.5 ps, worst branch offset 13.0 ps, 0 changed

That is 63 ps over the specification's 350 ps before any spread is counted. The stage then repaired
setup to +0.04 ps and hold with 2,526 buffers, and stopped in its last report::

    [ERROR STA-0562] report_clock_skew -path_delay is not a known keyword or flag.

``tee`` passes a braced block to the tool as one command, so the four report commands ran as one.
No database was written. The report is now written with plain redirection, as in the repair stage,
and the database is written ahead of it.

Where the insertion delay goes
------------------------------

A clock path of the second run (SLVT tree, below) shows the pieces, late arrivals in ps::

    59.5   59.5 ^ clk (in)                                  136 ps slew
    38.6   98.1 ^ delaybuf_24_clk/Y (BUFx12_ASAP7_75t_SL)
    25.3  123.4 ^ delaybuf_25_clk/Y (BUFx12_ASAP7_75t_SL)
    22.1  145.5 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)
    ...   six tree buffers, 25 to 33 ps each
    56.4  387.5 ^ clkbuf_leaf_6_clk_regs/Y (BUFx12_ASAP7_75t_SL)

The port's driving cell (BUFx2 in the SDC) drives the wire to both tree roots, 21 fF, and costs
60 ps with a slow edge into the next buffer. The tree builder puts the clock gates on a tree of
their own, and then delays the whole register tree by two buffers (about 60 ps) to meet the
gated branches. Levels 1 and 3 of its H-tree (segments of 66 um and 34 um) take two buffers in
series each, and the register path had seven tree buffers with 167 clusters as with 278.

Fix
---

Three changes went into ``flow/cts.tcl``. The tree uses BUFx12_ASAP7_75t_SL, which took about
50 ps off the mean arrival. A BUFx12 beside the clock port now drives both tree roots, which took
another 17 ps. Clusters are 40 sinks within 50 um, which did not remove a level. Another try, the
tree builder's own buffer spacing (``-distance_between_buffers 100
-branching_point_buffers_distance 10``), gave eight buffers on the register path and was stopped.

======================================  ===============  ===============  ====================
Figure (SS)                             LVT tree         SLVT tree        SLVT, port buffer
======================================  ===============  ===============  ====================
mean flop arrival                       413.5 ps [1]     362.0 ps         344.9 ps
flop arrival                            not measured     347.1–379.0 ps   329.9–362.6 ps
SRAM clock pins                         not measured     353.7–372.4 ps   336.1–354.8 ps
largest insertion delay                 not measured     379.0 ps         362.6 ps
same, late derated                      not measured     404.9 ps         387.5 ps
clock pins above 350 ps                 not measured     10,543           2,089
report port flops about the mean (ps)   not measured     −12.1 to +16.8   −12.5 to +16.4
report port flops outside 10 ps         not measured     13 of 395        13 of 395
delay buffers added by the balancing    35               40               40
setup WNS / TNS at SS                   +0.04 ps [2]     −0.7 / −1.3 ps   −0.7 / −1.3 ps
hold WNS at SS / FF                     not reached      +19.6 / +9.5 ps  +19.6 / +9.4 ps
setup WNS at FF                         not reached      +204.6 ps        +205.7 ps
hold buffers                            2,526            4,241            3,172
======================================  ===============  ===============  ====================

[1] From the stage's balancing, before repair; the run wrote no database.
[2] After setup repair, before hold repair.

Both checks of ``scripts/clock_insertion`` still fail on the last tree::

    clock_insertion: 10600 flops, arrival 329.9 to 362.6 ps, mean 344.9 ps
    clock_insertion: largest insertion delay 362.6 ps at u_givens.alpha_2_re[3]$_DFF_P_/CLK, 387.5 ps late derated (limit 350 ps)
    FAIL 2089 clock pins in all are above 350.0 ps
    clock_insertion: report port flops -12.5 to +16.4 ps about the mean
    FAIL 13 report port flops in all are outside the window

The mean now sits under the limit, but the flops spread over 33 ps about it. The next step is
fewer levels: a tree of our own above the leaves, or the register tree built without the delay
buffers at its root and the gated branches brought up to it. The report port flops outside the
window are entries of the north slice (−12.5 ps) and of the south buffer (+16.4 ps). The balancing
centres each gate on its port flops as a whole, so it cannot correct a spread inside one gated
branch. Whether that is the cause here was not checked.

Global route
------------

The global route ran on the last tree, with signals on M2 to M6 and the clock on M4 to M6. It
needed five extra iterations and then had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              484317        211006           43.57%             0 /  0 /  0
    M3              834408        455636           54.61%             0 /  0 /  0
    M4              763658         84566           11.07%             0 /  0 /  0
    M5              798870        226851           28.40%             0 /  0 /  0
    M6              623228         30950            4.97%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 735855 um
    [INFO GRT-0303] Global routing runtime = 00:03:38

On global-route parasitics, before the stage's repair, setup at SS lost 70 ps against the tree's
estimate, and the wire added hold misses at both corners::

    route: global route, before repair, SS, worst setup slack -70.9 ps, total -10727.5 ps, worst hold slack -23.5 ps, total -137.0 ps
    route: global route, before repair, FF, worst setup slack 167.6 ps, total 0.0 ps, worst hold slack -46.4 ps, total -7284.8 ps

The stage's repair on these parasitics then closed setup, with 749 buffers and 405 cells resized
(269 of them to a faster Vt)::

    final |      18 |     405 |      749 |     17 |    88 |    +0.4% |    0.028 |        0.0 |        0.0 |      0 | u_smooth.u_rsqrt.a0_1_q\[4\]$_DFF_P_/D
    [INFO RSZ-0046] Found 1459 endpoints with hold violations.

Hold repair of those endpoints (worst −46.4 ps at FF) was still running when the runs' time ran
out, and was stopped. So there is no repaired hold figure at global route, and no global-route
database was written.

On the first try of the stage (on the tree without the port buffer), ``check_antennas`` ran for more
than 16 minutes after the global route and was stopped. The kit's technology LEF has no antenna
rule on any of its 30 layers, so the checker could find nothing. The stage now counts the layers
with a rule first and skips both antenna steps where there are none::

    route: 0 layers with antenna rules

Not run
-------

Detailed route was not run, because it needed over 21 GB on the trial placement and would not have
ended inside the time given to these runs. The changed antenna step has run only on a kit without rules, so the branch that repairs is untested.
Nothing here is on extracted parasitics, and ``signoff`` has not run on these databases.
``repair_design`` reported 56 nets with a single pin (``u_report.bank0_high[18]`` and others),
which were not looked into. The SLVT share of cells after the tree's and the route's repairs was not
counted.
