Second full build of the macro
==============================

The whole macro was built again from synthesis with the fixes of runs/pd5_causes.rst: flops
named as in the RTL, the frozen outline, a tie cell for each constant load, the grid with
straps of both nets over the SRAMs, clock nets split on routed wire figures, slew repaired once
more at global route, and the rerouting ECO of runs/pd5_eco.rst. Every stage ran at 8 threads
(``make finish``), the ECO and finish on commit d49063f.

Stages
------

=====================  ===========================================================================
stage                  figures
=====================  ===========================================================================
synthesis              89,994 cells, 10,597 flops, 53 clock gates (commit d691ab8)
floorplan              91.80 x 367.20 um, utilisation 53.1%, 2,546 M6 to M8 stacks in 19 columns
placement              193 tie cells (one a load); -600.7 ps before repair
repair                 -11.8 ps at SS on the placement estimate
clock tree             mean flop arrival 291.6 ps; setup +0.8 ps at SS, hold +12.0 ps at FF
global route           no overflow, 737,464 um; after repair -8.0 ps setup at SS, -22.6 ps hold at FF (3 endpoints)
detailed route         0 violations after 42.6 minutes, 31.0 GB peak
=====================  ===========================================================================

The clock tree stage (commit 57bb09b) split 53 clock nets after the tree was built and
17 more after the gated branches were balanced, judging every net on 57 ohm/um::

    cts: clock slew round 4, 0 nets over 60.0 ps (leaves) at SS on routed wire figures
    cts: SS, report port flops -4.1 to +15.4 ps about the mean 291.6 ps, 10 outside 10 ps
    cts: SS, worst clock pin slew 68.7 ps on clknet_4_6__leaf_clk by estimate
    cts: SS, worst clock pin slew 124.5 ps on clknet_4_6__leaf_clk on routed wire figures

The first attempt at this stage copied the buffer at the clk port onto the port's own net, which
put 60 ps on every arrival (mean 356.1 ps, 6,912 clock pins above the 350 ps limit). The split
now leaves that buffer alone and judges nets between tree buffers at twice the leaf target.

ECO round
---------

On the extraction of the routed database::

    eco: routed, SS, worst setup slack -5.9 ps, total -9.1 ps, worst hold slack 12.0 ps, total 0.0 ps
    eco: routed, FF, worst setup slack 184.1 ps, total 0.0 ps, worst hold slack -20.9 ps, total -30.4 ps
    eco: routed: 1 slew, 0 capacitance and 0 fanout violations u_givens.g_phase_gate[3].u_gate.u_icg/ENA:320.9
    eco: repaired, estimated, SS, worst setup slack 10.3 ps, total 0.0 ps, worst hold slack 23.4 ps, total 0.0 ps
    eco: repaired, estimated, FF, worst setup slack 199.4 ps, total 0.0 ps, worst hold slack 12.0 ps, total 0.0 ps
    eco: 446 cells added, 904 nets touched, 456 wires removed

The signal slew that the first sign-off found on 140 pins is down to one pin 0.9 ps over the limit
before the round, so the tie cells and the second slew repair at global route hold on the
extraction.

The detailed route of the round first stopped on DRT-1231 (``u_input.buffer_data[33]`` SI, a
net the round had not touched) after its first pass; the stage removed that net's wires and
routed again. The second attempt ran all 64 passes and ended at 481 violations, stuck from the
third pass on (3,245, 978, 481, ...), 31.7 minutes and a 35.0 GB peak::

    Viol/Layer          M1     M2     M3     V4     V5
    CutSpcTbl            0      0      0      1      3
    EOL                  0      1      0      0      0
    Metal Spacing      169    263      9      0      0
    Short                0     25      3      0      0
    eolKeepOut           0      6      1      0      0

The markers sit on the output nets of clock gates (``clknet_0_*`` of the gated clocks) against
the VDD and VSS rails on M1 and M2. The round touched no clock net by design, so the cause lies in
what the first, stopped attempt left behind; it was not traced further in this session. The
stage fails on any router violation, so no database was written. The sign-off build instead
took the threshold-swap round of the first build (``ECO=swaps``, the make default now), which
needs no rerouting and leaves the hold misses of the routed database to its LVT swaps.

With SS alone loaded, the swap round read the extraction of the routed database as::

    eco: routed, worst setup slack 90.2 ps, total 0.0 ps, worst hold slack -6.1 ps, total -10.3 ps
    eco: 0 cells to SLVT

so it swapped nothing, and the final database is the routed one with fill. The SS-only figure
disagrees with the two-corner session's -5.9 ps on the same extraction; the cause was not traced
in this session, and sign-off's own timing below is the figure that counts.

Sign-off
--------

``signoff run signoff/cbf.toml --record`` on the final database of this build (commit 0a75183's
flow) ended SIGNOFF FAIL with 23 checks passing. Of the first build's open items:

=======================  ==============================  ===================================
check                    first build                     this build
=======================  ==============================  ===================================
rtl                      491 registers differ            pass (908 points on random runs)
ir                       5.18% VDD, 4.08% VSS            1.40% VDD, 1.29% VSS
port skew at SS          63.6 ps                         47.8 ps (limit 52.1)
clock slew at TT         163.5 ps, 91 pins               78.0 ps, 13 pins
signal slew at SS        2,416 ps, 140 pins              320.9 ps, 1 pin
setup at SS              +3.1 ps                         -11.8 ps (report output), +0.1 ps inside
hold at FF               +0.1 ps                         -20.9 ps, 4 endpoints
=======================  ==============================  ===================================

The pending rows of rtl, ir and port skew failed as stale ("nothing fails under the pending row")
and were removed; slack got pending rows with these figures. A second whole run with the new
pending list ended SIGNOFF OPEN with 25 checks passing (open: slack, clocks, electrical). The setup and hold misses are the
ones the ECO round would have repaired had its detailed route ended clean. DRC ran on 74 of the
die's 370 windows, as sign-off draws them.
