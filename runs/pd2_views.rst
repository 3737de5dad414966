Hand-off views and their check
==============================

``flow/views.tcl`` writes the Liberty view of one corner per run, from the SDC without
``set_driving_cell`` and without the derates, and the SS run also writes the LEF, the netlist, the
SPEF and the SDC. ``write_abstract_lef -bloat_occupied_layers`` blocks every layer it finds in
use, M7 included, because the stack pads sit there. The stage therefore replaces the abstract's M7
block with one rectangle for each of the 488 pads and drops its M9 block, so that M9 shows only
the supply pins.

``scripts/liberty_match`` times the layout with its SPEF and the view in a wrapper, each with a
propagated clock at clk, zero delay on every other port, ideal input edges and 5 fF loads, and
compares the setup and hold slack of each input and the latest and earliest arrival at each
output. Its first runs stopped in two places. OpenROAD crashed in ``sta::Path::minMax`` because
the path ends of the first search were read after the second had freed them, so each slack is now
read right after its search. The wrapper would not link in OpenROAD without a technology
(``ORD-2010``), so the view is timed in ``sta``.

The only views made so far come from the unrouted, unrepaired test database, with parasitics
estimated from placement in both sessions. They miss by far::

    liberty_match TT: 269 ports, largest difference +218.7 ps (v_ready early)
    FAIL TT: rpt_s_data[0] late slack: layout 659.83 ps, view 637.46 ps (-22.4)
    FAIL TT: 215 ports in all beyond 5 ps or unmatched

In that database the output ports are driven without repair (197 ps of slew at rpt_s_data[0],
an INVx1 into 16 fF), so the view's tables are used far from where they were characterised; the
clock-to-output of rpt_s_data[0] reads 467 ps in the layout and 513 ps in the view at SS. Whether
the routed and repaired macro meets 5 ps is still open, and the self-test (20 ps added to one
delay table of a copy of the SS view) refuses to run while the clean view misses.
