The column's IR drop
====================

The column read 3.06% VDD and 2.76% VSS against its 0.5% once sign-off added each link's own
power (98.6 mW) to the column grid (runs/pd6_column.rst). We traced where that current enters the
grid in the run's own outputs (build/signoff/cbf_column/ir/VDD.current.csv and VDD.voltage.csv).

Cause
-----

Along every M9 strap the current steps at exactly three places per link: the link's south edge,
its middle (183.6 um up) and its north edge. On the strap at x = 16.916 um, for example::

    M9  4.34 ->   22.8 um   4.58 mA    south edge of u_link2 to the first feed point
    M9  161.91 -> 187.6     3.29 mA    feed point to the middle of u_link2
    M9  187.6 ->  207.6     4.23 mA
    M9  1087.6 -> 1105.9    4.62 mA    last feed point to the north edge of u_link0
    M9  1105.9 -> 1107.6    1.78 mA    the north strip beyond it

So the analysis lumps each link's current at the centre of each of its M9 pin boxes. The LEF that
write_abstract_lef gave had three boxes a strap: the full strap and one 0.04 um box at each end.
A third of every link's current (some 4.6 mA a strap) was therefore drawn at the link's edges,
19 um beyond the column's last and first feed points, and the strip rails hung off those straps
(0.679 V in the north strip, 0.688 V in the south). In the macro's own analysis the same current
leaves the straps through the stacks all along their length, and that drop is already in the
macro's 1.40%.

Fix
---

flow/views.tcl now writes each M9 supply strap of the LEF as eight boxes of 45.9 um that
together cover it, one about each feed point of the macro's own analysis, and leaves out the end
boxes, which lie inside the strap. The column's [power] sources move to those same points: 45.9
um apart from 27.27 um (the macro's 22.95 um plus the 4.32 um south strip) to 1082.97 um. A link's
current then enters the column grid where the link's own analysis feeds it, and the column's
figure is the drop in its own grid, on top of the link's. The Liberty views and pin map came out
identical to the committed ones.

``make views views-commit`` and ``make column-final`` rebuilt the column on the routed macro of
the build of b51b986 (commit 4eba6b7), and ``signoff run signoff/cbf_column.toml --only ir
--out build/probe_ir2`` read::

    pass drop/VDD: 0.35743 % (at most 0.5), 2.5 mV at clkbuf_root (1.944, 555.12)
    pass drop/VSS: 0.34686 % (at most 0.5), 2.43 mV at clkbuf_root (1.944, 554.85)
    note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 264 points of power.sources

``--only macros,grid,routing,lvs`` on the same column (build/probe_col) passed all four with the
new LEF.

====================================  ===========================  ===========================
Column, links at 98.6 mW each          before (pd6_column)          after (4eba6b7)
====================================  ===========================  ===========================
feed points on each M9 strap           46.26 um apart from 23.13    45.9 um apart from 27.27
link current enters at                 3 points a strap a link      the 8 feed points a link
worst VDD drop                         3.06% (port_buffer_213)      0.357% (clkbuf_root)
worst VSS drop                         2.76% (port_buffer_213)      0.347% (clkbuf_root)
====================================  ===========================  ===========================

The worst point is now the column's own clock root in the west strip, as in the earlier probe
with the links at 0.001 mW. A chip-level analysis that spreads a block's current differently
will read a different column figure. The figure here holds for feeds at the macro's feed points.
