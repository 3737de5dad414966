Clock tree: SRAMs and gated branches off the mean
=================================================

These runs built the tree of ``flow/cts.tcl`` on a placement made from the flow's floorplan
(82.62 x 330.48 um, 4,583 scan flops, ten SRAMs) for testing the later stages, before the flow's
own placed database existed. That placement was not timing driven (worst setup slack −516 ps), so
the slack figures below say nothing about the design. The clock figures are at SS, with the
parasitics estimated from placement and the clock wire priced as M5 (19 ohm/um), as measured by
``scripts/clock_insertion``.

First tree
----------

With the SRAM clock pins taken off before the tree and hung straight on the nearest leaf of the
register tree after it, a BUFx12 tree of six levels (clusters of 24 within 40 um) gave::

    clock_insertion: 4583 flops, arrival 280.5 to 357.8 ps, mean 317.3 ps
    clock_insertion: 10 macro clock pins, arrival 334.3 to 364.5 ps, mean 350.4 ps
    clock_insertion: report port flops -36.8 to +3.2 ps about the mean
    FAIL 278 report port flops in all are outside the window

Two causes showed. The SRAM clock pins came 30 to 70 ps after the flops on the same leaf, because
a leaf buffer that already drives 24 flops slows down under two SRAM clock pins and their wire.
And the tree builder balances only the ungated register tree. The eight clock gates (the six of
the report slices, the merge's header gate and the input stage's gate) sit on a short tree of
their own, so their flops came up to 37 ps early. Those gated flops are most of the 297 report
port flops.

The first build also stopped with ``CTS-0118 No phyiscal master cell found for dummy cell
INVx2_ASAP7_75t_L``; the tree is built with ``-dont_use_dummy_load``.

Fix
---

Each SRAM now has a BUFx12 of its own beside its clock pins, fed from the net that drives the
nearest leaf buffer. Then the branches are balanced in rounds against the mean flop arrival: each
clock gate with its flops (centred on its report port flops where it has any), the ungated report
port flops of each leaf, and each SRAM buffer. An early branch gets a BUFx2 delay buffer (about
18 ps) in front of it, a late one moves up a level or loses its last delay buffer. A step is taken
only where it brings the branch nearer the mean, and a new delay buffer is never taken out in the
next round, which had made two branches swing between +11 and −11 ps for five rounds.

Result
------

==================================  ======================  ======================
Figure (SS, nominal)                first tree              designed tree
==================================  ======================  ======================
flop arrival                        280.5 to 357.8 ps       300.0 to 348.2 ps
mean flop arrival                   317.3 ps                322.3 ps
SRAM clock pins                     334.3 to 364.5 ps       316.8 to 331.5 ps
largest insertion delay             389.6 ps (SRAM)         348.2 ps (flop)
report port flops about the mean    −36.8 to +3.2 ps        −5.3 to +11.0 ps
report port flops outside 10 ps     278                     2
delay buffers added                 0                       16
==================================  ======================  ======================

Two report port flops (skid_valid of the north slice, in_valid of the middle one) stay 1 ps outside
the window, and the largest insertion delay leaves only 1.8 ps below the limit of 350 ps; with the
late derate of 5% it reads 371.6 ps. Both are open. A tree of fewer levels or a finer delay step
than one BUFx2 is the next thing to try.

The whole stage, timing repair included, ran once on the test placement, in a version that still
read the SDC with the tree before the balancing. It was stopped after 5,050 setup repair passes
(worst setup slack from −546 to −266 ps), so the stage's end (hold repair, legalisation, the
written database) is untested. None of this has been run on the flow's placement or after
routing yet.
