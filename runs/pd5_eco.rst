A rerouting ECO round on the routed macro
========================================

The ECO stage (``flow/eco.tcl``) repairs on the platform's extraction of the routed database and
reroutes what it changed. It was first run on a copy of the detailed-routed database of the
first sign-off build (runs/pd4_route.rst, commit e3666eb), at 6 threads. On that extraction the
routed design had::

    eco: routed, SS, worst setup slack -17.1 ps, total -55.8 ps, worst hold slack 20.0 ps, total 0.0 ps
    eco: routed, FF, worst setup slack 190.9 ps, total 0.0 ps, worst hold slack -4.9 ps, total -4.9 ps
    eco: routed: 140 slew, 0 capacitance and 0 fanout violations u_givens.cos_value[14]$_SDFF_PP0_/D:2416.8, ...

The round
---------

The stage extracts the routed database in a session of its own, since ``extract_parasitics``
drops the router's patch wires from the database it runs on. It then reads the database and the
SPEF at SS and FF, starts an incremental global route, and repairs slew (20% margin), setup (8 ps)
and hold (8 ps). On a routed database repair_timing switches to global-route estimates built
from the stored guides, which stopped on one net whose guides miss a pin (RSZ-0074), so the
stage keeps the repair on estimates for the changed nets. Unchanged cells are locked while the
new and resized ones are legalised, and every net whose pins, cells or places changed loses its
wires before the incremental global route ends and the detailed route runs::

    [INFO RSZ-0038] Inserted 211 buffers in 127 nets.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    eco: 446 cells added, 843 nets touched, 395 wires removed

The first detailed route stopped at once with DRT-1231 on a pin of a net the round had not
touched (``u_givens.u_rotation_column.real_part[21]`` SE). The stage removes that net's wires
too and routes again. The first attempt of the earlier session (runs/pd4_eco.rst), which had not
run the global route itself, reported 951,056 violations at 40% of its first pass; here the
passes went:

=========  ==========
pass       violations
=========  ==========
0          3,136
1          486
2          459
3          4
4          0
=========  ==========

The router sweeps the whole die in each pass, so the round costs about what a detailed route
does: 57 minutes at 6 threads with a 34.3 GB peak. On the re-extracted database::

    eco: after the ECO, SS, worst setup slack 7.5 ps, total 0.0 ps, worst hold slack 21.5 ps, total 0.0 ps
    eco: after the ECO, FF, worst setup slack 189.5 ps, total 0.0 ps, worst hold slack 4.2 ps, total 0.0 ps
    eco: after the ECO: 1 slew, 0 capacitance and 0 fanout violations u_givens.cos_value[14]$_SDFF_PP0_/D:2417.3

=====================  ==================  ===================
on the extraction      routed              after the ECO
=====================  ==================  ===================
setup at SS            -17.1 ps            +7.5 ps
hold at FF             -4.9 ps             +4.2 ps
slew violations        140                 1 (the tie net)
router violations      0                   0
=====================  ==================  ===================

The one slew left is the single tie cell's net, which the placement stage now splits (a tie cell
for each load), so it does not arise in a new build. This trial ran the stage's form before the
threshold swaps and the report-leaf retune were added at its end; those need no rerouting and
ran in a separate session on the first sign-off's final database and SPEF to bring the code up.
