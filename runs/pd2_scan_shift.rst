Scan shift simulation: chains measured at half length
=====================================================

The first run of ``scripts/scan_shift`` on a placed netlist of ``cbf`` (4,583 scan flops, chains
of 572 and 573 stitched by location from the flow's floorplan) failed on every chain::

    scan_shift: 4583 scan flops, chains of 572 or 573 expected
    FAIL chain 0: shifts through 292 flops (true), 572 to 573 expected
    FAIL chain 3: shifts through 284 flops (inverted), 572 to 573 expected
    FAIL chain 4: shifts through 272 flops (inverted), 572 to 573 expected

The stitching was right (the stitcher reported chains of 572 and 573 flops). The fault was in the
simulation. The kit's cell models have no delay, so a flop behind a clock gate sees its
clock edge a few delta cycles after the flops on the ungated clock. Where the chain passes from an
ungated flop to a gated one, the gated flop samples its scan input after the ungated flop has
already changed, and the bit crosses two flops in one cycle. About half the flops sit behind the
report slices' and the input stage's clock gates, so the chains looked half as long.

The script now drives each flop's output through a wrapper (generated at run time, around the
kit's own model) with 1 ns of delay, a tenth of the shift period. Every flop then samples before
any output moves, as in silicon.

=========  ================================  ===========================
Chain      before                            after
=========  ================================  ===========================
0          292 (fail)                        572, pattern out true
1 to 7     272 to 299 (fail)                 573, pattern out inverted
=========  ================================  ===========================

The polarity follows the chain length, because SDFH has only an inverting output. The
self-test ties the scan input of one flop in the middle of chain 3 low (the chain never repeats
its pattern: caught) and rewires a flop of chain 5 to skip 20 flops (the chain measures short:
caught). The Verilator build takes about 3 minutes of the 3.5 that a run takes. The run was on
a placed netlist; the routed netlist has not been simulated yet.
