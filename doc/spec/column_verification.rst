Column verification
-------------------

The column testbench ``cbf_column_tb`` instantiates ``cbf_column`` once, as ``dut``, and checks
it at its ports alone against the bit-exact model. Each link gets its own V stream from its own
case file, so the three instances run different soundings at the same time and their report
packets meet on the one report bus. The bench plays the instance to the north of u_link0 with
numbered through packets, plays the receiver south of u_link2 with its own backpressure, and
checks every beat that leaves rpt_s. Its last line is BENCH PASS only when every check of the
run held, and BENCH FAIL otherwise.

The bench is built with Verilator together with the RTL, the SRAM models of ``tb/models`` and
the kit's standard-cell model for the clock gate cell:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module cbf_column_tb -Mdir build/column_tb/obj -o vtb \
     tb/cbf_column_tb.sv rtl/*.sv tb/models/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/column_tb/obj/vtb +test=workload +period_ns=1.0416

The plusargs are those of the macro testbench: ``+test=NAME`` selects the run, ``+seed=N``
changes the random stalls, ``+period_ns`` sets the clock and ``+trace`` prints every V beat
taken. The cases are written again with ``python3 model/gen_column_cases.py`` (or with the
names of some runs), and ``model/tests/test_column_cases.py`` fails when the committed cases
differ from what the generator writes.

Runs
~~~~

======================= ======================================================================== ==========
Run                     What it covers                                                           Guards
======================= ======================================================================== ==========
test=workload           a full sounding (C = 4, N = 256) on every link, started in the same      R1, R9
                        cycle, so the three packets of 1,025 beats meet at the merges, with
                        through traffic from the north during the readouts; the throughput
                        figure and the power activity
test=interleave         nine short soundings per link of every chain count (packets of 2 to 33   merge
                        beats) under random gaps in every V stream, in rpt_n_valid and in
                        rpt_s_ready, among 300 through packets
test=interleave,seed=2  the same case with another stall pattern                                 merge
test=link_reset         rst1_n for 40 cycles at about beat 300 of u_link1's 1,025-beat packet,   R3, R8, C3
                        while u_link0 and u_link2 send packets of 33 beats and through traffic
                        flows, then u_link1 reconfigured and its next sounding; then rst0_n and
                        rst2_n likewise, each during its own readout of 129 beats
test=bus_reset          bus_rst_n during a local packet of u_link2 and of u_link0 at rpt_s,      R3, R8, C1,
                        during through traffic alone, and with rpt_s_ready held low while a      F3
                        2-beat packet of u_link0 waits in u_link2's south slice
test=backpressure       through traffic alone (the latency figure, then 18 beats held with       port rules
                        rpt_s_ready low), then rpt_s_ready low and high on alternate cycles, in
                        runs of two low and three high, at random (50%), and held low for 300
                        cycles while every link has a packet waiting
test=units              the malformed, hold and stalls cases of the macro testbench played one   R1, R2, R6,
                        after another on every link, each link in another order, with only       R7
                        link 0's commands for through traffic and rpt_s_ready kept, then two
                        soundings (C = 4, N = 4) whose tilt ratio must round up
test=close              on each link in turn, a one-tone sounding closed right after a sounding  R2
                        with no tone, against the same sounding after an idle link, at all
                        four phases of the compressor's four-cycle grid
======================= ======================================================================== ==========

R1 to R11, C1 to C4 and F3 are the rows of the design review table. The macro testbench covers
the unit behaviour of a single link. The column runs keep to what only the column shows, three
links on one bus, except the units and close runs. The mutants of the column level are drawn in
each instance separately, so these two runs repeat unit checks in every instance.

The units run gives every instance the malformed input, held tones, short soundings and
saturating tones of the macro cases. After them each link is configured again and receives two
soundings (C = 4, N = 4) drawn from seeds 311 and 315. Each of them holds a tone whose column 1
tilt must round the mantissa with the smaller exponent up across an angle step
(``cbf_givens_ratio.sv`` line 28). A tilt ratio that truncated this operand instead changes
about one angle word in a thousand tones, and none of the replayed macro cases shows it.

Cases
~~~~~

A column case is three pairs of files in ``tests/column``, ``NAME_linkK.vin`` and
``NAME_linkK.rpt`` for K = 0, 1 and 2, in the format of the macro cases. The first line of
every file names the generator. Each link's expected report comes from its own copy of
``cbf_model.top.CbfModel``, fed with that link's stream, because the links share nothing but
the bus. The units run takes its streams from the macro cases' generator and feeds the joined
stream of each link to one model again, with every LINK_ID write changed to the link's number,
so that no two links send the same header.

The stream commands are those of the macro cases, with these differences. GAP and RESUME are
not taken by the column bench.

============ ==============================================================================
Command      Meaning in a column case
============ ==============================================================================
WAIT_LOCAL   bits 23:0 give the entry count and bits 25:24 the link whose report is counted,
             so one link can wait for another
SYNC         hold this stream until every stream that has not ended reaches the same number,
             so that links can start a sounding in the same cycle (code 17)
S_TOGGLE     drive rpt_s_ready low for bits 7:0 cycles and high for bits 15:8 cycles in turn,
             0 for the random S_STALL again (code 18)
HELD         fail unless exactly the given number of through beats is inside the column and
             rpt_n_ready is low (code 19)
RESET        bit 16 asks that at least one beat of another source leaves rpt_s while the pin
             is low
BUS_RESET    bits 17:16 place it while both column report ports transfer (0), while rpt_s
             transfers a beat inside a packet of the link in bits 19:18 (1), or at once (2).
             With bit 20 set it clears the packets marked as lost.
ALIGN        hold this stream alone until the cycle count is a multiple of the argument
             (code 16)
FLUSH        at the end, compare two soundings of this link, numbered in its own stream, by
             the cycles from the header that closes each one (taken at the link's V port)
             to its report header at rpt_s. Bits 7:0 give the sounding, bits 15:8 the
             reference, and bits 31:16 and 47:32 the lowest and highest difference allowed
             (code 15).
============ ==============================================================================

Bits 96 (cut by a link reset), 97 (the abort beat) and 103 (end) of an expected entry mean the
same as in the macro cases. Bit 98 marks a packet that leaves its instance whole and is then
cleared from the slices south of it by a bus reset, so it must never reach rpt_s.

Checks
~~~~~~

* A packet at rpt_s belongs to the source whose next expected beat equals its first beat: the
  through stream or one of the three links. From there to its last mark every beat must be
  that source's next one, so a split, lost, repeated, changed or reordered beat fails. Every
  header of one run is unique among the three links, which the case test checks.
* Each link's local beats equal the model's, all 96 bits, in order, and so do the through
  beats, which carry their packet number and beat index.
* At most 18 through beats are inside the column (six in each instance), so rpt_n_ready must
  fall once the slices are full. With rpt_s_ready held low for 60 cycles and no local packet,
  exactly 18 must be inside and rpt_n_ready low.
* Once rpt_s_valid is high it stays high with the same data until the beat is taken. No output
  changes between two rising edges.
* While a registered link reset is low, that link's ready is low, and while the registered
  bus_rst_n is low, rpt_n_ready and rpt_s_valid are low, from the second cycle of the power-up
  reset on.
* Each reset is asserted in a cycle in which its ports transfer. In the first cycle after it,
  the V ready of that link (or rpt_n_ready) must be high while the bench offers a beat, and the
  beat's outcome is checked in the report that follows.
* A link reset during a readout leaves that link's packet complete, cut and closed by the
  abort beat, or missing when its header had not left the link. No local beat enters the
  south slice after the registered reset falls, so at most 2 + 6 (2 - K) beats of the cut
  packet of link K may reach rpt_s from that edge on (14 for u_link0, 8 for u_link1). For
  u_link2, whose south slice drives rpt_s, the bound is 2, or 1 when rpt_s_ready was high at
  that edge, as in the macro testbench. While the pin is low, beats of the other sources must
  keep leaving rpt_s.
* After bus_rst_n every through beat in flight is dropped, and the north source starts a new
  packet. A local packet that was cut at rpt_s or inside its own instance must come again whole.
  A packet marked as lost must fit in the slices south of its instance (six beats each) and
  must never appear.
* At the end every expected entry and every through beat must have been seen, and 200 further
  cycles must pass without an unexpected beat. A watchdog ends the run with BENCH FAIL after
  20,000 cycles without any transfer, or after 200,000 cycles in all.

Figures and timing checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run prints ``FIGURE cycles_per_tone``, the slowest of the three links. For each
link it is the cycles from the edge that takes the first beat of the sounding's first tone to
the edge that takes the last beat of its last tone, both counted, divided by the number of
tones. The bound is 8.0 cycles a tone, as at the macro level. The backpressure run prints
``FIGURE column_rpt_latency``, the most cycles that a through beat sent while the bus is free
takes from rpt_n to rpt_s. Three instances of three slices give 9, and the bench fails above
12, the macro's limit of 4 cycles three times.

The close run checks that a sounding closed before any tone issues no flush slot. The bench
records the cycle and token of every header that a link takes and the cycle at which every
report header leaves rpt_s. On each link in turn, a sounding of one tone (C = 1, N = 2) is
closed by the next header, once after an idle link and once right after a sounding whose header
was followed at once by another header. The cycles from the closing header to the report header
must be exactly the same in both cases (FLUSH with bounds 0 and 0). A stray flush slot would
restart chain 0's 16-cycle slot spacing, so the next sounding's first slot would start late.
Its angle word goes to a bank row that is written again before it is read, so the reports do
not change and only their timing shows the fault. Each closing header is offered at a multiple
of 4 cycles (ALIGN). Both trials of a pair offer their first header 0, 1, 2 or 3 cycles after
such a count, because a slot held back by up to three cycles can land on the same grid step and
hide the delay. On the RTL the delay is 94, 91 and 88 cycles on links 0, 1 and 2, 3 cycles less
for each instance nearer rpt_s.

Results
~~~~~~~

Every run passes on the RTL at its default parameters (LANES = 1). The eight runs take 65,910
cycles together, and the longest is units at 16,752 cycles. On a build with ``--x-assign unique
--x-initial unique`` the first six runs also pass from all-ones and from random initial state
(``+verilator+rand+reset+1``, and ``+2`` with ``+verilator+seed+7``). The units run in its
present form and the close run have been run from zero and from all-ones initial state, but not
yet from random state.

======================= ======= ==================== ======= ===========================================
Run                     Cycles  Local beats checked  Through Figures and events
                                (links 0, 1, 2)      beats
======================= ======= ==================== ======= ===========================================
test=workload           12,727  1,025, 1,025, 1,025  754     cycles_per_tone 7.988 on every link
test=interleave         3,065   120, 112, 119        1,697   54 changes of source at rpt_s
test=interleave,seed=2  3,179   120, 112, 119        1,756   54 changes of source at rpt_s
test=link_reset         14,150  1,101, 669, 1,095    6,980   aborts after 305 beats (u_link1, 4 of them
                                                             after the reset), 68 (u_link0, 7) and 62
                                                             (u_link2, 1); 33, 11 and 19 beats of other
                                                             sources while the pins were low
test=bus_reset          5,864   218, 196, 238        3,140   packets of u_link2 and u_link0 sent again
                                                             whole, the 2-beat packet of u_link0 lost
test=backpressure       5,017   157, 157, 157        2,612   column_rpt_latency 9, 18 beats held
test=units              16,752  1,376, 1,376, 1,376  2,731   30 packets on every link
test=close              5,156   36, 36, 36           0       report headers 94, 91 and 88 cycles after
                                                             the closing header, difference 0 at all
                                                             four phases
======================= ======= ==================== ======= ===========================================

Surviving mutants
~~~~~~~~~~~~~~~~~

The last signoff run of the column level used all eight runs. Its mutant check caught 29 of the
30 mutants drawn over all modules and 18 of the 20 in control logic, and proved one more of the
control mutants equivalent. Coverage reached 99.8% of lines (1,253 of 1,255) and 99.3% of
branches (553 of 557) over all the RTL, with no exclusion. The points left uncovered are three of
the four of the macro's coverage section, which no input reaches, and one branch of the merge
(``cbf_report_merge.sv`` line 106) that the macro runs reach. The two mutants for which the units
and close runs were written, the rounding of the tilt ratio's under operand
(``cbf_givens_ratio.sv`` line 28) and the flush start of a sounding closed before any tone
(``cbf_input.sv`` line 241), are in this draw again and are caught by those runs.

Three mutants survive. By the following arguments none of them can change an output.

* ``cbf_bank_ram32.sv`` line 11, the enable of u_link1's ``u_bank3_high`` stuck at 1 at pin
  ce_in of the RAM. The bank then also takes the writes of chains 0 to 2, at their own tone
  addresses, and reads at the reader's tone address in every cycle without a write. Tones
  arrive chain by chain, and the flush slots of a sounding also go in chain order, so chain 3
  writes each row after chains 0 to 2 have written it. The reader reads only the complete rows
  (the first R), and each of them was written last by chain 3 in the same sounding. The extra
  reads only replace the RAM's output register. The reader takes a bank's data only in the
  cycle after its own read of that bank (its fetch stage), and that read enables the bank in the
  design as well, so it takes the same word. A read never falls in a write cycle, because the
  reader starts after the sounding's last word is written and the decoder holds the next
  sounding until the readout is done (the assertion in ``cbf_report.sv``). What remains is the
  power of the extra accesses.
* ``cbf_report_merge.sv`` line 59, ``rst_q_n`` stuck at 1 in ``pick_local && rst_q_n`` (u_link2's
  ``local_ready``). With the registered link reset low, ``pick_local`` can be high only through
  an owner of OWNER_LOCAL, and that owner lasts into the first reset cycle alone, after which it
  is OWNER_ABORT. In that cycle the reader sees a pop that the design does not give. The pop can
  move the second entry of its output buffer into the head entry, stop a load of the second
  entry, and let one more bank read start. The same edge clears ``head_valid``,
  ``second_valid``, ``fetch_valid`` and the read counters, and a later push loads each entry
  before it is valid again. The bank read only replaces a RAM's output register, which the
  reader reads again before it takes its data. The merge does not see the pop, because its
  slice input is valid only with ``local_offer``, which the reset already holds low. The south
  slice then takes the abort beat, and the head entry reaches the slice again only after it has
  been reloaded.
* ``cbf_align.sv`` line 358, ``valid_q[10]`` stuck at 1 in the load of ``phasor_im_q`` (u_link1).
  The phasor then also loads on every invalid beat with beat bit 0 set. The four beats of a slot
  come in consecutive cycles, so the only such load that can reach a valid beat is the one in
  the cycle after a slot's beat 3, before beat 3 is rotated. That cycle holds either beat 0 of
  the next slot, which does not load, or an invalid beat. While no slot runs, the input stage
  holds slot_beat, slot_data, slot_chain and slot_first, so that invalid beat repeats beat 3.
  It reads the same held reference (which beat 3 itself writes next, 14 cycles later), adds the
  same partial sum (loaded only on even beats) and finds the same squares (loaded only on valid
  odd beats), so it loads the same phasor. Later invalid beats can load another phasor, for
  example once the held reference has been written, but every valid column loads its own phasor
  on its beat 1 before its beat 0 is rotated. A reset clears every beat in flight and returns
  slot_beat to 0.

The signoff's netlists of the three mutants ran all eight runs from zero, all-ones and random
initial state (``+verilator+rand+reset+0``, ``+1``, and ``+2`` with ``+verilator+seed+1``), with the
column's outputs written at every rising edge. Every run passes, and in every cycle the outputs
equal those of the same netlist with no mutant. The comparison differs in every run for mutants
1 and 2 of the draw, which the bench catches. The same three changes were also made by hand in
a copy of the RTL, where they act in every instance. With them all eight column runs and all
twelve runs of the macro testbench pass from the same three initial states, and the ports again
equal those of the unchanged RTL in every cycle. A watch module bound into that copy counted
how often each change acted, from all-ones initial state.

============================ ================================== ==================================
Mutant                       Column runs                        Macro runs
============================ ================================== ==================================
bank 3 enable stuck at 1     610 chain 3 reads in u_link1, each 1,884 chain 3 reads, each of a word
                             of a word last written by chain 3, last written by chain 3, and 6,799
                             and 3,445 writes of chains 0 to 2  writes of chains 0 to 2
local_ready without reset    one pop in the first reset cycle   two pops in the reset run
                             in each link, in the link_reset
                             run
phasor load without valid    45,453 loads on invalid beats in   65,017 loads on invalid beats,
                             u_link1, 25 of which changed the   60 of which changed the phasor,
                             phasor, none under a valid beat    none under a valid beat
============================ ================================== ==================================

The tracer, the watch module and the hand-made copies were run outside the repository and are
not kept in it.

``scripts/mutant_proofs`` (see the macro's Verification section, Surviving mutants) holds proofs
for the three mutants, set up as for the macro's survivors: the mutant is a textual edit of a
copy of the RTL, and each proof has a control, a wrong change that the same setup must tell
apart. The proofs act on the modules, so they cover every instance, not only the one of the
draw. The merge and bank proofs each pass under one assumption about the rest of the link. For
the merge, ``merge_quiet`` proves that assumption on the whole link, and for the bank,
``bank_issue``, ``bank_path`` and ``bank_reads`` prove it in three steps. The aligner mutant is
proved in two parts, and the second part proves the assumption that the first one makes.

* ``merge_reset``. The reader and the merge run twice on the same inputs, once as designed and
  once with the mutant. In every cycle rpt_s_valid, rpt_s_data, rpt_idle and the merge's
  through_ready agree. The bank read data is one free input for both copies, so the proof also
  shows that a copy takes a word only after both copies made the same bank read in the cycle
  before, and that no read of either copy falls in a cycle with a bank write, which keeps the
  banks equal. It assumes that no angle word is written while the reader is in its send state,
  which ``merge_quiet`` below proves for the link. With only the report stage's own assertion
  assumed instead (no read of the design in a write cycle), the proof fails in ABC frame 5,
  where the mutant's extra read, made while the link reset is low, meets a write.
* ``bank3_enable``. The report stage runs once, with its write stage, reader, merge and slices
  as designed. Its ``u_bank3_high`` is replaced by two models of the RAM, one on the design's
  pins and one with ce_in at 1. Each models one word at a free but constant address, so the
  proof covers every word, and the other seven RAMs give free read data. Whenever the design
  reads the watched word, both models return the same data in the next cycle, the only cycle
  in which the reader takes it. The proof assumes that every word that the design reads from
  this RAM was last written, among the writes of all four chains to that tone address, by a
  write that the design's RAM took as well, which is chain 3's. That is the first step of the
  argument above, and the three bank proofs below prove it on the link. Without the assumption
  the proof fails in ABC frame 19. What the proof adds is that the extra reads and the writes of
  chains 0 to 2 change nothing else, at any timing of the reader and the report bus.

  The watched address reaches the RAM models through a port of the report stage. In the
  earlier runs it was an undriven net, and Yosys folded the register that keeps its last value
  to 0 before it made the net free (and the flag that starts the constancy assumption to 1), so
  those runs covered word 0 only. Both are fixed, and the proof now closes for every word.

  The assumption was also tried by the induction of ``merge_quiet``, with the watched word's
  last writer, chain 3's slot that writes it and the decoder's double buffer added to the
  lemmas. Its step was undecided: bounded model checking stopped at its limit in the last
  frame after 800 s for a window of 90 cycles and after 500 s for one of 76, and SAT sweeping
  of the unrolled window had not finished after 11 minutes. That attempt is not in the script,
  and the three steps below replace it.
* ``merge_quiet``. The whole link runs from the V stream pins to the report bus, with the H
  files and the angle banks giving free read data, scan_en low and every other input free. It
  shows that ``u_report.write_valid`` (the banks' write) is never high while the reader is in
  its send state, which is the assumption of ``merge_reset``. Nothing that the check reads
  depends on the data, so Yosys removes the datapath and about 370 registers remain. As one pdr
  proof it was undecided in frame 85 after 600 s (a second run, stopped after 750 s, was still
  in frame 85), and interpolation was undecided after 300 s.

  The proof is an induction over a window of 90 cycles, longer than the 70 cycles that a slot
  takes from the decoder to the banks. Every state reached from reset satisfies 22 lemmas (the
  first is the assumption itself), because the first 90 cycles do, and wherever the lemmas hold
  for 90 cycles in a row they hold in the next. As in the other proofs, reset means all
  registers at zero, which holds rst_q_n low in the first cycle. A harness counter gives the
  age of the last end slot (the flush slot tagged ang_end), counted from the cycle in which its
  beat 0 is in the slot registers, with a flag that no slot has started since.

  ================= ===========================================================================
  Group             Lemmas
  ================= ===========================================================================
  End word last     The end word is written once, 66 to 69 cycles after its slot (the Givens
                    grid adds up to three), with no slot started since. While no slot has
                    started, any other word is written by cycle 61, because slots start at
                    least 8 cycles apart. Until the end word is written, no other slot starts,
                    the decoder is closing or waiting, the reader is not sending and end_seen
                    is low.
  Handshake         The decoder's and the reader's states agree (the reader is idle while the
                    decoder is idle, open or closing, and sends only while the decoder waits
                    for it to become idle), snd_close comes only in WAIT_BUSY, rpt_idle follows
                    the reader, and end_seen is high only while the reader is busy.
  Decoder           The double buffer is empty outside OPEN and CLOSING, before the first tone
                    and once flushing has started. OPEN has no flush in progress, a closing
                    decoder whose last flush has started holds that slot in the slot registers,
                    the chain count stays within the chain code, and rows stays within the
                    header's tone count.
  Smoother tags     From 20 cycles after a reset, the tag file's pointers differ by the number
                    of tags written in the last 18 cycles, and the read pointer moves exactly 18
                    cycles after each write.
  ================= ===========================================================================

  The proof runs in three steps.

  #. A bounded run of 100 cycles from reset, with only the assumption as an assertion. It finds
     nothing, and it is the step that tells the control apart.
  #. The base. A bounded run of 90 cycles from reset finds no state that breaks a lemma.
  #. The step. The link starts from a free state, the lemmas are assumed in its first 90
     cycles, and bounded model checking finds no state that breaks one in cycle 90.

  Without the decoder lemmas the step failed, each time from a state that no reset reaches (a
  full double buffer before the first tone, a stale flush flag, a chain count past the chain
  code, rows past the header's count), and with all lemmas a window of 40 cycles fails too. As
  in the repeat window of ``phasor_repeat``, Yosys may narrow the free state where two
  registers always load the same value, and every state that the link reaches keeps such
  registers equal. Free read data of the H files and banks can only add behaviour, so the
  lemmas hold with the RAMs as built.
* ``bank_issue``, ``bank_path`` and ``bank_reads``. These prove the assumption of
  ``bank3_enable`` in three steps, cut where the slots leave the decoder and where the angle
  words reach the bank write stage. All three watch one free but constant tone address and
  share one monitor of the slot registers (``scripts/mutant_proofs_bank.sv``). A slot begins in
  the cycle in which the aligner takes its beat 0 with the link reset high, and a slot that is
  not its chain's first tone ends as the angle word of tone slot_tone − 1. The monitor keeps
  whether the last such slot for the watched address since the last reset was chain 3's, the
  cycles since any slot began (127 after a reset), and the slot rules: four beats in
  consecutive cycles with the same chain, tone and flags, and slots at least 8 cycles apart.
  Each step is an induction like that of ``merge_quiet``, with a bounded run of its targets
  alone from reset, a base from reset over its window and a step from a free state.

  #. ``bank_issue`` runs cbf_input alone, with every input free, rpt_idle included. Its slots
     keep the slot rules, and once a sounding of four chains has closed (WAIT_BUSY or
     WAIT_IDLE), the last slot for the watched address was chain 3's whenever the address is
     below the number of complete rows. The window is 12 cycles with 17 lemmas. Besides the
     decoder lemmas of ``merge_quiet``, they number the tones of a four-chain sounding in issue
     order (4t + c for tone t of chain c). The double buffer holds the latest accepted tones in
     that order, a tone slot is the oldest of them until its beat 2, and a flush slot carries
     the tone rows + (chain < chain_count) and the chain after the previous flush. Once chain 3's
     slot for the address has begun it stays the last one, whether it is tone w + 1 of chain 3
     or, when the sounding's last complete row is w, chain 3's flush slot. One pdr run on the
     two targets alone was undecided after 800 s in frame 184.
  #. ``bank_path`` runs the aligner, the smoother, the Givens stage and the report stage's
     write stage, fed by free slots that keep the slot rules, which is what ``bank_issue``
     proves. The reader's inputs are held at 0, and the write stage does not read them. Once
     no slot has begun for 70 cycles, the watched word was last written by chain 3 if chain 3's
     slot was the last one for it. A harness history of the slots of the last 69 cycles,
     cleared by a reset, carries the 7 lemmas, with a window of 75 cycles. Every bank write
     comes from a slot that began 66 to 69 cycles earlier with the same chain, end flag and
     address, and every slot that began 69 cycles ago was written in the last four cycles. The
     smoother's tag file is held as in ``merge_quiet``, and the target also holds with no slot
     for the address in the history in place of the idle count. Without that last lemma and the
     one that ties the idle count to the history, the step failed in cycle 75, from a free state
     in which chain 3's flag was set and the word had never been written.
  #. ``bank_reads`` runs the link of ``merge_quiet`` and checks the assumption of
     ``bank3_enable`` itself, with its last writer kept as there. The 22 lemmas of
     ``merge_quiet`` and the lemmas of the two steps above are assumed in every cycle. Each of
     them holds in every state that the link reaches from reset, because its decoder sees inputs
     that the free decoder of ``bank_issue`` may see and its slots keep the slot rules. The
     window is 6 cycles with 9 lemmas. The two last-writer registers agree, because a bank write
     never meets a read. The reader's counters stay below snd_rows and the chain count, so a
     read of chain 3 is of a complete row of a four-chain sounding while the decoder waits in
     WAIT_IDLE. The reader sends only once the end word is written, 66 or more cycles after the
     last slot began, and it reads chain 3 only after the header and three chains, so no slot
     has begun for 70 cycles. The bounded run of this step checks the assumption on the link
     from reset with nothing assumed. Before a lemma held the reader's tone and chain counters
     at 0 while its header is still to be sent, the step failed in cycle 6 from such a state,
     which no reset reaches.

  Each step assumes only what an earlier step or ``merge_quiet`` proves, and ``bank_reads``
  proves exactly the assumption of ``bank3_enable``, so no link of the argument is left
  unchecked. As in ``merge_quiet``, the windows start from a free state that Yosys may narrow
  where two registers always load the same value, and every state that the link reaches keeps
  such registers equal. Two checks were run once by hand, outside the script, to show that the
  assumptions exclude no real run. Each step's window reaches its last cycle with all its
  lemmas assumed, and with every lemma of ``bank_reads`` assumed from reset, bounded model
  checking finds a read of chain 3 of the watched word in cycle 136 of a four-chain sounding
  (the last slot began 72 cycles earlier).
* ``align_phasor`` and ``phasor_repeat``. The aligner pair of the macro's proofs is fed by a
  copy of the decoder's slot issue: the slot registers, which hold while no slot runs, and the
  16-cycle spacing of each chain, with the choice of slot, its tags and its data left free.
  al_cur is compared on valid beats only, and the macro's smoother proof now lets al_cur differ
  on a beat without al_valid and still passes. The mutant copy reads the design's held
  references, which is sound because they load only with an H write, and the pair compares
  those. The edit drops ``valid_q[10]`` from the condition of line 358, which both phasor
  registers share, as the draw's change does in the netlist. As a single proof this was
  undecided: signal correspondence left 5,643 registers and pdr stopped at its limit of
  1,200 s in frame 8. ABC's ``dprove``, run by hand on the same miter, was also undecided after
  911 s. The proof is therefore split at the step "so it loads the same phasor" of the argument
  above. ``align_phasor`` assumes that an invalid odd beat at stage 10, right behind a valid odd
  beat, forms the phasor that this beat formed a cycle earlier, and proves the mutant equal to
  the design under that assumption. It runs 24 cycles of bounded model checking before pdr,
  which finds the counterexample of its control, while pdr alone did not within its limit.

  ``phasor_repeat`` proves the assumption on the design. As a single pdr proof it was
  undecided: signal correspondence left 3,260 registers and pdr stopped at its limit in frame
  13. Every induction step has to show that equal operands held in different registers give
  equal products, and the SAT solver does not find that through a multiplier. A pdr run on a
  small model of one 17 by 13 bit product of the aligner, with its two operand pairs equal only
  under a condition, was undecided after 300 s as well. The proof therefore runs in four steps,
  each relying only on the steps before it.

  #. A bounded run of 24 cycles from reset, with the assumption as an assertion. It finds no
     difference, and it is the step that tells the control apart.
  #. ``repeat_spacing``. While the slot holds a valid beat 3, the design has no valid beat 3 of
     the same chain at stage 14, so the H write of that cycle cannot load the held reference
     that the slot reads. It follows from the 16-cycle spacing of a chain's slots, and pdr
     proves it in under a second.
  #. ``repeat_window``. The aligner runs for 12 cycles from a free state in which the slot holds
     a valid beat 3, no slot starts and no held reference is written in the first cycle, and
     rst_q_n stays high. The held references are free registers that may be written in any
     later cycle. The assertion is checked in cycle 11. ABC unrolls the 12 cycles with the free
     state as inputs, and SAT sweeping (``fraig``) reduces the check to a constant in about
     10 s. In the unrolled cycles the repeated beat's operands are built from the same signals
     as those of the beat before it, so the sweep merges the two cones stage by stage and no
     SAT call compares two products of different operands.
  #. The pair's other checks, with the assumption now assumed. Signal correspondence leaves no
     register.

  The window covers every case. A repeated beat at stage 10 in cycle T needs rst_q_n high from
  cycle T−11 to T−1 and a valid beat 3 in the slot in cycle T−11, and no slot may start in that
  cycle, or the beat behind it would be valid. The design's state in cycle T−11 is therefore a
  start state of the window, and offer has no effect in that cycle. In cycle T−11 the aligner
  reads only the held reference of the slot's beat, which step 2 keeps unwritten, so the other
  references can enter the window with their values of cycle T−10. Before cycle 11 no beat can
  reach stage 11 from the all-zero start of the proofs. Yosys may narrow the free state where two
  registers always load the same value, as it does for the sign copies of the phasor products, but
  every state that the design reaches from the all-zero start keeps such registers equal, so the
  window still covers it. Two changes were run once by hand, outside the script, to show that the
  steps can fail. The window with the first cycle's H writes left free differs (ABC finds a
  difference in 5 s), and the spacing assertion for a slot beat 1 in place of beat 3 fails in ABC
  frame 30, where the two slots are exactly 16 cycles apart.

================= ================================= ============================== ========== =======
Proof             Mutant (instance of the draw)     Control (``--selftest``)       Result     Time
================= ================================= ============================== ========== =======
``merge_reset``   ``cbf_report_merge.sv`` line 59,  also ``rst_q_n`` dropped from  proved     9 s
                  ``rst_q_n`` dropped from          ``local_offer`` (line 53),
                  ``local_ready`` (u_link2)         told apart in frame 5
``merge_quiet``   the assumption of                 the reader leaves its wait     proved     166 s
                  ``merge_reset``, on the link      state without the end word
                                                    (``cbf_report_reader.sv``
                                                    line 101), told apart in
                                                    frame 90 of the bounded run
``bank3_enable``  ``cbf_bank_ram32.sv`` line 11,    also we_in stuck at 0, told    proved     1 s
                  ce_in of ``u_bank3_high`` stuck   apart in frame 8               under the
                  at 1 (u_link1)                                                   assumption
``bank_issue``    the decoder's part of the         flush slots only for the       proved     4 s
                  assumption of ``bank3_enable``    chains of a short sounding's
                                                    last row (``cbf_input.sv``
                                                    line 219), told apart in
                                                    frame 58 of the bounded run
``bank_path``     the part of the slot registers    smoother tag keeps the slot's  proved     49 s
                  to the bank write stage           own tone (``cbf_smooth.sv``
                                                    line 243), told apart in
                                                    frame 70 of the bounded run
``bank_reads``    the assumption of                 any written word taken as the  proved     148 s
                  ``bank3_enable``, on the link     end word (``cbf_report.sv``
                                                    line 91), told apart in frame
                                                    112 of the bounded run
``align_phasor``  ``cbf_align.sv`` line 358,        also the unit phasor's real    proved     939 s
                  ``valid_q[10]`` dropped from the  part 32767 (line 359), told    under the
                  phasor load (u_link1)             apart in frame 13              assumption
``phasor_repeat`` the assumption of                 unit flag formed on valid      proved     112 s
                  ``align_phasor``, on the design   beats only (line 295), told
                                                    apart in frame 15 of the
                                                    bounded run
================= ================================= ============================== ========== =======

The times are wall times in one full run of ``scripts/mutant_proofs`` on the scripts as
committed with the three bank steps (1,678 s, exit 0), Yosys included, made while
``scripts/mutant_proofs --selftest`` ran beside it on the same machine. The selftest passed in
538 s and told every control apart in the frame given in the table. In that run the steps of
``merge_quiet`` took about 91 s (bounded run), 53 s (base) and 22 s (step), and those of
``bank_reads`` 114 s, 15 s and 18 s. The bounded run of ``bank_reads`` is most of the time that
the bank steps add, because it unrolls the whole link for 120 cycles. A run of the three bank
proofs alone took 175 s, and of their selftest 132 s. The full run before the bank steps were
added exited 0 in 1,788 s, with a selftest of 571 s beside it. Earlier full runs, on the
scripts before ``merge_quiet`` was added, exited 0 in 1,684 s and 1,758 s, the second beside an
eight-thread ECO route. In those runs the steps of ``phasor_repeat`` took 33 s (bounded run),
1 s (spacing), 18 s (window) and 94 s (the pair's other checks).

In the first of those earlier runs pdr closed ``align_phasor`` after 1,073 s of its 1,200 s
limit, and the second took 1,242 s for the whole proof, so the limit is now 2,400 s. A longer
limit cannot make a wrong proof pass, because only an invariant that ABC has checked counts as
one. With the new limit the proof took 1,124 s in a run of it alone (pdr 1,008 s), 1,142 s in
the full run before the bank steps and 939 s in the full run above.

Limits of the bench
~~~~~~~~~~~~~~~~~~~

* The bench sees the column's ports only. It cannot see a beat between two instances, so the
  merge order inside the column is checked only as packets that stay whole and in order per
  source. The alternation rule of each merge is not checked at this level.
* The bound on the beats of a cut packet after a link reset counts every slice south of the
  link as full, so for u_link0 and u_link1 it is loose (14 and 8 beats). The tighter bound of
  u_link2 assumes the two-entry skid slice of the report section, as the macro testbench does.
* A bus reset loses a packet that has left its instance whole (review finding F3). The bench
  accepts that loss only for the packet that its case marks, in a state that the case sets up
  (rpt_s_ready held low for 400 cycles). A design slower than that to read the packet out would
  fail the run without being wrong.
* The link resets are placed at a V beat of the reset link, and the readouts are reached by
  counting report entries, so the cut point depends on the design's timing and is checked
  wherever it falls.
* scan_en is held low and scan_in at 0 throughout.
