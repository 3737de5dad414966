Release 1.0 build
=================

``make signoff`` ran once from a clean clone of commit b2125b1, with build/ a new empty folder,
at 8 threads for the macro and 4 for the column and the views (signoff 1.6d). It took 227.8
minutes from synthesis to the own checks. Commits after b2125b1 up to the release tag change
only README.md, runs/, doc/ and scripts/mutant_proofs, none of which any stage or sign-off check reads.

Verdicts
--------

::

    SIGNOFF PASS cbf: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN cbf_column (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The column's only open check is slack, on its two 'tool:' rows (port budgets counted from the
clk port through the links' own tree). Its IR drop now passes (runs/pd7_column_ir.rst)::

    pass drop/VDD: 0.35743 % (at most 0.5), 2.5 mV at clkbuf_root (1.944, 555.12)
    pass drop/VSS: 0.34686 % (at most 0.5), 2.43 mV at clkbuf_root (1.944, 554.85)

Because the column is not SIGNOFF PASS, ``signoff run --release`` was not run at either level.

The build reproduced the layout of the build of b51b986 stage by stage: the same repaired
placement (identical DEF), 2,433 cells in the first ECO round and 11 in the second, 0 router
violations after each, and the same sign-off figures (record passes on both levels against
runs/signoff.csv). The Liberty views, LEF and pin map equal the committed ones in views/.

Own checks
----------

``make signoff`` ends with exit 2. Its checks step fails on scripts/clock_insertion (the R5
window), and make then stopped before the flat-timing step, which was run by hand in the same
checkout afterwards (``make flat-timing``, 4.4 minutes).

=======================  ======  ============================================================
check                    result  figure
=======================  ======  ============================================================
liberty_match            PASS    every arc within 0.5 ps at SS, TT and FF; self-test passes
check_floorplan          PASS    53.9% placed, 56.9% final (tree, hold and repair buffers)
vt_mix                   PASS    SLVT 17.8% of 99,744 cells; self-test passes
m7_shapes                PASS    2,546 stack pads in 19 columns, database and GDS
clock_insertion          FAIL    insertion 338.7 ps (limit 350); 291 of 395 report port flops
                                 outside the 10 ps window, -15.8 to +25.5 ps about 283.3 ps
scan_shift               PASS    8 chains of 1,324 or 1,325 flops
reset_four_state         PASS    self-test catches both stuck resets
flat_timing              FAIL    joints pass (setup +80.5 ps SS, hold +92.1 ps FF), inputs pass
                                 (+62.4 ps SS, +6.0 ps FF), outputs -16.6 ps SS at
                                 rpt_s_data[32]; self-test passes
=======================  ======  ============================================================

Macro figures
-------------

Setup +4.4 ps at SS (report output rpt_s_data[14], registers +8.5 ps), hold +5.8 ps at FF,
+19.8 ps at TT, +28.6 ps at SS; clock slew 49.1 ps at TT; port register skew 31.2 ps at SS;
signal slew 288 ps worst; IR 1.40% VDD and 1.31% VSS; power 98.6 mW; 85,748 logic cells;
mutants 27 of 30 and 19 of 20.

Still open
----------

The R5 window, the report outputs in the column's flat timing (runs/pd7_report_pointer.rst has
the cause and a fix tried at placement), and the column's two 'tool:' slack rows. Also the
flat-timing step of ``make signoff`` runs only when the checks pass, which this run showed.
