Cell count and LANES
~~~~~~~~~~~~~~~~~~~~

The first full synthesis of the whole RTL (flat, mapped for delay over LVT, RVT and SLVT cells
at SS) gave the counts below, with buffers and ties left out as the size check counts them.

===== =========== ======= ============================================
LANES Logic cells Flops   Note
===== =========== ======= ============================================
2     115,847     9,722   smoother two elements a cycle
1     111,221     10,188  smoother one element a cycle, 8 cycles a tone
===== =========== ======= ============================================

LANES = 1 is nearer the estimate of 50,000 cells, so the macro is built with LANES = 1 and
handles one tone every eight cycles, which the statement of work accepts. Both counts were more
than twice the estimate. After the arithmetic was restructured for the clock and synthesis moved
to a single ABC mapping round, the same comparison gives 85,700 logic cells at LANES = 1 and
88,151 at LANES = 2, so the choice stands. The aligner (about 27,000 cells with its 1,024 held-reference flops) and
the Givens stage (about 36,000 cells with three arctangents, three reciprocal square roots and two
rotation engines) are the largest units. Nothing was added or removed to reach a number. At
LANES = 1 the Givens stage could share its units over eight cycles instead of four, which would
save roughly 10,000 cells. That schedule is not built yet, so the Givens hardware is the same at
both values.

The LANES = 2 count is larger only by the smoother's second lane, because the aligner must stay
two elements wide at both values (its loop) and the Givens stage is not narrowed.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

======================================= ============= ==========================================
Quantity                                Value         Source
======================================= ============= ==========================================
tone interval at LANES = 1              8 cycles      decoder spacing; bench figure 7.988
tone interval at LANES = 2              4 cycles      decoder spacing; not verified on this RTL
report bus, north pin to south pin      3 cycles      three slices; limit 4
gap between soundings, C = 4, N = 256   1,151 cycles  test=back_to_back, busy through stream
======================================= ============= ==========================================

Floorplan
~~~~~~~~~

The core is sized from the synthesized cell area so that cells, taps and macros fill 53% of it,
in a 4:1 outline with the long side north to south. The LANES = 1 netlist with its scan flops has
12,680 um2 of cells, which with the 4,681.6 um2 of macros gives a die of 91.80 x 367.20 um at
53.1%, against the architecture's starting point of 78 x 311 um for 50,000 cells. This width is the one
placed and timed so far. It is not yet final, because the clock tree, hold buffers and routing
still add area.
