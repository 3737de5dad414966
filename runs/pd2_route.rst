Routing: first global and detailed route
========================================

The routing stage (``flow/route.tcl``) ran on the tree of the test placement described in the
clock tree record, without its timing repair, to bring the stage's commands up before the flow's
own placement exists. Signals are held to M2 to M6, the clock to M4 to M6.

Global route, with 0.50, 0.35, 0.25, 0.20 and 0.20 of M2 to M6 held back, had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              388732        197290           50.75%             0 /  0 /  0
    M3              649907        341352           52.52%             0 /  0 /  0
    M4              589645         81249           13.78%             0 /  0 /  0
    M5              633428        164389           25.95%             0 /  0 /  0
    M6              502876         23414            4.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 602043 um

M2 and M3 carry most of the demand and M4 to M6 have room, which is why the adjustments hold back
most on the two lowest layers. ``repair_antennas`` and ``check_antennas`` found nothing, as
expected, because the kit's technology LEF has no antenna rules.

Two faults stopped the first runs. After ``repair_design`` the supply check failed on the new
buffers (``check_supplies: wire3/VSS is not connected``), so every stage now runs
``global_connect`` after repair. And this OpenROAD refuses the layer options of the detailed
router (``DRT-0509 -bottom_routing_layer is deprecated. Use set_routing_layers``), so the stage
relies on ``set_routing_layers`` alone, which also keeps the router off M7.

=================================  =================  ==================
Figure                             before             after
=================================  =================  ==================
global route overflow              0                  0
supply check after repair          fails (wire*)      passes
detailed route                     DRT-0509           killed, no result
=================================  =================  ==================

The detailed route of that database then ended without a result: the process was killed
(exit 137) during its first routing pass, when it held about 21 GB and the machine had 11 GB free,
so there is no violation count, no routed wire length and no timing after routing yet. The next
run needs more memory headroom than a shared machine gave, or fewer parallel jobs beside it.
Global-route timing on the unrepaired test placement (worst setup slack −585 ps) says nothing
about the design.
