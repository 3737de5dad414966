Causes of the first sign-off's open items
==========================================

The first sign-off of the macro (runs/pd4_signoff.rst, build of commit 65d0202) left rtl, ir,
clocks and electrical open. Each was traced on that build before the flow was changed, by probes
that ran a stage or a single sign-off check on a copy of a database. The figures below are from
those probes; the full build with all the fixes is recorded in runs/pd5_build.rst.

rtl: register names
-------------------

``signoff run --only rtl`` reported 491 of 10,496 registers' next states as different, with 269
RTL and 200 netlist registers left without a partner, while equiv and gatesim passed. read_slang
turns every unpacked array into a Yosys memory (``half_q [8]``, ``delay_scaled_q``,
``delay_position_q``, ``total_e_d``, ``chain_wait`` and the ROM tables). Inside ``synth``,
memory_share then widened ports, so the eight 23-bit ``half_q`` words became two 92-bit words
and the RTL's ``half_q[4]`` came out as ``half_q[0][23..]``, and memory_dff folded output flops
into read ports, where they lost their names. The remaining unmatched names (``al_cur``,
``slot_data``) followed from those.

Synthesis now maps the arrays to word registers (``proc``, ``memory_collect``, ``memory_map``)
before ``synth``. On a floorplan database of the new netlist:

==============================  ===========================  ==========================
                                first sign-off               new netlist (probe)
==============================  ===========================  ==========================
rtl                             FAIL, 491 registers, 23 min  PASS, 349 s
registers proved                --                           9,850 of 10,761
equiv                           pass                         pass
cells (all)                     89,906                       89,994
ABC delay                       1,318.7 ps                   1,287.8 ps
==============================  ===========================  ==========================

911 compare points (the multipliers) rest on sign-off's 64 random runs of 20,000 cycles, with no
difference. Fourteen RTL registers stay unpaired because synthesis removes them as unread
(``u_givens.root_product[0..11]``, bit 0 of each part of ``u_smooth.scale_sum_q``). The RTL has no
X literal; its only declaration initializer is the assertion guard ``checks_armed_q``, which
neither synthesis nor the check reads.

ir: the grid over the SRAMs
---------------------------

Every SRAM stands in the east 18 um of the core, east of the last VDD M9 strap (x = 73.98) and
the last VSS strap (83.70). The drop by layer on the worst path (to u_align.u_h0), rebuilt from
the first run's ir/VDD.current.csv with the kit's sheet and via resistances (these read 10 to
20% above the solver):

=====================  ======  ======  ======  ======  ======  =================
VDD, worst node (mV)   M9      M8      M6      M5      M4      solver
=====================  ======  ======  ======  ======  ======  =================
first sign-off         13.9    14.1    32.5    37.6    40.0    36.2 (5.18%)
new grid (probe)       7.4     7.4     9.0     11.4    10.5    9.9 (1.41%)
=====================  ======  ======  ======  ======  ======  =================

The M6 run east from the strap at 73.98 took 21 mV of the 36. The grid now alternates VSS and
VDD M9 straps every 4.86 um (19 straps instead of 9), so both nets have straps over the SRAM
column, with M6 and M8 at a 2.7 um pitch (was 5.4) and an M5 grid of each SRAM master with a
pair over the macro's centre. M8 is cut to the M6 below it in the rows of the macros' halo, which
keeps finding R10 of the design review. On the routed database of the first sign-off with the
grid rebuilt, ``signoff run --only ir`` passed at 1.40% on VDD and 1.25% on VSS (558 s). M6
straps take 20.4% of the die's M6 area (10.1% before). The 1.2% aim is not met: about 7 mV of
what remains is on M9 and M8 between the feed rows under the register files.

clocks: slew, port skew and the report leaves
---------------------------------------------

Two causes were found. First, the clock tree script tuned the report leaves on a wrong figure:
any odb edit, a ``swapMaster`` too, drops the estimated parasitics of the cell's nets, and no
timing update restores them. A swap and swap back moved one leaf's flops from +29.4 ps to
-1.3 ps about the mean. The script printed 13.2 ps while the database, timed afresh, held -0.4
to +41.4 ps. Second, routed clock wire is far more resistive than the estimate. Over 744 clock
nets of the first build (cts.odb's estimate against final.odb with sign-off's TT parasitics):

==================  ============================  ==============  ============  ============
nets                routed layers                 R per um        R/estimate    C/estimate
==================  ============================  ==============  ============  ============
425 leaf nets       95% of wire on M2 and M3      57 ohm/um       3.0           0.97
100 upper nets      M4 to M6                      29 ohm/um       1.5           0.78
==================  ============================  ==============  ============  ============

The global router keeps only non-leaf clock nets to the clock layer range, so leaves run on M2
and M3 with a via at every sink. ASAP7's M2 and M3 allow only 18 nm and 90 nm widths, so a
double-width rule is not available. The worst pin in sign-off's run (163.5 ps at TT) sat on a
13-flop leaf whose route was 142 um on M2 to M4 against 96 um estimated.

The tree script now judges every clock net on 57 ohm/um and splits a net over 60 ps at SS by
giving its far half a copy of the driver, once after the tree is built and again after the
gated branches are balanced, since the balance hung moved gates on upper nets (one net took 16
gates and two SRAM buffers over 100 um, 311 ps on the routed figure). Report leaves hold at most
10 flops grouped by position, each leaf size is judged on a fresh estimate, and the ECO stage
retunes the leaves' flavours on the extraction.

electrical: signal slew
-----------------------

The flow's own extraction equals sign-off's: the two SPEF files agree on all 97,433 nets, and
the routed database at SS gives the same 140 slew violations with either file. Three causes
were found:

* The worst pin (2.416 ns at ``u_givens.cos_value[14]`` D) is the single TIELO cell that
  synthesis leaves for all constant-low inputs, driving 60 SRAM inputs across the die.
  Placement now gives each load its own tie cell (``repair_tie_fanout``).
* Setup repair at global route cloned gates onto a net that repair_design had already fixed
  (net10787, a BUFx16f into 134 loads, 0.54 ns), and no later step counted slew.
* The global-route estimate reads the far loads of a wide net about 17% fast (450.7 ps for
  542.9 ps on net10787), although its total resistance and capacitance are within 4%.

The route stage now repairs slew again after setup and hold repair, with a 20% margin, and
counts slew, capacitance and fanout violations; the ECO stage repairs on the extraction.
