Bontebok-CBF integration notes
==============================

The SoC places three instances of the hard macro ``cbf`` in one column, one per link of the
tri-band station, between each link's channel-estimation engine to the west and its LDPC decoder
to the east. The column is ``cbf_column``: u_link0 in the north, u_link1 in the middle and
u_link2 in the south, abutted with no gap. Each link has its own V stream, link reset and scan
chains on its west edge. The 96-bit report bus enters u_link0 at the north edge, passes through
u_link1 and leaves u_link2 at the south edge, so the column delivers the report packets of all
three links at its south end. The macro runs at 960 MHz (1041.6 ps) at SS, 0.63 V, 100 C, and
shifts its scan chains at 100 MHz on the same clock.

The function at the ports is in the Bontebok-CBF interface. The column's own floorplan,
clock tree and grid are in the Bontebok-CBF specification, section Column. Every measured figure
is collected under `Figures`_, each with the run it comes from, and the text refers to that table
by row name. The macro is signed off. The column is not yet (see `Open points`_).

Placement
---------

The macro is 91.80 x 367.20 µm, 4:1 with its long side north to south. All three links are
placed in orientation R0 (north up) and never mirrored, because the report pins of one link must
land on those of the next. The links repeat at a north-south pitch of 367.20 µm, the macro's own
height, and share one x.

In the column as the project builds it (``make column-final``), the die is 101.736 x 1110.24 µm.
A west strip of 9.936 µm holds the port buffers and the column clock tree, and a strip of
4.32 µm at each end holds the report port buffers and one supply strap pair. The link origins
are:

========= ======================== ==============
Link      Origin (x, y) in µm      Position
========= ======================== ==============
u_link0   (9.936, 738.72)          north
u_link1   (9.936, 371.52)          middle
u_link2   (9.936, 4.32)            south
========= ======================== ==============

Every link sits at a multiple of 0.432 µm in x and 2.16 µm in y of the column's grid. These are
the least common multiples of the site width (0.054 µm) and row height (0.27 µm) with the M4 and
M5 track pitch (0.048 µm), so the link's pins stay on the chip's tracks and its edges on the
chip's rows. A chip that places the three macros itself must keep the same grid and the same
relative positions.

Pins
~~~~

No pin is on the east edge. The signal pins are on the west edge (M4) and on the north and south
edges (M5), 0.192 µm long and 0.024 µm wide.

============================= ===== ====== =====================================================
Pins                          Edge  Layer  Position (macro origin, µm)
============================= ===== ====== =====================================================
v_valid, v_ready, v_last,     west  M4     northern half, in that order from y = 357.18 down at
v_type, v_data[0..47]                      a 1.92 µm pitch, v_data[47] at y = 257.34
clk, rst_n, bus_rst_n,        west  M4     mid-height, clk at y = 183.42, then 1.92 µm apart
scan_en                                    downwards
scan_in[k], scan_out[k]       west  M4     beside the eighth of the height that chain k
                                           covers, counted from the south (scan_in[0] at
                                           y = 20.22, scan_in[7] at y = 342.78)
rpt_n_valid, rpt_n_data,      north M5     x = 44.124 (rpt_n_valid) to 81.372 (rpt_n_ready) at
rpt_n_ready                                a 0.384 µm pitch, data in bit order 0 to 95
rpt_s_valid, rpt_s_data,      south M5     the same x, layer, size and order as the rpt_n
rpt_s_ready                                partners
============================= ===== ====== =====================================================

The LEF holds the exact shape of every pin.

Report bus joints
~~~~~~~~~~~~~~~~~

Each rpt_s pin of one link touches the rpt_n pin of the same name on the link below, edge to
edge, so the report bus needs no wire between links. There are two joints of 98 nets each
(valid, ready and 96 data bits), 196 nets in all. The column flow marks these nets special to keep
the router off them and closes each with a short segment inside the two pins, which is what LVS
sees. The column's build found and closed all of them (row *joints* of the figures).

Keep-outs
~~~~~~~~~

The LEF blocks M1 to M6 and M8 over the whole outline, so the chip places no cell and routes no
wire on those layers over the macro. M7 is the chip's routing layer and carries only the landing
pads of the M6 to M8 supply stacks, which the LEF lists one rectangle each (0.544 x 0.288 µm).
They stand in 19 fixed columns centred under the M9 straps (x = 2.12 µm to 89.60 µm, every
4.86 µm), so M7 between two pad columns is free over the full height. M9 carries only the supply
pins, and the LEF leaves the gaps between them open. We have not analysed chip wires in those
gaps. The column's strips follow the same rule, with their stacks under their own M9 straps.

The macros inside the link keep their own halo of 1.08 µm, which lies inside the outline. The
project sets no spacing between the column and its west and east neighbours.

Clock
-----

Every flop runs on ``clk``. There is no other clock, no divided clock and no clock-domain
crossing. Clock gates sit inside the macro, and their test enable is ``scan_en``.

Insertion delay
~~~~~~~~~~~~~~~

The macro's tree runs from the clk pin to every flop and to the clock pins of the ten SRAMs. The
specification's limit is 350 ps at SS to every flop and SRAM clock pin. We publish the insertion
delay in two forms (rows *view insertion* and *sign-off insertion* of the figures):

* The Liberty views carry the earliest and latest rising arrival from the clk pin to the
  registers, as the timing model reports them, in ``min_clock_tree_path`` and
  ``max_clock_tree_path``. A clock tree tool that reads these attributes takes the macro's
  insertion from them.
* Sign-off reports the arrival at every flop, midway between its early and late arrival, with the
  SDC's 5% derates and a BUFx2 driving the clk port. Their earliest, latest and mean are given
  at each corner. These are the figures that the port budgets refer to.

The two differ by some 20 to 40 ps at SS. The views leave out the driving cell on clk and the
derates. Whether the two extractions differ as well was not checked.

Balancing the column's clk pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the macro's flops, not from the clk pin
(see `Port timing`_). The chip must therefore deliver the clock to the column's clk pin early by
that mean insertion, so that the mean arrival at the links' flops lines up with the clock of the
chip flops that talk to the column. In the column as built, clk first passes the column tree,
13 BUFx12f cells in the west strip that balance the three links' clk pins. The chip then
balances the column's clk pin against its own flops with an insertion delay equal to the column
tree (row *column tree*) plus the macro's mean flop arrival (row *sign-off insertion*), at each
corner that it signs off. A chip that drives the three macros' clk pins directly balances each
pin against the macro's mean arrival alone, and must keep the three pins within a few
picoseconds of each other, because each link's rpt_s flops launch straight into the next link's
rpt_n flops.

The hold margin across each joint rests on three things (Design review, row R5):

* Every port has a minimum input and output delay of 0, so each macro pads its own port paths.
* The report port flops sit near the mean clock arrival.
* The three clk pins are balanced.

The report port flops are not yet within the 10 ps window that row R5 asks for (row *report port
flops*), and the joints are judged by the flat timing of the column (row *joints*).

Resets
------

Both resets are synchronous and active low. Each is registered once at the west edge of the link
before it fans out, with no synchronizer, so the chip must drive them from logic on ``clk`` within
the 420 ps input budget, and ``clk`` must run while they are low. They clear control state only,
never the datapath or the SRAMs. In the column every link has its own link reset (rst0_n, rst1_n,
rst2_n), and one port ``bus_rst_n`` drives the bus reset of all three links, because it must reach
them in the same cycle.

================== ======================================================================
Reset              Effect
================== ======================================================================
rst_n alone        The link is cleared from the input stage to the report reader, its four
                   registers return to their reset values, and v_ready is low from the
                   cycle after the first low sample. A local report packet being sent is
                   closed by an abort beat. The report slices and merge keep carrying the
                   other links' packets.
bus_rst_n alone    The three report slices and the merge of every link are cleared, and
                   every beat held in them is lost. rpt_n_ready and rpt_s_valid are low
                   from the cycle after the first low sample. A local packet whose last
                   beat had not left rpt_s is sent again whole after the reset. One that had
                   left it is lost with its beats still in the slices downstream.
both together      The bus is cleared as above, and the local sounding is lost with no abort
                   beat and no resend.
================== ======================================================================

At power-up both resets must be low together for at least two cycles, because the merge on
bus_rst_n takes requests from the reader on rst_n, whose state is unknown until the link has been
reset. After that either may be asserted alone. A port takes a transfer again in the first cycle
after its reset pin has been sampled high. The cycle-exact behaviour is in the Bontebok-CBF
interface, sections Clock, resets and test ports, V stream (Reset) and Report bus (Resets).

Open ends of the report bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column's report bus has two open ends that the chip must drive.

============== =========== =============================================================
Port           Direction   What the chip drives or takes
============== =========== =============================================================
rpt_n_valid    in, north   0 when nothing lies to the north. A source connected here
                           must keep the report bus rules (valid held with the data
                           unchanged until taken, whole packets) and be reset by the same
                           bus_rst_n.
rpt_n_data     in, north   a constant (0) when rpt_n_valid is tied low, else the source's
                           beat
rpt_n_ready    out, north  may be left unconnected when nothing lies to the north
rpt_s_ready    in, south   driven by the SoC's receiver of the report packets. Tied high
                           only if the receiver takes a beat in every cycle.
============== =========== =============================================================

The receiver at the south end must be reset by the same bus_rst_n and must drop a packet left
open by a bus reset. It must also treat a beat with bit 95 set inside an open packet as an abort
beat, which ends that packet (Bontebok-CBF interface, section Report bus, Abort beat). The column
testbench plays a source to the north with numbered through packets and the receiver to the
south with its own backpressure (Bontebok-CBF specification, section Column verification).

Power
-----

Each macro brings its supplies as M9 pins over its full height, so the straps of abutted links
join end to end. VDD has 9 straps and VSS 10, each 1.6 µm wide, alternating every 4.86 µm from a
VSS strap centred at x = 2.12 µm. The LEF gives each strap as eight boxes of 45.9 µm, one about
each feed point below, and the M8 straps under them are part of the same pins. The column draws
an M9 strap over every one of them from its south edge to its north edge, and adds a VDD and a
VSS strap of its own in the west strip (Bontebok-CBF specification, section Column, Power grid).

M9 is thin, and a column fed only at its ends drops far more than the limit (Design review,
row R4). The chip must feed every M9 supply strap from above at points at most 50 µm apart along
its length. The static IR figures assume feed points 45.9 µm apart on every strap, 22.95 µm from
each end of a macro, so abutted macros keep the same spacing across each joint. In the column
these are the points 27.27 µm, 73.17 µm and so on up to 1,082.97 µm from its south edge.

Both analyses take the supply as ideal at the feed points, so any drop in the chip's grid down
to those points comes on top of the figures here. The drop limit of 2% a rail is shared between
the levels, because their drops add: 1.5% for the macro and 0.5% for the column's own grid
(rows *IR macro* and *IR column*). The macro's figure rests on the stated SRAM power estimates
(2.5 mW a 256x64, 1.8 mW a 256x32 and 1.2 mW a 64x64 macro) and is an estimate. Sign-off of the
column adds each link's own power (about 99 mW) to the column grid at the centre of each of the
link's pin boxes, which are the feed points, so the column's figure is the drop in its own grid
and strip cells. A chip-level analysis that spreads a macro's current over its pins in another
way, or feeds the straps elsewhere, will read a different share.

M7 is left free for the chip's routes over the column. Its only shapes are the stack pads
described under `Keep-outs`_.

Test
----

Full scan covers every flop of the macro on eight chains of equal length, stitched by location
after placement. The SRAM contents are outside the chains. In the column the chains are numbered
0 to 7 in u_link0, 8 to 15 in u_link1 and 16 to 23 in u_link2, each with its own scan_in and
scan_out port on the west edge beside its link's pin. The chain order is in the hand-off netlist.

``scan_en`` selects the scan input of every scan flop and is the test enable of every clock gate.
It must be low in functional operation. The SDC holds it by case analysis in each mode (0 in func,
1 in shift), so its transitions are not timed at 960 MHz. It fans out to every flop, and the
views give it a setup time of more than one functional period (row *scan_en setup*), so the chip
must change it only under the 100 MHz shift clock or with the clock stopped. No at-speed capture
mode is defined or timed.

The chains shift at 100 MHz (10 ns) on ``clk``. In the shift mode the tester takes 30% of the
period on each side, 3.0 ns on scan_in and on scan_out, while the functional ports keep their own
budgets. In the functional mode scan_out follows the last flop of each chain, so the scan ports
keep the west-edge budget of 420 ps there.

Port timing
-----------

The budgets below are the external delays that the chip may use, counted from the mean clock
arrival at the macro's flops, with a minimum delay of 0 on every port. Setup and hold are signed
off at SS, TT and FF, with 30 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and
wires (10% on the SRAMs, whose views are characterised at the typical corner only), a
BUFx2_ASAP7_75t_L driving every input and 5 fF on every port. The column has the same budgets on
its own ports (v0_* to v2_*, rst0_n to rst2_n).

============== ============================================ ========== ========== ==========
Interface      Ports                                        Direction  func (ps)  shift (ps)
============== ============================================ ========== ========== ==========
V stream       v_valid, v_data, v_type, v_last              in         420        420
V stream       v_ready                                      out        420        420
report bus     rpt_n_valid, rpt_n_data, rpt_s_ready         in         470        470
report bus     rpt_s_valid, rpt_s_data, rpt_n_ready         out        470        470
resets         rst_n, bus_rst_n                             in         420        420
scan           scan_in                                      in         420        3,000
scan           scan_out                                     out        420        3,000
test enable    scan_en                                      in         held at 0  held at 1
============== ============================================ ========== ========== ==========

The clock is 1041.6 ps in func and 10,000 ps in shift. The V stream, report bus and clock figures
are the specification's limits. The reset and scan budgets are left to the implementation and set
in the macro's sign-off configuration and constraints, with their reasons (the resets come from
the link logic beside the V stream, and the tester takes 30% of the shift period).

Each output of the Liberty views carries two clock-to-output arcs. The first is the latest, as
the timing model writes it. The second repeats it under the mode ``delay_bound`` (value
``early``), with its delays moved to the earliest arrival, so a timer takes the larger for setup
and the smaller for hold. This matters on the report outputs, which a read pointer selects
through a tree that fans out to every bit: their earliest change comes some 370 ps before the
latest at SS. Both arcs match the layout (row *view clock-to-output*). The early arc keeps the
late arc's output transition tables, and transitions are not compared.

Hand-off files
--------------

``make views`` writes the views of the routed macro into ``build/cbf/views``, and
``make views-commit`` then copies the LEF, the three Liberty views and the pin map into
``views/`` of the repository, for the build named in the figures. Netlists, GDS and SPEF are never
committed, so the chip team builds them from the checkout, and the SDC is committed as the macro's
own constraints.

=============== ================================ ============================= ===================
File            Contents                         Written by                    Committed
=============== ================================ ============================= ===================
cbf.lef         outline, pins, M7 pads and       ``make views`` (SS session)   views/
                blockages
cbf_SS.lib,     timing views at SS, TT and FF,   ``make views``, one session   views/
cbf_TT.lib,     each from its own session        a corner
cbf_FF.lib
cbf_pins.csv    pin map, one row a pin shape:    ``make views``                views/
                name, direction, edge, layer,
                centre, width and height in µm
cbf.sdc         the macro's constraints, both    ``make views`` (copy)         as
                modes                                                          constraints/cbf.sdc
cbf.gds         the final layout with fill       ``make views`` (copy)         no
cbf.v           final netlist with the scan      ``make views`` (SS session)   no
                chains, without fill and taps
cbf_SS.spef,    extracted parasitics (one        ``make views``                no
cbf_TT.spef,    extraction serves all three
cbf_FF.spef     corners)
=============== ================================ ============================= ===================

The SDC sources the sign-off tool's procedure for the mean clock arrival (``at_mean_arrival``), so
it reads only where that tool is installed. A chip flow without it must set the same budgets
against a clock that arrives at the mean flop arrival of the figures.

The column itself has no views of its own. ``make column-final`` builds it from the macro's views
and GDS to ``build/cbf_column/final.gds``.

Figures
-------

Every measured figure of these notes is below, with the run it comes from. The runs are:

* **S18**, **V18**, **K18**: the sign-off (``signoff`` 1.6d, both modes, SS, TT and FF, verdict
  SIGNOFF PASS), the hand-off views (``make views``, committed under ``views/``) and the
  project's own checks (clock insertion, scan shift, Liberty match) of the release 1.1
  candidate: one ``make signoff`` of commit 65b5188 from an empty build folder
  (runs/pd18_release_run.rst).
* **C18**: the column of the same run (``make column-final``), its sign-off and the flat timing of
  both levels' sign-off outputs (``make flat-timing``), in the func and shift modes at SS and FF.
* **S6**, **C6**: the sign-off and the column of the build that commit b51b986 reproduces. Where a
  row names them, its figure was not read again on the release 1.1 build.

========================== ================================================================ ======
Row                        Value                                                            Run
========================== ================================================================ ======
view insertion             clk pin to registers, earliest to latest (rise):                 V18
                           SS 202.9 to 323.4 ps, TT 157.9 to 258.9 ps, FF 132.8 to
                           226.1 ps
sign-off insertion         clk pin to flops, earliest / mean / latest: SS 232.7 / 272.1 /   K18
                           346.7 ps (limit 350 ps at SS); mean 210.9 ps at TT, 178.0 ps
                           at FF (S18)
report port flops          -8.7 to +27.8 ps about the mean at SS, 212 of 408 outside the    K18
                           10 ps window
port register skew         29.5 ps at SS, 26.3 ps at TT, 26.2 ps at FF (limit 52.1 ps)      S18
column tree                column clk port to the links' clk pins at global route, the      C6
                           flow's estimate: SS 237.2 to 241.0 ps, FF 156.6 to 160.7 ps
column clk pin spread      3.8 ps at SS, 4.1 ps at FF after global route                    C6
joints                     196 nets closed by abutment. Flat timing setup +57.8 ps at SS,   C18
                           hold +95.2 ps at FF, worst of both directions and both modes
column inputs              flat timing setup +17.8 ps at SS, hold +11.9 ps at FF            C18
column outputs             flat timing setup +3.8 ps at SS                                  C18
setup                      +11.1 ps at SS inside the macro, +40.4 ps at the outputs         S18
hold                       +9.3 ps at FF, +13.9 ps at TT, +14.8 ps at SS                    S18
output hold                +66.0 ps at FF, +138.3 ps at SS (rpt_s_data[79])                 S18
view clock-to-output       earliest and latest clock-to-output of every output within       K18
                           0.5 ps of the layout at SS, TT and FF, as are setup and hold
scan_en setup              1,848.3 ps at SS, 1,481.8 ps at TT, 1,287.0 ps at FF             V18
scan chains                8 chains of 1,326 or 1,327 flops, shift passes on the final      K18
                           netlist
shift slack                setup +6.73 ns at SS in the shift mode (scan_out[1])             S18
IR macro (estimate)        VDD 1.41% at the clock buffer of u_align.u_h1, VSS 1.39%         S18
                           (limit 1.5%)
IR column                  VDD 0.357% at the column's clock root, VSS 0.347%, with 297.3    C18
                           mW for the column (limit 0.5%)
power (estimate)           99.0 mW a macro on the workload run at TT in func                S18
M7 pads                    2,546 pads in 19 columns                                         K18
========================== ================================================================ ======

Open points
-----------

The macro signs off with SIGNOFF PASS at SS, TT and FF in both modes, and the column's flat timing
passes its joints, inputs and outputs in both modes. The report port flops lie outside the 10 ps
window of row R5 (row *report port flops*). Sign-off counts the column's port budgets from its
clk pin, so the flat timing stands in for them. Each of these stands in the project's pending
list with its figure.

The following are not known from the project's files: the spacing that the chip keeps between
the column and its neighbours, whether chip wires may use M9 between the supply pins, and any
at-speed capture timing.
