Parasitics before the SDC in every ECO round (trial, not taken)
================================================================

Since runs/pd11_late_branch.rst only the fourth ECO round reads the SPEF before the SDC, as
sign-off does. Rounds one to three read the SDC first, so the port budgets of their repair count
from a register that at_mean_arrival picks on unannotated arrivals, up to 50 ps off the one that
sign-off picks. This trial made the parasitics-first read unconditional in flow/eco.tcl and
flow/eco_tune.tcl (the setting ``CBF_ECO_SPEF_FIRST`` was dropped) and ran rounds one to four,
fill, the views and the macro's sign-off at 8 threads. The change was made on a branch of
ff076e4, and the run started from a copy of the pd12 build up to route.odb, whose files equal
pd11's. It is not on main: the run table's row has no commit.

Rounds one and two ran on the first day (from 23:17), rounds three and four on the next. Round
four was stopped once by the kernel's out-of-memory killer during its route, when a proof job of
49 GB ran beside it. It was started again from its beginning and finished clean.

Figures
-------

The flow's figures are those of each round's own log, on the routed and extracted database.
Round one's start already differs, because the trial counts the ports as sign-off does.

================================  ====================  ====================
Figure                            pd11 (taken)          trial
================================  ====================  ====================
round 1, routed start, SS setup   -7.6 ps               -36.4 ps
round 1, cells added              2,186 (4,298 nets)    2,191 (4,305 nets)
round 1, end: setup / hold        +2.1 / +1.8 ps        +2.0 / +1.4 ps
round 1, worst report leaf        50.9 ps               53.4 ps
round 2, end: setup / hold        +9.0 / +10.1 ps       +9.1 / +10.0 ps
round 3, end: setup SS            -17.0 ps [1]          +9.2 ps
round 3, worst report leaf        51.7 ps               54.1 ps
round 4, end: setup / hold        +9.1 / +10.2 ps       +9.2 / +10.2 ps
round 4, worst report leaf        51.7 ps               54.2 ps
sign-off, setup SS / hold FF      +9.1 / +10.1 ps       +9.2 / +10.2 ps
sign-off, outputs setup SS        +43.6 ps              +42.7 ps
sign-off, port register skew SS   51.7 ps (pass)        54.2 ps (fail)
sign-off verdict                  SIGNOFF PASS          SIGNOFF FAIL (clocks)
================================  ====================  ====================

[1] Read with the SDC first; read in sign-off's order the same database gave +9.1 ps.

Setup is ahead by 0.1 ps, hold equal, the router clean in every round, and the third round's
own tune step now reads what sign-off reads. The port register skew fails:

::

FAIL  clocks       9 of 10 items passed fail port_skew/func/SS/clk: 0.054164 ns (at most
0.05208), u_report.u_north.entry[146]$_DFFE_PP_/CLK at 0.3365, mean 0.2823; 3 of 527 port
registers over SIGNOFF FAIL cbf (not signed off): 28 passed; failed: clocks, rebuilt

The ``rebuilt`` failure is expected, since the trial's views differ from the committed ones.

Cause
-----

The worst port register is the one of pd11, 2.4 ps later. A scratch session (not committed)
expanded its clock path on each build's SS view (final database and SPEF, the SDC's clock
without derates). Up to the input of clkbuf_split_1 every stage is within 0.2 ps of pd11's. On
the net that clkbuf_split_1 drives, the buffer is 2.6 ps faster (50.0 fF of load against 51.7
fF), but the wire to clkbuf_report_22 takes 17.0 ps against 12.7 ps, with a slew of 76.9 ps
against 70.0 ps at that buffer's input, which then takes 0.9 ps longer. The flop's clock comes
2.7 ps later in that session and 2.4 ps later in sign-off.

The clock steps of round one were the same in both runs (two nets split, 9 delay buffers
removed, 3 stages skipped), and both rounds destroyed and routed that net again: its DEF record
before round one (the shared route.odb) differs from both builds' records after it. After round
one it does not change again in either build up to fill. The route that round one gave it is
what differs, from its global route on (65 M4 and 30 M5 guide boxes against 60 and 27). pd11's
runs south on M5 and then west on M6 to the report buffers. The trial's steps west in a
staircase of M4 and M5 with a short M6 piece, with 11 um of M6 against 19 um and 61 um of M4
against 56 um, 154 um of wire against 158 um (runs/pd13_clock_net.png, drawn by
flow/net_picture.py: pd11 on the left, the trial on the right; M4 ochre, M5 red, M6 purple,
clkbuf_report_22 the black square). The trial's repair put 5 more cells and 7 more nets into the
same routing, and the global router found another path for the clock net.

So the parasitics-first read changes nothing in the tree itself. What it shows is that pd11's
0.4 ps of margin on the port register skew is smaller than what one route of one
clock net can change, and any change to the repair of rounds one to three puts it at risk.

Decision
--------

Not taken. pd11's build stays the macro's. The open item stays in the README, with this run as
its evidence. What would make the change safe is a tree whose report leaves do not hang on a
clock net that the signal router can reroute at will, for example routing clock nets on M5 and
M6 only, or guides fixed before the round's route. Neither was tried as a run. Three scratch
sessions (not committed) tried to route that net again on the trial's last database with clock
wires held to M5 and M6, and none of them changed its guides. An incremental global route, after
the net's wires were removed and one of its sinks connected again, left them as they were; that
session had loaded no Liberty or SDC (GRT-0300), so the router may not have known the net as a
clock. A full global_route without the SDC printed no count, and one with the SDC and -verbose
reported "Routed nets: 0" (GRT-0014): it routes only nets without wires, and the net still had
its wires there. The probe therefore shows nothing about the layer rule.

Not run on the trial: the column, its sign-off, the own checks and flat timing.

The column's port slack rows were retried at the same time on the pd11 build with signoff 1.6d
(``signoff run signoff/cbf_column.toml --only slack``): setup -0.46046 ns and hold -0.35019 ns
at SS, the figures of runs/pd12_clean_rebuild.rst.