A run from an empty build folder of the pd11 commit
===================================================

The figures of runs/pd11_late_branch.rst come from a build whose first two ECO rounds were reused
with ``make -o``: flow/eco.tcl and flow/eco_tune.tcl had gained the steps of rounds three and four
after rounds one and two ran, so make counted those rounds out of date. This run asks whether the
committed files rebuild that database and its sign-off. A fresh clone of commit ffb8361 (the pd11
record, whose flow files are those of 41ccd23) ran ``make signoff`` at 8 threads with build/
linked to an empty folder, starting at 14:51 UTC on the first day. The session ended during the
fourth ECO round. On the next day, at 20:40, ``make signoff`` was started again on the same
folder from a fresh clone of ff076e4, whose build inputs equal those of ffb8361 (the commits
between them change only documents and scripts/mutant_proofs, which the build does not read).
Make found every stage through the third round current by the content of its inputs, ran the
fourth round from its start, and went on to the end at 23:16. Every database, netlist and view
that the run wrote was compared byte for byte (md5sum) with the same file of the pd11 build.

================================  ============  ================================================
File                              Written       Against the pd11 build
================================  ============  ================================================
synth.v                           14:53         same
floorplan.odb                     14:55         same
placed.odb, placed.v, placed.def  14:59         same
repaired.odb, repaired.def        15:02         same
cts.odb                           15:24         same
global_route.odb                  15:54         bytes differ; its DEF and routing guides same
route.odb                         16:48         same
eco_placed.odb                    16:52         same
eco_retry.odb                     17:32         same
eco_routed.odb, eco.odb           18:26         same
eco2_placed.odb                   18:29         same
eco2_routed.odb, eco2.odb         19:14         same
eco3_placed.odb                   19:18         same
eco3_routed.odb, eco3.odb         19:58, 20:03  same
eco4_placed.odb                   20:43         same
eco4_routed.odb, eco4.odb         21:24, 21:30  same
final.odb, final.def, final.v     21:31         same
final.gds                         21:31         only the dates of 219 library and structure
                                                headers differ; strmcmp finds the layouts equal
views: cbf.lef, cbf_SS/TT/FF.lib  21:33-21:36   same
views: cbf_SS/TT/FF.spef          21:33-21:36   same but the DATE line
cbf_column final.odb, .def, .v    21:45         same
cbf_column final.gds              21:45         only the dates of 231 headers differ; strmcmp
                                                finds the layouts equal
================================  ============  ================================================

Apart from header dates, the global-route database is the one file that differs. A scratch OpenROAD session (not
committed) wrote the DEF and every net's guides from both copies, and both are identical
(24,145,570 and 34,554,654 bytes), as are the two stage logs apart from their time lines. The
detailed route made from it is byte for byte the pd11 one, so the difference lies in data that
the later stages do not read. Its cause was not looked for.

The first ECO round stopped once on DRT-1231, removed one more wire and routed again, as in
pd11, and its 149-line log equals pd11's. The first two rounds therefore give the same databases
with the scripts as committed, and the stale stamps of the pd11 build were the only difference.
The pd11 build ran rounds three and four outside make (its folder holds no eco3.stamp or
eco4.stamp), so their stamps could not be compared. Rounds three and four here ran from make with the
settings that the Makefile gives them, and their placed and routed databases equal pd11's, with
0 violations from the router and a worst register clock slew of 49.1 ps at TT, as before.

Stage times at 8 threads: synthesis to repaired placement 11 minutes, clock tree 22, global
route 30, detailed route 54, the first ECO round 98 (41 of them in the route after DRT-1231),
the second 48, the third 44 and the fourth 50 (36 in its route). Fill took 1 minute, the three
views 5, the column to GDS 9, the macro's sign-off 16, the column's 26, and the own checks
with flat timing 49.

Sign-off and own checks
-----------------------

The run's own sign-off of both levels gave the verdicts and figures of pd11. Each report.json
was compared with pd11's: every check has the same status and every figure the same value,
except the bench's simulation time and the ``record`` check. pd11 wrote its figures to
runs/signoff.csv with ``--record``, so that check did not apply to it; here every recorded
figure was measured again and matches (16 of 16 items).

::

    SIGNOFF PASS cbf: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... setup_slack_ns=0.009075 hold_slack_ns=0.010142 ...
    SIGNOFF OPEN cbf_column (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults
    fail output_setup/func/SS: -0.46046 ns (at least 0), u_link0/rpt_n_ready to rpt_n_ready
    fail hold/func/SS: -0.35019 ns (at least 0), scan_in[10] to u_link1/scan_in[2]

======================  ======================================================  =========
Own check               Figure in this run                                      Verdict
======================  ======================================================  =========
liberty_match           largest difference 0.5 ps at every corner               PASS
check_floorplan         53.9% placed, chains of 1326 and 1327                   PASS
vt_mix                  SLVT 18.3% of 100,294 cells                             PASS
m7_shapes               2,546 stack pads, database and GDS                      PASS
clock_insertion         insertion 340.1 ps; report port flops -11.6 to +51.7    FAIL (R5)
                        ps, 243 of 408 outside 10 ps
scan_shift              8 chains flushed                                        PASS
reset_four_state        no unknown control output                               PASS
flat_timing             SS setup +6.9 ps, FF hold +3.0 ps                       PASS
======================  ======================================================  =========

Every self-test caught its damage. ``make signoff`` exited 1, from the column's open slack
(the two 'tool:' rows, tried again here with signoff 1.6d) and from clock_insertion's R5 window.
Both stand in signoff/pending with these figures.

What this does not show
-----------------------

The run went through two make invocations on one build folder, because the first session ended
in the fourth ECO round. The second found the earlier stages current by content and did not
rerun them, which is how make is meant to continue a build, but no single uninterrupted
invocation has gone from empty to the end. The cause of the global-route database's byte
difference was not looked for.
