RTL freeze
==========

The RTL is frozen at commit 02cdeea. From there on rtl/ changes only for a reason that a report,
a review or a failing test gives, and the change names it.

The first full pass from this RTL (``make cts`` to ``make finish`` of commit e3666eb, and the
sign-off runs recorded in the README) called for no RTL change: its failures are in the clock
tree, the hand-off views and the column's port budgets, which are flow and specification matters.
The surviving mutants of the column bench are a matter of its tests.

Frozen sizes
------------

The floorplan stage sizes the core from the synthesised cell area (53% with the macros, 4:1
outline). With the RTL frozen, these sizes are fixed:

=========== ================== ============================================================
Level       Die (um)           Core (um)
=========== ================== ============================================================
cbf         91.80 x 367.20     1.08, 1.08 to 90.72, 366.12 (89.64 x 365.04, 32,722.2 um2)
cbf_column  101.736 x 1110.24  three cbf abutted, with strips west, north and south
=========== ================== ============================================================

Figures are from ``make floorplan`` (build/cbf/floorplan.log, IFP-0100 to IFP-0102) and
``make column-floorplan``.

Changes after the freeze
========================

The south slice's read pointer (``cbf_report_slice``, parameter ``COPY_POINTER``, set in
``cbf_report_merge``): the multiplexer of the report outputs takes one copy of the pointer for
each byte of the beat, and the merge's ``local_delivered`` reads the beat through the new output
``out_peek`` on the original pointer. The reason is the report ``runs/pd7_report_pointer.rst``:
on the signed-off build the report outputs were the macro's tightest paths (+4.4 ps at SS) and
the column's flat timing missed them by 16.6 ps, because repair buffered the pointer's 97-way
select as a chain of eleven buffers. With the copies no buffer is left on the select at
placement (worst rpt_s output +173.0 ps there). The bench, mutants and coverage checks ran on
this RTL before the layout run (runs/pd8_pointer_build.rst); the 13 new flops are the only
registers added.
