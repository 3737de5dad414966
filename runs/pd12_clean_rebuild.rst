A run from an empty build folder of the pd11 commit
===================================================

The figures of runs/pd11_late_branch.rst come from a build whose first two ECO rounds were reused
with ``make -o``: flow/eco.tcl and flow/eco_tune.tcl had gained the steps of rounds three and four
after rounds one and two ran, so make counted those rounds out of date. This run asks whether the
committed files rebuild that database. A fresh clone of commit ffb8361 (the pd11 record, whose
flow files are those of 41ccd23) ran ``make signoff`` at 8 threads with build/ linked to an empty
folder, starting at 14:51 UTC. The session's time allowed it to reach the third ECO round's final database before this
record was written. Every database and netlist it wrote was compared byte for byte (md5sum) with
the same file of the pd11 build.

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
================================  ============  ================================================

The global-route database is the one file that differs. A scratch OpenROAD session (not
committed) wrote the DEF and every net's guides from both copies, and both are identical
(24,145,570 and 34,554,654 bytes), as are the two stage logs apart from their time lines. The
detailed route made from it is byte for byte the pd11 one, so the difference lies in data that
the later stages do not read. Its cause was not looked for.

The first ECO round stopped once on DRT-1231, removed one more wire and routed again, as in
pd11, and its 149-line log equals pd11's. The first two rounds therefore give the same databases
with the scripts as committed, and the stale stamps of the pd11 build were the only difference.
The pd11 build ran rounds three and four outside make (its folder holds no eco3.stamp or
eco4.stamp), so their stamps could not be compared. Round three here ran from make with the
settings that the Makefile gives it, and its placed and routed databases equal pd11's, with 0
violations from the router and a worst register clock slew of 49.1 ps at TT, as before.

Stage times at 8 threads: synthesis to repaired placement 11 minutes, clock tree 22, global
route 30, detailed route 54, the first ECO round 98 (41 of them in the route after DRT-1231),
the second 48 and the third 44.

What this does not show
-----------------------

The run was in the fourth round's repair, with its route, fill, views,
the column and both sign-off runs to follow, when this record was written. Those later stages
were not run from the empty folder in this session. Their inputs at the fourth round are the
third round's database and the committed scripts and settings, which pd11 used as well, but no
figure after eco3.odb comes from this run. The build folder of the run is kept, and make
continues it from the last stage that it finished.
