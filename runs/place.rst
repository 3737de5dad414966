Placement: from -1345 ps to the placed target
=============================================

Each run took the RTL of its commit through ``make place`` (synthesis, floorplan, scan swap,
power grid, timing-driven global placement, chain stitching, repair_design, legalisation) and
then the timing repair of ``flow/repair.tcl``. Timing is at SS with placement parasitics, an
ideal clock, 5% derates (10% on the SRAMs) and 30 ps of setup uncertainty. Scan flops and the
clock gates are in the netlist.

First placement
---------------

The first netlist (stock ABC speed script, runs/flow_synth.rst) read -1345 ps after placement
with no timing repair, and its ten worst paths all started at the Givens stage's grid phase::

  Startpoint: u_givens.phase[0]$_SDFF_PN0_
  ...  14 buffers on the select net, 650 ps before the first mux
  -1345.0   slack (VIOLATED)

Without those, the worst paths ran through high-fanout nets left on weak cells (an INVx1 driving
32 loads at 260 ps of slew) and through adders that ABC had turned into ripple chains of MAJx2
cells. Three changes followed: the one-round ABC script (runs/synth_abc.rst), 83 registered
one-hot copies of the Givens phase selects, and a timing repair stage after placement.

Port buffers
------------

With those in, the repaired placement still missed by -88.5 ps, and every one of its worst paths
came from a port::

  Startpoint: rpt_s_ready (input port clocked by clk)
  Endpoint: rpt_s_data[70]$_DFFE_PP_
     470.0  470.0 v input external delay
     ... seven BUFx16 in series on the load enable of the south slice
  -88.5   slack (VIOLATED)

rpt_s_ready, 470 ps into the cycle, selected the load enable of all 97 data flops of the south
slice, and the repair built a chain of buffers along them. The port-facing buffers (the V stream
buffer and the north and south report slices) now write their free entry in every cycle and use
the valid and ready inputs only for two pointers and two flags. Behaviour at the ports is the
same, and the bench passes unchanged.

Results
-------

===========================  ==========  ============  ===========  =============  ============
Run                          commit      placed WNS    placed TNS   repaired WNS   repaired TNS
===========================  ==========  ============  ===========  =============  ============
first netlist, speed script  6525eb2     -1345.0 ps    -644.4 ns    not run        not run
one round, old Givens        a82c831     -765.2 ps     -375.5 ns    -105.9 ps      -10.9 ns
select copies                d6824fe     -498.1 ps     -186.0 ns    -88.5 ps       -3.9 ns
pointer port buffers         be637a9     -639.2 ps     -138.1 ns    -0.6 ps        -0.6 ns
===========================  ==========  ============  ===========  =============  ============

The last run was made at 4 threads for placement and 6 for repair. A clean ``make repair`` of
commit 649b42b with the flow's 8 threads gave the same figures (-639.2 ps placed, -0.6 ps
repaired, 99 s of repair), and that run is the figure of the README and the picture
``cbf_placed.png``. SLVT cells are 18.8% of the placed netlist before repair, the eight chains
hold 1,325 flops each, and the placed utilization is 53.6%. Its worst path is inside the Givens stage
(``u_givens.alpha_e[0]`` to ``u_givens.alpha_re[1]``, -0.6 ps), with the next ones at +0.2 to
+0.7 ps in the Givens arctangent and rotation and the aligner's rotation.

Floorplan of that run::

  floorplan: die 91.80 x 367.20 um, cells 12680 um2, macros 4682 um2, utilisation 53.1%
  scan: eight chains stitched by location

A first look at hold on that database, at FF with the same ideal clock and 8 ps of
uncertainty, reads -9.9 ps worst and -226.9 ps in all, every miss on the write data pins of the
bank SRAMs, whose views ask for 50 ps of hold::

  u_report.u_bank3_low.u_ram/wd_in[54] (fakeram_256x64)   58.0   48.1   -9.9 (VIOLATED)

Hold is repaired after the clock tree, with the real clock, so this figure decides nothing yet.
Not judged here: the clock tree and anything after it. The placed slack
has no clock skew in it, and routing will add wire delay that placement estimates only.
