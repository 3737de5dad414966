Runs
====

One row for each run that decided something. Timing is setup at SS (1041.6 ps, 30 ps
uncertainty, 5% derates and 10% on the SRAMs), with an ideal clock before the clock tree. Hold is
at FF. Area is logic cells with
buffers and ties apart, as the size check counts them, and the core utilization where a
floorplan exists.

=============================  =======  ==============  ============  =========  =====  ========  ===  ============================================
Run (record)                   Commit   Stage reached   WNS           TNS        Hold   Overflow  DRC  Area
=============================  =======  ==============  ============  =========  =====  ========  ===  ============================================
first synthesis (flow_synth)   c6c97a1  synthesis       -233 ps [1]   -57.3 ns   --     --        --   115,847 (LANES 2), 111,221 (LANES 1)
first placement (flow_place)   6525eb2  placement       -1345.0 ps    -644.4 ns  --     --        --   101,482, 53.7% after repair
one ABC round (synth_abc)      a82c831  synthesis       +146 ps [1]   0          --     --        --   85,290
one round, placed (place)      a82c831  repaired place  -105.9 ps     -10.9 ns   --     --        --   53.0%
select copies, placed (place)  d6824fe  repaired place  -88.5 ps      -3.9 ns    --     --        --   85,873, 53.1%
port buffers, placed (place)   be637a9  repaired place  -0.6 ps       -0.6 ns    --     --        --   85,700, 53.1%
make repair, clean (place)     649b42b  repaired place  -0.6 ps       -0.6 ns    --     --        --   85,700, 53.6% placed
clock tree (pd3_cts_route)     34fe9ef  clock tree      -0.7 ps       -1.3 ps    +9.4   --        --   insertion 329.9-362.6 ps, 3,172 hold buffers
global route (pd3_cts_route)   34fe9ef  global route    -70.9 ps [2]  -10.7 ns   -46.4  0         --   735,855 um of wire
LANES 2 count (sizes)          be637a9  synthesis       --            --         --     --        --   88,151 (LANES 2)
clock tree, first (pd4_cts)    be49c01  clock tree      -0.4 ps [3]   -0.4 ps    -24.3  --        --   insertion 258.2-345.0 ps, 96 hold buffers
clock tree (pd4_cts)           1dc69e6  clock tree      0.0 ps        0.0 ps     +10.0  --        --   insertion 269.0-338.8 ps, 1,237 hold buffers
global route (pd4_route)       1dc69e6  global route    -3.7 ps       -8.7 ps    -1.7   0         --   735,793 um of wire
detailed route (pd4_route)     e3666eb  detailed route  -17.1 ps [4]  -55.8 ps   -4.9   0         0    before the ECO round
ECO swaps (pd4_eco)            5380966  ECO             +3.1 ps [4]   0          -12.3  --        0    29 cells to SLVT, 2 to LVT
sign-off (pd4_signoff)         65d0202  GDS, signoff    +3.13 ps [5]  0          +0.09  --        0    13,671 um2 of cells, 56.1% final
rtl names (pd5_causes)         d691ab8  floorplan       --            --         --     --        --   89,994 cells; signoff rtl passes on the probe
rerouting ECO trial (pd5_eco)  --       ECO             +7.5 ps [4]   0          +4.2   --        0    446 cells added, 843 nets rerouted
clock tree (pd5_build)         57bb09b  clock tree      +0.8 ps       0          +12.0  --        --   mean flop arrival 291.6 ps, 70 clock nets split
global route (pd5_build)       57bb09b  global route    -8.0 ps       -28.1 ps   -22.6  0         --   737,464 um of wire
detailed route (pd5_build)     57bb09b  detailed route  -5.9 ps [4]   -9.1 ps    -20.9  0         0    before the ECO round, 1 slew violation
ECO round 1 (pd6_eco)          347c7ad  ECO             +2.1 ps [4]   0          -6.1   --        0    2,433 cells added, 4,875 nets rerouted
ECO round 2, leaves (pd6_eco)  --       ECO             -1.4 ps [4]   -2.0 ps    -2.8   --        0    trial, 7 more leaf moves, 74 cells added
ECO round 2 (pd6_eco)          347c7ad  ECO             +8.5 ps [4]   0          +5.8   --        0    11 cells added, clock slew 49.1 ps at TT
sign-off (pd6_eco)             347c7ad  GDS, signoff    +4.4 ps [5]   0          +5.8   --        0    SIGNOFF PASS, 13,932 um2 of cells
column (pd6_column)            b51b986  column signoff  -16.6 ps [6]  --         +6.0   --        0    SIGNOFF OPEN (ir, slack), IR 3.06%
release build (pd7_release)    b2125b1  GDS, signoff    +4.4 ps [5]   0          +5.8   --        0    clean clone, 227.8 min; macro SIGNOFF PASS
release column (pd7_release)   b2125b1  column signoff  -16.6 ps [6]  --         +6.0   --        0    SIGNOFF OPEN (slack only), IR 0.357%
pointer copies (pd8_pointer)   --       detailed route  -7.6 ps [4]   -7.6 ps    -14.4  0         0    trial, worst output rpt_n_ready; report flops -10.6 to +53.2 ps
ECO round 1 (pd8_pointer)      --       ECO             -29.2 ps [4]  -160.0 ps  -65.0  --        0    trial, 24 leaf skips, worst leaf 97.4 ps from the mean
ECO round 1, capped (pd8)      --       ECO             +2.1 ps [4]   0          +1.8   --        0    trial, 3 leaf skips, report flops -28.1 to +51.0 ps
repeat to route (pd9)          --       detailed route  -7.6 ps [4]   -7.6 ps    -14.4  0         0    trial, new machine, every figure as in pd8
ECO 1, nets split (pd9)        --       ECO             -10.3 ps [4]  -141.3 ps  -68.8  --        0    trial, 4 nets above late leaves split; report flops -14.1 to +57.3 ps
tree, feeds split (pd9)        --       clock tree      -2.1 ps       -3.0 ps    +12.0  --        --   trial; report flops -16.3 to +16.2 ps, 6 outside 10 ps (142 before)
routed, feeds split (pd9)      --       detailed route  -9.9 ps [4]   -41.2 ps   -4.7   --        0    trial; report flops -15.6 to +49.5 ps, clock slew 142.9 ps at TT
pointer ECO 2 (pd10)           --       ECO             +9.0 ps [4]   0          +10.1  --        0    trial; worst report leaf 51.4 ps from the mean
pointer sign-off (pd10)        --       signoff         +9.0 ps [5]   0          +2.3   --        0    trial; macro PASS, insertion 363.2 ps, flat -2.4 / -1.3 ps
gates off trunks (pd10)        --       clock tree      +3.3 ps       0          +12.0  --        --   trial; report flops -6.2 to +14.4 ps, 63 outside 10 ps
gates off trunks (pd10)        --       detailed route  -11.3 ps [4]  -26.3 ps   -5.6   0         0    trial; report flops -9.9 to +68.5 ps, insertion 358.6 ps
ECO 3, spread 20 ps (pd11)     --       ECO             -9.4 ps [7]   -111.6 ps  -26.4  --        0    trial; 4 nets split, worst report leaf 60.7 ps from the mean
ECO 3 (pd11)                   3e21ef5  signoff         +9.1 ps [5]   0          +8.1   --        0    1 net split; macro PASS, insertion 340.1 ps; flat inputs -6.5 ps
ECO 4 (pd11)                   41ccd23  signoff         +9.1 ps [5]   0          +10.1  --        0    macro PASS, insertion 340.1 ps, port skew 51.7 ps; flat PASS
empty folder (pd12)            ff076e4  signoff         +9.1 ps [5]   0          +10.1  --        0    from an empty folder in two make runs; every file equal to pd11's
SPEF first, ECO 1-4 (pd13)     --       signoff         +9.2 ps [5]   0          +10.2  --        0    trial; macro FAIL on port skew 54.2 ps (one clock net rerouted)
tree, fourth attempt (pd14)    f4935d8  clock tree      -3.1 ps       --         +12.0  --        --   trial t2 from pd11's placement; report flops -12.6 to +4.9 ps, 20 outside 10 ps
global route (pd14)            f4935d8  global route    -24.5 ps      --         -1.8   0         --   trial t2; report flops -19.6 to +38.6 ps on the global router's parasitics
detailed route (pd14)          f4935d8  detailed route  -48.1 ps [4]  --         -5.6   0         0    trial t2; report flops -17.9 to +51.3 ps, latest flop 352.8 ps
ECO round 1 (pd14)             f4935d8  ECO             -12.1 ps [4]  --         -9.4   --        0    trial t2; 2,089 cells, 4,180 nets; worst report leaf 33.2 ps from the mean
release run, ECO 1 (pd15)      7e836c5  ECO             -12.1 ps [4]  --         -9.4   0         0    make signoff from empty on an Intel host, unfinished; every figure as t2's; 5 h 13 min to here
guard netlist, run 1 (pd16)    3a5cd0d  clock tree      +1.5 ps       --         +12.0  --        --   86,000 cells; port buffer net 253.3 ps slew; report flops -11.3 to +9.6 ps
root copies off, run 2 (pd16)  964b86d  clock tree      -1.4 ps       -1.4 ps    +12.0  --        --   root net 231.9 ps slew; report flops -12.5 to +25.8 ps, 200 outside
root copies off, run 2 (pd16)  964b86d  global route    -220.2 ps     -16.6 ns   -125   --        --   before repair (hold -125.1 ps); the run was stopped in the repair
copies beside driver (pd16)    --       clock tree      +3.8 ps       0          +12.0  --        --   trial D; slew 108.4 ps; report flops -5.5 to +29.2 ps, 171 outside
copies beside driver (pd16)    --       global route    -293.7 ps     -18.8 ns   -84.0  --        --   trial D, before repair
reach 60 um (pd17)             --       clock tree      --            --         --     --        --   trial F9; report flops -33.2 to +65.4 ps before repair, 260 outside; stopped
gated built (pd17)             a1dd6a9  clock tree      +0.4 ps       0          +12.0  --        --   report flops -24.5 to +5.8 ps, 24 outside; slew 95.6 ps on clknet_1_1_0_clk
gated built (pd17)             a1dd6a9  global route    -12.4 ps      -44.0 ps   -6.9   0         --   before repair -87.0 ps SS, -45.5 ps hold FF; 738,456 um of wire
gated built (pd17)             a1dd6a9  detailed route  -15.1 ps [4]  -32.5 ps   -9.6   0         0    report flops -20.8 to +40.5 ps, 126 outside; latest flop 356.5 ps
gated built (pd17)             a1dd6a9  ECO             +1.2 ps [4]   0          -9.7   --        0    round 1; 2,313 cells; report flops -14.3 to +34.2 ps, 256 outside; latest flop 346.4 ps
threshold trim (pd18)          cbadb5d  ECO             +11.1 ps [4]  0          +9.3   --        0    trial on a copy of a1dd6a9's eco2.odb; 7 registers to RVT, 20 cells to SLVT
views ahead (pd18)             65b5188  signoff         +11.1 ps [5]  0          +9.3   --        0    the copy to views; macro SIGNOFF PASS, port skew 29.5 ps
release run (pd18)             65b5188  signoff         +11.1 ps [5]  0          +9.3   --        0    make signoff from empty; macro SIGNOFF PASS, rebuilt in the same run; port skew 29.5 ps
release column (pd18)          65b5188  column signoff  +3.8 ps [6]   --         +11.9  --        0    SIGNOFF OPEN (slack tool rows only); flat PASS in func and shift
=============================  =======  ==============  ============  =========  =====  ========  ===  ============================================

[1] Synthesized netlist, no wire parasitics.

[2] On global-route parasitics before the stage's repair, which was stopped unfinished; hold at
FF. Hold in the clock tree row is the FF figure after the stage's repair.

[3] With the first form of the clock-tree script in the working tree, not committed as it ran.

[4] On the platform's extraction of the routed database, worst of both corners; the DRC count is
the router's own.

[5] Sign-off's extraction, worst of SS, TT and FF in both modes; DRC from sign-off's deck.

[6] scripts/flat_timing on both levels' sign-off outputs: setup at SS (report outputs) and hold at
FF (column inputs); the joints pass.

Trial runs of the later stages on a placement made only to bring their scripts up (not the
design's timing) are recorded in pd2_cts.rst, pd2_route.rst, pd2_finish.rst and pd2_views.rst.
The own checks are recorded in pd2_scan_shift.rst and pd2_reset_four_state.rst.

[7] The flow's extraction, with the SDC read before the parasitics, as every ECO session before
the fourth round read it (runs/pd11_late_branch.rst).

The grid and the static IR drop maps of the pd11 build are pictured in pd11_grid_ir.rst.
