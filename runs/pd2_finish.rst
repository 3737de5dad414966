Finishing: fillers for each threshold flavour
=============================================

``flow/finish.tcl`` first stopped in filler placement::

    [ERROR DPL-0050] No fillers found for LVTN.

The design uses LVT, RVT and SLVT cells, and the placer fills each gap with fillers of its
neighbours' implant. The stage now offers FILLER and FILLERxp5 in all three flavours. On a test
database (the clock tree of the test placement, unrouted) it then placed 400,111 fillers and
streamed a 38 MB GDS through the platform's layer map, with the SRAMs left as empty cells
(``GDS_ALLOW_EMPTY``). ``scripts/m7_shapes`` found the same 488 stack pads in the database and in
the GDS and nothing else on M7::

    m7_shapes: 488 stack pads in 8 columns
    m7_shapes: GDS final.gds has 488 M7 shapes, 488 pads in the database

Its self-test caught a stray M7 box, a pad moved off its column, an M7 signal wire, an M7 pin
and a stray polygon added to a copy of the GDS. The GDS of a routed database has not been made
yet, and no DRC has been run on it.
