Synthesis: one ABC mapping round
================================

The first synthesis of the whole macro (LANES = 2, RTL of commit c6c97a1) mapped with the stock
speed script of the flow, which repeats ``&st; &syn2; &if -g; &synch2; &nf`` five times after the
first ``&dch; &nf``. Timed on the synthesized netlist at SS with no wires (1041.6 ps, 30 ps
uncertainty, 5% derates), the macro read::

  worst slack max -233.44
  tns max -57257.82
  EP   -233.4 u_align.product_q  <- u_align.u_h0.u_ram/rdata_out[1]
  EP   -189.2 u_smooth.front_scaled_q  <- al_cur[20]$_DFF_P_/QN

The stages were then restructured unit by unit, but the unit syntheses kept landing near the same
slack whatever the RTL did. Counting gates between flops showed why: after the script every
register group of a unit sat at the same depth, because area recovery stretches every cone to the
depth of the deepest one, and each of the five rounds added levels (17 after the first, 25 to 30
after the fifth). A lone 32-bit adder in the aligner came out as deep as its 16 x 12 products, and
on the placed netlist the Kogge-Stone adders had become ripple chains of MAJx2 cells.

We cut the script to a single mapping round (``flow/abc.script``: ``&st; &dch; &nf``, then
buffering and sizing) and kept everything else.

==================================  ==============  ==============
Whole macro, LANES = 1              speed script    one round
==================================  ==============  ==============
logic cells (buffers, ties apart)   99,311          85,290
ABC run time                        about 360 s     42 s
==================================  ==============  ==============

The speed-script count is from the RTL as of commit 6525eb2 (runs/flow_synth.rst), the one-round
count and timing from the RTL of commit a82c831 with the Givens select copies of d6824fe. With one
round the synthesized netlist reads +146 ps of worst slack and no negative slack at SS without
wires, against about -233 ps for the first netlist with the speed script. The RTL changed between
the two as well, so the aligner alone is the clean comparison: on the same RTL it went from
+48.7 ps with the speed script to +334.5 ps with one round, and the remaining synthesized worst
paths are in the Givens rotation engines.

Not checked: whether a per-module mapping with the stock script would do as well. It measured
+46 ps on the aligner alone, so it was not pursued.
