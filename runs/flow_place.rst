First placement of the full-size netlist
========================================

``make place`` took the LANES = 2 netlist of the synthesis record through the floorplan, scan
swap, power grid, timing-driven global placement, chain stitching, electrical repair and
legalisation. Timing is the ideal-clock estimate at SS with placement parasitics, 5% derates,
10% on the SRAMs and 30 ps of uncertainty. No timing repair has run yet.

Floorplan
---------

The width follows from the scanned cell area at 53%: 14,210 um2 of cells (10,116 flops swapped
for SDFHx1) and 4,682 um2 of macros give a die of 95.85 x 383.40 um, a core of 93.69 x 381.24 um.
That is wider than the 78 x 311 um of the plan, because the netlist has twice the planned cells.

::

  floorplan: die 95.85 x 383.40 um, cells 14210 um2, macros 4682 um2, utilisation 52.9%
  floorplan: 0 taps added in short rows
  pdn: 710 M6 to M8 stacks

Global placement time
---------------------

The first run spent 3,944 s in global placement alone. Each timing-driven iteration rebuffers the
netlist virtually, and with ABC's 10,282 buffers still in place that pass crawled through the
124,000 pins (a second try with one reweight instead of two had not finished after 25 minutes).
Removing the buffers before placement, as the stock flow does, and reweighting once at 20%
overflow brought it down to 212 s on the same netlist, and 133 s on the current one. Electrical
repair then rebuilds the buffering on the placed netlist.

====================================  =======================  ==================
Global placement                      time                     netlist
====================================  =======================  ==================
ABC buffers kept, two reweights       3,944 s                  113,310 cells
ABC buffers kept, one reweight        over 1,500 s, stopped    113,310 cells
buffers removed, one reweight         212 s                    113,310 cells
buffers removed, one reweight         133 s                    101,482 cells
====================================  =======================  ==================

Placed result
-------------

::

  place: global placement done after 133 s
  place: electrical repair done after 170 s
  place: legalisation done after 174 s
  place: worst slack -1345.0 ps, total negative slack -644382.2 ps

Utilisation after repair is 53.7% (cells 14,490 um2, macros 4,682 um2, core 35,718 um2), and
54.2% with the taps. The eight chains hold 1,264 or 1,265 flops each.

The worst setup slack is far from the goal of -52 ps. Worst endpoint of each unit:

==========  ==============  ==================================================
Unit        slack (ps)      endpoint
==========  ==============  ==================================================
u_givens    -1345.0         u_givens.u_rsqrt_column.a0_1_q[4]
u_smooth    -824.8          u_smooth.u_rsqrt.b1_q[3]
u_align     -655.7          u_align.u_rsqrt.a0_1_q[11]
u_report    -291.5          u_report.u_merge.u_south.skid_data[74]
u_input     -181.8          u_input.chain_wait[3][2]
==========  ==============  ==================================================

The ten worst paths all start at ``u_givens.phase[0]``, a sequencing register that selects the
operands of the shared reciprocal square root. Its fanout alone takes 14 buffers and about
650 ps before the table and the first product, for an arrival of 2,326 ps against a required
981 ps. In the aligner and the smoother the worst paths run from the normalised mantissa through
the coefficient table of ``cbf_rsqrt`` into its first product register. An earlier netlist had its
worst aligner path from the H0 read data through a whole 16 x 12 product in one cycle (-469 ps
after timing repair), where the plan gives that product two cycles. These are RTL fixes.

Checks
------

``scripts/check_floorplan build/cbf/placed.odb`` passes, and its self-test catches all eight
damaged copies (macro orientation, a cell in a halo, utilisation, a pin on the east edge, a moved
rpt_s pin, a broken chain, a stray M7 shape, signals allowed on M7). ``signoff run --early``
on an earlier placed database passed lock, taps, constrained and exceptions, and failed sdc only
because the configuration gives no port budget for the resets, the scan ports and the shift mode.

Not done here: timing repair, the clock tree, hold, and the fast corner.
