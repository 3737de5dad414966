Input stage and packet decoder
------------------------------

The input stage ``cbf_input`` takes the V stream, checks the framing of every packet, keeps the
four configuration registers and counts the tones of the open sounding. It hands each tone to
the aligner as a slot of four beats, spaced so that no chain comes back sooner than the
alignment loop allows, and closes each sounding with one flush slot per chain. The packet
formats, the register map, the status bits and the outcome of malformed input are given in
the V stream section of the interface. The model ``cbf_model.decoder.Decoder`` is the executable
form of the decoding, and this section describes how the hardware does it and when.

Structure
~~~~~~~~~

Beats pass through four stages.

1. A two-entry buffer (``cbf_input_skid``) at the pins. Its ready is the inverted full flag, a
   flop, ANDed with the registered link reset after the flop. The entry that the write pointer
   names takes the pins in every cycle in which the buffer is not full, so v_valid moves only the
   pointers and flags and reaches no data enable. The oldest beat is the entry that the read
   pointer names.
2. The decoder looks at the oldest beat in the skid buffer and takes at most one beat a cycle.
   It tracks the packet framing, writes config beats into the registers and tone beats into the
   tone double buffer, and runs the sounding state.
3. The tone double buffer holds two tone packets of four beats. A packet collects in one half,
   and only when its fourth beat has arrived with v_last, all of one type and inside an open
   sounding, is the half marked full and given its chain and tone number. A packet that fails
   leaves the half free to be written again.
4. The issue logic sends a full half to the aligner in four consecutive cycles through the slot
   registers and inserts the flush slots.

A tone packet is never sent to the aligner before its v_last has been checked, and a gap in
v_valid inside a tone cannot spread its beats over the slot stream. This is needed because the
alignment loop assumes that the two beats of a column are read in consecutive cycles and that a
chain's next tone is read 16 cycles after the previous one at the earliest.

Slot schedule
~~~~~~~~~~~~~

A slot starts when the slot registers take its first beat. A slot of chain c may start when

* the previous slot's fourth beat is being sent or no slot is being sent,
* at least 16 cycles have passed since the previous slot of chain c started, and
* at LANES = 1, at least 8 cycles have passed since any slot started.

At LANES = 2 the spacing of any two slots is four cycles, the length of a slot. The 16-cycle
spacing is counted from slot to slot by one four-bit counter per chain, so it holds whatever
the stream does. The resulting rates at full input rate are below.

====== =========== =========== ======================================
C      LANES = 2   LANES = 1   Limited by
====== =========== =========== ======================================
4      4 cycles    8 cycles    the input stream (LANES = 2), the smoother (LANES = 1)
2      8 cycles    8 cycles    chain spacing (16 cycles for 2 chains)
1      16 cycles   16 cycles   chain spacing
====== =========== =========== ======================================

The figures are cycles per tone within a sounding. When the aligner is behind, the double buffer
fills and the skid buffer holds the stream with v_ready low. At LANES = 1 a tone slot starts every
8 cycles at most, so a source that sends at full rate is held back by the double buffer, and a
sounding of 1,024 tones takes about 8,184 cycles from its first tone slot to its last.

Slot stream
~~~~~~~~~~~

=========== ===== ============================================================================
Signal      Width Meaning
=========== ===== ============================================================================
slot_valid  1     a slot beat is present
slot_chain  2     chain of the slot
slot_tone   8     tone index t of a tone slot, T mod 256 for a flush slot (T tones received)
slot_beat   2     {column, beat}, 0 to 3 in consecutive cycles
slot_data   48    the tone packet's beat of the same number (undefined in a flush slot)
slot_first  1     tone 0 of its chain (never set in a flush slot)
slot_flush  1     flush slot, no data
slot_end    1     on the four beats of the sounding's last flush slot
=========== ===== ============================================================================

All eight are flops. The chain, tone and flags are constant over the four beats of a slot. They
are meaningful only while slot_valid is high.

Closing a sounding
~~~~~~~~~~~~~~~~~~

The sounding state machine has five states.

========= ==============================================================================
State     Meaning
========= ==============================================================================
IDLE      no sounding is open and the previous one has been read out, so a header opens
          a sounding here
OPEN      tones are counted, and a header at the head of the buffer moves the state on to
          CLOSING as a short sounding
CLOSING   the last tone was counted or a header arrived early, and the remaining tones and
          the flush slots are sent while no beat is taken from the stream
WAIT_BUSY snd_close was pulsed, and the decoder waits for the report stage to leave idle
WAIT_IDLE the decoder waits for the report stage to be idle again, then goes to IDLE
========= ==============================================================================

A header that finds the state other than IDLE stays at the head of the skid buffer, and beats
after it wait behind it. In WAIT_BUSY and WAIT_IDLE other packets are still decoded, so config
writes and stray tones between soundings are taken without delay.

In CLOSING the decoder first lets both halves of the double buffer drain. It then sends one flush
slot for each chain that received at least one tone, chain 0 first, each subject to the slot
schedule. With count tones received, rows = floor(count / C) and chain c received
T = rows + (1 if c < count mod C else 0) tones. Chains with T = 0 get no flush slot. The flush
slot of chain c carries slot_tone = T mod 256, so the aligner and the smoother treat it as tone T
of that chain, and the last one carries slot_end. When that slot's fourth beat is sent, snd_close
is pulsed. A sounding with no tone at all gets no flush slot and is closed at once with
snd_flushed = 0.

The flush slots follow the last tone slot at the slot spacing, so the last flush slot starts
max(16, C x S) cycles after the last tone slot, where S is the slot gap (8 cycles at LANES = 1, 4 at
LANES = 2), and snd_close comes 3 cycles after that. At LANES = 1 and C = 4 this is 35 cycles.

Interface to the report stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ===========================================================================
Signal      Width Meaning
=========== ===== ===========================================================================
snd_close   1     one-cycle pulse, sent with the fourth beat of the last flush slot
snd_token   8     token of the header
snd_chains  3     C as a value (1, 2 or 4)
snd_rows    9     complete tone rows, 0 to 256
snd_status  4     status bits of the sounding
snd_flushed 1     1 when at least one flush slot was sent, so an ang_end word will come
rpt_idle    1     from the report stage: no sounding pending or in readout
=========== ===== ===========================================================================

The snd_* outputs are flops, are valid from the cycle of snd_close and hold until the next
snd_close, because the next header is taken only after rpt_idle has fallen and risen again.
The report stage lowers rpt_idle in the cycle after snd_close and raises it once the last beat of
the local packet has left rpt_s. The decoder waits for rpt_idle to be low and then high, so it
would also work with a slower report stage.

The status is gathered in three sticky bits (malformed, unknown register, tone outside) from the
cycle after a snd_close to the next one, and copied with the short bit into snd_status at
snd_close. No beat is taken in CLOSING, so no event can fall on the cycle of the copy.

Configuration
~~~~~~~~~~~~~

``cbf_input_config`` holds the four registers and their shadow copy, which drives cfg_link_id,
cfg_threshold, cfg_hold_limit and cfg_weight. Each register sits behind its own clock gate that
opens for a config beat with its address, and the shadow copy behind one gate that opens when a
header is taken in IDLE. Both kinds of gate also open while the link reset is low, because the
reset values are loaded through them. Because the shadow copy changes only at a header, and a
header is taken only when the report stage is idle, the cfg_* outputs are stable from a
sounding's header to the end of its readout.

Reset
~~~~~

The decoder, its buffers and its registers belong to the registered link reset rst_q_n. The
control state (skid and double buffer occupancy, packet framing, sounding state, counters, status
bits, slot_valid and the slot flags) is cleared by it, and the registers return to their reset
values. Beat data in the skid buffer, the double buffer and slot_data is not reset, because
nothing reads it unless the matching valid or full bit is set. A slot that was being sent when
the reset came is cut, and the downstream units, which share the reset, drop it.

Clock gating
~~~~~~~~~~~~

Fourteen ``cbf_clock_gate`` instances cover the wide register groups: eight for the beats of the
double buffer, one for slot_data, four for the registers and
one for the shadow copy. Their test enable is scan_en. The skid buffer entries take the pins, so
they load through enables on the ungated clock and stay at the mean clock arrival of the tree.

Size
~~~~

Synthesized alone with Yosys and the ASAP7 RVT cells at SS, ``cbf_input`` has 1,869 cells at
LANES = 2, of which 695 are flip-flops and 16 clock gates, and 1,941 cells at LANES = 1, against
its budget of about 3,000. The flip-flops are mostly beat storage: 102 in the skid buffer, 384 in
the double buffer and 48 in slot_data.
