Top level
---------

The macro ``cbf`` holds the five units in one pipeline and little else: the two registered
resets, the wiring between the units and the scan outputs. It has one parameter, LANES (1 by
default), which it passes to ``cbf_input``, ``cbf_smooth`` and ``cbf_givens``. The aligner and
the report stage are the same at both values.

========= ============ ====================================================================
Instance  Module       Function
========= ============ ====================================================================
u_input   cbf_input    skid buffer, packet decoder, registers, slot schedule, flush slots
u_align   cbf_align    phase alignment against the previous tone, H0 and H1
u_smooth  cbf_smooth   three-tap smoothing across tones and column renormalization
u_givens  cbf_givens   Givens compression into ten angles
u_report  cbf_report   angle banks, readout and the three report bus slices with the merge
========= ============ ====================================================================

Data flows from u_input to u_report through the slot stream (slot_*), the aligned stream
(al_*), the smoothed stream (sm_*) and the angle words (ang_*). The decoder and the report stage
also exchange the sounding summary (snd_*) and rpt_idle, and the shadow configuration goes from
u_input to u_align, u_smooth (cfg_threshold, cfg_hold_limit, cfg_weight) and u_report
(cfg_link_id). Every signal between units comes from a flop in its producer.

Resets
~~~~~~

Both resets are synchronous and active low. Each is taken into one flop at the west edge, and
only that flop's output fans out. ``rst_q_n`` is the registered rst_n and goes to all five
units. ``bus_rst_q_n`` is the registered bus_rst_n and goes to u_report alone, where it resets
the report slices and the merge. Neither reset has a synchronizer, because both come from logic
on clk.

A reset sampled low at edge e1 is seen by the units from e1 on, and the ports behind it are
closed from the cycle after e1, because v_ready, rpt_n_ready and rpt_s_valid are each ANDed with
their registered reset after their flops. What each reset does alone is given in the V stream
and report bus sections of the interface.

Scan
~~~~

scan_in and scan_out carry the eight scan chains, which are stitched after synthesis. In the RTL
scan_out is tied to 0 and scan_in is unused. scan_en is the test enable of every clock gate.

Model
~~~~~

``cbf_model.top.CbfModel`` is the bit-exact model of the whole macro at the transaction level.
It takes the V stream as beats and returns the local report packets that the macro sends, each
a list of 96-bit beats, header first. For every sounding that closes it runs the aligner over the
tones in arrival order, smooths and compresses every tone that each chain received (also the
tones beyond the complete rows, which reach the banks but not the report), and builds the packet
from the complete rows. The flags of a tone are the aligner's held flag of that tone and the OR
of the saturation events of its alignment, its smoothing and its compression.

The model does not describe timing. Timing shows only in the gap between soundings and in a
link reset, whose outcome in the report depends on how far the readout had come. The testbench
takes the cut point from the report bus and checks the cut packet against the model's whole one.
