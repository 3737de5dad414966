Power grid and static IR drop of the signed-off macro
=====================================================

The picture shows the final grid of the pd11 build (runs/pd11_late_branch.rst, rebuilt equal in
runs/pd12_clean_rebuild.rst) and the static drop maps of that build's sign-off run
(``signoff run signoff/cbf.toml``, check ir, feed points 45.9 um apart on every M9 strap). It was
drawn by ``make ir-picture`` (flow/ir_picture.py) from build/cbf/final.def and the node voltages
in build/signoff/cbf/ir/VDD.voltage.csv and VSS.voltage.csv, and copied here.

.. image:: pd11_grid_ir.png

North is up. The left panel is the grid: M5 straps in blue (vertical), M6 in green
(horizontal, with M8 over them and not drawn), the M9 supply pins in orange, and the SRAMs as
blue frames. The middle panel is the drop on VDD and the right one the rise on VSS, each as the
worst node in bins of 1.08 um, with the M9 straps as thin frames. The colours go in steps of
0.2% of the 0.7 V supply, from dark green (0.2% or less) through yellow (0.8 to 1.0%) to red
(over 1.4%). The SRAMs stay white, since the analysis has one node for each of them, at its
centre.

==========================  =====================  =====================
Figure                      VDD                    VSS
==========================  =====================  =====================
worst node                  1.40% (u_align.u_h1)   1.22% (u_align.u_h1)
worst cell node             1.33% (x 81.0, y 324.8) 1.21% (x 81.2, y 325.1)
nodes over 1.0%             35 of 569,608          118 of 569,608
nodes over 1.2%             7                      5
median node                 0.25%                  0.28%
==========================  =====================  =====================

The figures were counted from the same two files by a short Python session, not kept. Every
node over 1.2% lies at the register file u_align.u_h1 in the north-east corner or beside its
west edge (x 80 to 87 um, y 313 to 325 um). The worst node is the one at the macro's centre, where the
analysis draws its whole current, and the path from there to the grid was not traced. On VDD every node over 1.0% lies in the north-east corner (x 78 to 87 um, y 313 to
355 um). On VSS, 86 of the 118 nodes over 1.0% lie beside the west edge of the bank SRAM
u_report.u_bank2_high (x 50 to 60 um, y 80 to 100 um), 8 beside u_report.u_bank1_high (y 140 to
160 um), and the other 24 in the north-east corner. The 1.2% aim of the macro is therefore missed by
a few nodes around one register file, and the limit of 1.5% is met everywhere. The drop by
layer on the worst path is in runs/pd5_causes.rst, for the same grid on an earlier database.
It was not measured again on this build.
