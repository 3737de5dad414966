Four-state reset simulation
===========================

``scripts/reset_four_state`` simulates the RTL of ``cbf`` in Icarus from an all-unknown start and
checks v_ready, rpt_n_ready and rpt_s_valid after each reset, rpt_s_data whenever rpt_s_valid is
high, and scan_out (tied low until the chains are stitched). Data inputs are unknown whenever their
valid is low, so no control output may depend on unqualified data.

Icarus 13 cannot read the RTL as written: the rsqrt table's packed array parameter, a function
with an output argument in the Givens unit and several constant selects in the smoother stop it.
The script therefore simulates the design as ``read_slang`` elaborates it in Yosys (``proc`` and
``bwmuxmap`` only, no optimisation), with the SRAM models of the testbench and the kit's
ICGx1_ASAP7_75t_R model. The kit model's timing section stops Icarus too, so it is left out of a
run-time copy.

The first run reported v_ready unknown from the first tone beat on. The cause was in the copy of
the clock gate model: the ``delayed_*`` inputs of its latch are driven only by the timing checks
that had been left out, so every gated clock was unknown and the skid buffer loaded nothing. The
copy now ties each delayed input to its pin.

A bus reset alone from power-up then still left rpt_s_valid unknown, because a link that was
never reset offers an unknown local packet to the merge. No design of the bus can mask that, so
that run holds rst_n low throughout, as for an idle link of the column.

==============================================  ==========  ==========
Run                                             before      after
==============================================  ==========  ==========
both resets, traffic, rst_n alone, bus_rst_n    1205 of     0 of 1276
alone (mid-traffic, valid and ready high)       1276 fail
rst_n alone from power-up (v_ready)             93 of 124   0 of 124
bus_rst_n alone from power-up (report ports)    118 of 124  0 of 124
==============================================  ==========  ==========

The self-test stops each registered reset in a copy of ``rtl/cbf.sv`` (``rst_q_n <= 1'b1``, then
``bus_rst_q_n <= 1'b1``) and sees both caught. Not covered: the netlist, in which scan_out follows
an unreset flop and is legitimately unknown until the chains are shifted.
