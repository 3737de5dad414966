Bontebok-CBF interface
======================

This is what a user of the macro ``cbf`` sees at its ports, given fully enough to build a
testbench from. A link's SVD engine sends steering matrices, headers and configuration on the
V stream at the west edge. The macro sends one report packet per sounding on the report bus,
which enters at the north edge and leaves at the south edge, and passes the packets of the
instances to the north through unchanged. All ports are on the rising edge of ``clk``.

Clock, resets and test ports
----------------------------

========== === ===== ======================================================================
Port       Dir Width Use
========== === ===== ======================================================================
clk        in  1     core clock at 960 MHz (1041.6 ps), and the scan shift clock at 100 MHz
rst_n      in  1     link reset, synchronous, active low
bus_rst_n  in  1     report bus reset, synchronous, active low
scan_en    in  1     scan shift enable; must be low in functional operation
scan_in    in  8     scan chain inputs
scan_out   out 8     scan chain outputs
========== === ===== ======================================================================

Each reset is sampled on a rising edge of clk and registered once before it acts. A reset pin
that is low at edge e closes the ports behind it from the cycle after e (v_ready for rst_n,
rpt_n_ready and rpt_s_valid for bus_rst_n), and they may take a transfer again in the first cycle
after the pin has been sampled high. Either reset may be asserted alone once the macro has been reset. At power-up both must be
asserted together for at least two cycles, because the merge on bus_rst_n takes requests from the
reader on rst_n, whose state is unknown until the link has been reset. The report bus reset is
driven for the whole column by the SoC, the link reset for one link.

In the shift mode (scan_en high) every flop of the macro is on one of the eight chains, which
are of equal length. The SRAM contents are outside the chains. The chain order is given in the
hand-off views.

.. include:: interface/v_stream.rst

.. include:: interface/report_bus.rst
