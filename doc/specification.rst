==========================
Orpiment-GOB specification
==========================

Orpiment-GOB is the uplink grid-of-beams transform and beam selector of a 32T32R massive-MIMO
radio unit. It sits between the front-end FFT and the fronthaul packer. For every subcarrier it
takes the frequency-domain IQ of the 32 antennas of a 4x4 dual-polarized array and forms 64
spatial beams per polarization with a 2x-oversampled two-dimensional DFT. It measures the power
of every beam over a group of four PRBs, keeps the 16 strongest beams of the group, and then sends
those 16 beams of both polarizations, for every subcarrier of the group, to the packer. A second
stream tells the packer which beams were chosen.

The radio unit carries six instances, three for each 100 MHz carrier, and each instance takes a
third of its carrier's subcarriers. The block is one flat ASAP7 layout with eight SRAM macros,
clocked at 1.0625 GHz. Its ports, stream formats and registers are given in the
document Orpiment-GOB interface, and its targets in the statement of work, section Targets.


Sizes and rates
===============

A 100 MHz carrier at 30 kHz spacing has 273 PRBs, or 3276 subcarriers, so one instance takes 1092
subcarriers per symbol. At 30 kHz there are 28,000 symbols per second, so an instance must take
1092 x 28,000 = 30.6 M subcarriers/s. The block handles one subcarrier every 16 cycles, which
gives 1062.5 MHz / 16 = 66.4 M subcarriers/s, a little over twice what is needed.

A group is four PRBs, or 48 subcarriers. A symbol of 1092 subcarriers is 22 full groups and a
last group of 36. The design accepts up to 32 groups (1536 subcarriers) per symbol, and the last
group of a symbol ends at the symbol's last beat, whatever its length.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Module
     - Job
   * - IQ input
     - ``gob_iq_input``
     - Input stream slave with a beat register. Tracks symbols and groups, takes each symbol's
       configuration, collects a subcarrier into buffer A (1024 bits) for pass 1 and hands
       each beat to the ring.
   * - Ring
     - ``gob_ring``, ``gob_ring_ram``
     - Four single-port 256x128 macros, 128 subcarriers deep. Reads a group back into buffer B
       for pass 2.
   * - Scheduler
     - ``gob_scheduler``
     - Grants transform windows to the two passes, hands out accumulator slots and keeps a
       descriptor for each group that ends.
   * - Row stage
     - ``gob_row_stage``
     - 4-point DFT along each of the four array rows, for LANES/8 kx values per cycle.
   * - Column stage
     - ``gob_column_stage``
     - 4-point DFT along the columns for all eight ky, LANES beams per cycle.
   * - Power unit
     - ``gob_power``
     - Squares of the top eight bits of each beam, I\ :sup:`2` + Q\ :sup:`2`, sum of the
       two polarizations.
   * - Accumulator
     - ``gob_accumulator``, ``gob_acc_ram``
     - Read-add-write into four 1R1W 64x64 banks, eight group slots.
   * - Sorter
     - ``gob_sorter``
     - Streaming top 16 over the 64 beams of a slot.
   * - Gather
     - ``gob_gather``
     - Picks the selected beams out of pass 2, holds a subcarrier for the beam stream, and
       sends the index stream.
   * - Registers
     - ``gob_apb_regs``, ``gob_config_sync``
     - APB3 registers in the ``pclk`` domain and the handshakes that carry configuration and
       status across to the core.
   * - Wrappers
     - ``gob_clock_gate``, ``gob_sync``, ``gob_reset_sync``
     - Clock gate, two-flop synchronizer and reset synchronizer.

Every group goes through the transform twice. In pass 1 each subcarrier is transformed as it
arrives, and the power of every beam is added into the group's accumulator slot, while the
subcarrier is also written to the ring. When the group's last subcarrier has been accumulated, the
sorter picks its 16 strongest beams. In pass 2 the group is read back from the ring and
transformed again, and the gather keeps only the 16 selected beams of each subcarrier for the
beam stream. The price of the second pass is a ring of 128 subcarriers and half the transform's
time, which we have to spare. The alternative, storing the 64 beams of every subcarrier until the
selection is known, would need four times the memory.

The transform is shared between the passes in windows. At LANES = 16, one window carries one
subcarrier of one pass in 8 cycles. Cycle *i* of a window handles polarization *i* mod 2 and the
pair of kx values *g* and *g* + 4, where *g* = *i* / 2 (rounded down). Each window carries a tag
(see Scheduler), and every datapath stage passes the tag along with its data.

Buffer A fills from the input stream while buffer B's subcarrier is in the transform, and the
reverse, so at full rate the passes take turns and together take exactly 16 cycles per
subcarrier with no bubble at the hand-offs.

LANES may be 8 or 16, which gives one or two kx values per cycle. At 8 lanes a window is 16
cycles and the rate halves to 33.2 M subcarriers/s. That still covers the 30.6 M needed, but
not the throughput goal of the statement of work, so the design is built with 16 lanes (see
Size).

Every enabled group, and every group that ends a symbol, leaves a descriptor for pass 2 and the
index stream. The enable and the output shift of every group are taken from the core's copy of
the configuration at the start of the symbol, so a configuration change never splits a symbol,
let alone a group. A disabled group is accepted and dropped. It is not written to the ring and
nothing after the IQ input runs for it.


Pipeline and latencies
======================

Every unit boundary is a register. The register steps of each unit are listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Buffer read and row-stage input register
     - 1
   * - Row stage (even and odd parts, then twiddle, butterfly, round and saturate)
     - 2
   * - Column stage (the same along the columns), output registered twice
     - 2
   * - Power unit (squares and I\ :sup:`2` + Q\ :sup:`2`, then the polarization sum)
     - 2
   * - Accumulator (read issue, read data register, saturating add, write)
     - 4
   * - Gather (slot, holding register, staging register, output shift and output register)
     - 4

The column stage keeps two copies of its output register, one placed beside the power unit and
one beside the gather, because that fan-out of LANES beams crosses the die. Both copies are the
stage's own output register, so they add no cycle.

The latencies below are those of the RTL at LANES = 16, with nothing waiting and both sinks
ready. Cycle *t* is the cycle of the first event, and "end of" means that the register is loaded
at the clock edge that ends that cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - From
     - To
     - Latency
   * - Beat accepted at the port in cycle *t*
     - Beat in buffer A
     - end of *t* + 1
   * - Eighth beat of a subcarrier accepted in cycle *t*
     - Earliest pass-1 window of that subcarrier
     - starts at *t* + 3
   * - Window cycle
     - Row-stage output valid
     - 3
   * - Window cycle
     - Column-stage outputs valid
     - 5
   * - Polarization-1 window cycle
     - Power beat at the accumulator
     - 7
   * - Power beat at the accumulator
     - Bank write of the kx = *g* half, of the kx = *g* + 4 half
     - 3, 4
   * - Last power beat of a group
     - Group-done pulse to the sorter
     - 5
   * - Sort read granted
     - Sort read data
     - 2
   * - Sort result taken by the gather
     - ``m_index_tvalid``
     - 1
   * - Ring read decided in cycle *d*
     - Its half of buffer B
     - end of *d* + 3
   * - Pass-2 window cycle 0
     - First ``m_beam_tvalid`` of its subcarrier
     - 16


Numerics
========

All arithmetic is exact integer arithmetic, and the reference model and the RTL agree bit for
bit.

Twiddles
--------

The twiddles are the eighth roots of unity W\ :sub:`8`\ :sup:`m` = exp(-j2 |pi| m/8), held as Q15
integers.

.. |pi| unicode:: U+03C0

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - real
     - 32768
     - 23170
     - 0
     - -23170
     - -32768
     - -23170
     - 0
     - 23170
   * - imaginary
     - 0
     - -23170
     - -32768
     - -23170
     - 0
     - 23170
     - 32768
     - 23170

The value 23170 is 0x5A82, or 1/|sqrt|\ 2 in Q15. The roots 1, -j, -1 and j are exact and cost
only a sign or a swap of I and Q. The odd roots are 23170 x (|pm| 1 |pm| j), one multiply by a
constant, which the RTL builds from shifts and adds (23170 = 2\ :sup:`14` + 2\ :sup:`12` +
2\ :sup:`11` + 2\ :sup:`9` + 2\ :sup:`7` + 2\ :sup:`1`).

.. |sqrt| unicode:: U+221A
.. |pm| unicode:: U+00B1

Row and column stages
---------------------

For polarization *q*, row *r* (0 to 3) and column *c* (0 to 3), the antenna sample x[r][c] is a
complex value with signed 16-bit I and Q. The row stage forms, for every kx from 0 to 7, the
exact complex sum

    S = |Sigma|\ :sub:`c` x[r][c] |middot| W\ :sub:`8`\ :sup:`(c kx) mod 8`

and then R[r][kx] = sat16((S + 2\ :sup:`15`) >> 16), separately for I and Q. The shift is
arithmetic, so adding 2\ :sup:`15` first rounds half up, and sat16 clamps to -32768 .. 32767.
Because the twiddles carry a factor of 2\ :sup:`15`, the shift by 16 gives the stage a gain of
1/2. The column stage does the same along the columns, for every ky from 0 to 7:

    S = |Sigma|\ :sub:`r` R[r][kx] |middot| W\ :sub:`8`\ :sup:`(r ky) mod 8`,
    B[kx][ky] = sat16((S + 2\ :sup:`15`) >> 16)

.. |Sigma| unicode:: U+03A3
.. |middot| unicode:: U+00B7

The beam index is n = 8 kx + ky, and the four orthogonal sets of sixteen beams are those of equal
(kx mod 2, ky mod 2). Beams are formed for each polarization separately.

The hardware does not form the sum term by term. For the kx pair *k* and *k* + 4 it forms the
even part E = x0 + W\ :sup:`2k` x2 and the odd part W\ :sup:`k` (x1 + W\ :sup:`2k` x3), and then
E + odd and E - odd, which is a radix-2 butterfly. W\ :sup:`2k` is one of the exact roots, so
each row needs at most one multiply by 23170. Every intermediate is kept at full width and the
rounding is done once at the end of the stage, so the factored form is bit-exact with the direct
sum above. The column stage is built the same way, with ky in place of kx.

Rounding half up is not symmetric about zero. A stage sum of S = 98,304 (1.5 x 2\ :sup:`16`)
gives 2, while S = -98,304 gives -1.

Saturation is reachable in both stages. Four full-scale inputs in phase (for example I = -32768
in all four columns of a row) give S = -2\ :sup:`32` at kx = 0, that is -65536 after the shift,
which clamps to -32768.

Power, accumulation and selection
---------------------------------

The power unit takes bits [15:8] of a beam's I and Q as signed 8-bit values I8 and Q8, and forms
p = I8\ :sup:`2` + Q8\ :sup:`2` (at most 32768). The beam power is the sum of p over the two
polarizations, 17 bits. Note that bits [15:8] are the value divided by 256 and rounded down, so
a small negative value counts as -1 and not 0. The worked example below shows the effect.

Beam powers are added over the subcarriers of a group into 32-bit unsigned accumulators that
saturate at 2\ :sup:`32` - 1. A group of 48 subcarriers reaches at most 48 x 65536 = 3,145,728,
so the saturation that the statement of work asks for cannot be reached in operation. It is
kept, and its coverage is excluded for that reason. The same bound is below 2\ :sup:`22`, which
is why release 1.1 can send the rank-0 power in 22 bits of the index beat without loss.

At the end of a group the sorter picks the 16 beams with the largest key {acc[31:0], ~n[5:0]},
compared strictly. Rank 0 is the strongest. Because the inverted index makes every key distinct,
beams of equal power are ordered by index, lower index first, whatever the order in which they
reach the sorter.

The beam stream carries B[kx][ky] of the selected beams after the group's output shift *s*
(0 to 3), y = sat16(x << s) for I and Q separately. The power path uses the beams before the
shift.

Worked example
--------------

Take a subcarrier whose only non-zero sample is polarization 0, row 0, column 1, with I = 30000
and Q = 0. Only row 0 has a non-zero row sum, and its twiddle is W\ :sub:`8`\ :sup:`kx`. For
kx = 1 the row stage gives

    S = 30000 x (23170 - j23170) = 695,100,000 - j695,100,000,

    R[0][1] = ((695,100,000 + 32768) >> 16, (-695,100,000 + 32768) >> 16) = (10606, -10606).

In the column stage only row 0 contributes, through W\ :sub:`8`\ :sup:`0` = 32768, so every ky
of kx = 1 gets

    B = ((10606 x 32768 + 32768) >> 16, (-10606 x 32768 + 32768) >> 16) = (5303, -5303).

The top bytes are 5303 >> 8 = 20 and -5303 >> 8 = -21, so p = 400 + 441 = 841. For kx = 2
the twiddle is -j, R[0][2] = (0, -15000), B = (0, -7500), and -7500 >> 8 = -30 gives p = 900.
Working through all eight kx gives the following powers, the same for all eight ky of each kx.

.. list-table::
   :header-rows: 1

   * - kx
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - beam power
     - 841
     - 841
     - 900
     - 882
     - 900
     - 841
     - 841
     - 800

A single element has a flat response, so in exact arithmetic all 64 beams would be equal. The
differences come from the rounding down in the power unit, which favours negative components. If
every subcarrier of a group looked like this one, the selection would be the sixteen beams of
power 900, with ties going to the lower index: ranks 0 to 7 are beams 16 to 23 (kx = 2) and
ranks 8 to 15 are beams 32 to 39 (kx = 4).


IQ input
========

Every accepted beat goes into the beat register, and in the next cycle it is written from there
into its place in buffer A and into the ring. ``s_iq_tready`` is a register that predicts whether
a beat taken in the next cycle will find its place free, so an accepted beat never waits (the
one exception is a ``s_iq_tuser`` beat inside a symbol, below). The register is 1 in the first
cycle after the core reset, and it is 0 in the cycle after one in which any of the following
holds:

- the beat accepted in that cycle is the eighth of a subcarrier, or carries ``s_iq_tuser`` or
  ``s_iq_tlast``, because what such a beat leads to (a full buffer A, a held beat or a flush) is
  known only once it has been parsed
- buffer A holds a complete subcarrier, or its pass-1 window is in cycles 0 to 3 (0 to 11 at
  LANES = 8)
- the ring holds more than 124 subcarriers
- either reader of the descriptor queue is more than five entries behind (see Scheduler)
- a malformed close is in progress, that is, a held ``s_iq_tuser`` beat or a flush window not
  yet loaded

A new beat taken in window cycle 5 reaches buffer A at the end of cycle 6. If it is beat 0, it
overwrites polarization 0 at the edge at which the row stage takes polarization 0 for the last
time, which is safe. Beats of polarization 1 come at least four cycles later.

The input logic also tracks the open symbol: the beat position, the subcarrier count of the open
group and the group number. At each symbol start it takes the 32 group enables and the output
shift from the core's copy of the configuration, and it shifts the next group's enable in as each
group starts. A group closes when its 48th subcarrier completes, at ``s_iq_tlast``, or by
malformed input, and each close writes a descriptor, except the close of a disabled group that
does not end its symbol. A group is empty when it is disabled, lies past the 32nd group, or holds
no complete subcarrier.

The ring subcarrier number is a running count, modulo 128, of the complete subcarriers of enabled
groups. A partial subcarrier is written to the ring too, but the count does not advance, so the
next subcarrier overwrites it. A disabled group is written neither to buffer A nor to the ring,
and it is taken at up to 8 beats in 9 cycles.

Malformed input
---------------

The outcome of every malformed case is given in the document Orpiment-GOB interface, section
Malformed input. A few points of the implementation are worth knowing.

A ``s_iq_tuser`` beat inside a symbol waits in the beat register while the open group is closed,
and ``s_iq_tready`` stays 0 meanwhile. Once the close is written and buffer A is free for a new
beat 0 (after the flush window, if there is one), the held beat is parsed again as beat 0 of a
new symbol. A ``s_iq_tuser`` beat therefore always counts as a symbol start and picks up a
pending configuration.

A group closed by ``s_iq_tuser`` inside a symbol or by an early ``s_iq_tlast`` has already sent
its last complete subcarrier through pass 1, without the last flag, because the close was not
known then. For such a group, when it is not empty, the input logic zeroes buffer A (an AND on its
shared input) and asks for one more pass-1 window, the flush window, with the first flag 0, the
last flag 1 and the group's slot. Zero samples give zero power, so the sums are unchanged, and
the last flag carries the group's end to the accumulator, which then starts the sort.

The error events go to the status collection as one-cycle pulses. NO_TUSER and GROUP_OVERFLOW
pulse once for every dropped beat, and TUSER_IN_SYMBOL and EARLY_TLAST once for each case. In the
overflow state the beat positions are still counted, so an early ``s_iq_tlast`` is recognized
there as well.


Scheduler
=========

Windows
-------

A window is 8 cycles at LANES = 16 and 16 cycles at LANES = 8. The next window is decided in the
last cycle of a window or in any idle cycle.

- Pass 1 is ready when buffer A holds a subcarrier. If that subcarrier is the first of a group,
  its slot must also be free.
- Pass 2 is ready when buffer B holds a subcarrier and the gather can take the result, and
  either the group is already in pass 2 or the selection of the next group has arrived and the
  catch-up wait has run out.
- The gather can take the result when no subcarrier is waiting in its slots, or when exactly one
  is waiting and the holding register is empty. That one then moves at the same edge at which
  the new window's first beams reach the slots.

When both passes are ready they take turns, and otherwise the ready one goes. The flags that tell
the IQ input and the ring when they may refill a buffer are registered one cycle ahead from the
window state, so the refill of a buffer can start while its window is still reading the other
polarization.

Every window carries a 16-bit tag.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Pass 1
     - Pass 2
   * - [0]
     - Polarization
     - Polarization
   * - [3:1]
     - kx pair *g* (at LANES = 8, kx)
     - kx pair *g* (at LANES = 8, kx)
   * - [4]
     - 0
     - 1
   * - [7:5]
     - Accumulator slot
     - [5] first subcarrier of the group, [6] last subcarrier of the group, [7] output shift
       bit 0
   * - [8]
     - First subcarrier of the group
     - Output shift bit 1
   * - [9]
     - Last subcarrier of the group
     - 0
   * - [15:10]
     - 0
     - 0

Descriptors and slots
---------------------

Every group close writes an entry into an eight-entry descriptor queue: the group number,
whether the group is empty, whether it ends its symbol, its subcarrier count and its output
shift. The queue has two readers with pointers of their own. The index stream takes every entry,
and pass 2 takes the entries that are not empty and steps over the rest. The slot is not part of
the entry, because sorts finish in slot order, which is group order, and pass 1 carries the slot
in its tag. The input is held off when either reader is more than five entries behind.

A counter modulo 8 hands out the slots. An enabled group takes the next slot when its first
complete subcarrier lands in buffer A, so empty and disabled groups take no slot, and the counter
runs on across symbols. The slot's busy flag is set when that subcarrier's pass-1 window is
granted and cleared by the sorter when it has read the slot, and that first window waits while
the slot is busy.

Pass-2 catch-up wait
--------------------

Pass 2 of a group cannot start before the group's selection is known. The lag between the passes
is set when the stream starts, because pass 2 waits for the first selection. That first sort runs
while pass 1 runs alone, and it is faster than the sorts that follow at full rate, so the lag is a
few cycles short and pass 2 would then wait at every group start. To avoid that, pass 2 waits 48
cycles more after a selection arrives whenever it has had to wait for it. The lag grows by those
three subcarriers (see Ring), and at full rate each later selection arrives about 59 cycles
before pass 2 needs it.


Accumulator
===========

The accumulator holds eight group slots in four banks of 64 words by 64 bits. Each word holds two
accumulators.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Bank
     - m = ky[2:1]
   * - Word address
     - slot x 8 + kx
   * - Bits [31:0]
     - beam (kx, 2m)
   * - Bits [63:32]
     - beam (kx, 2m + 1)

A power beat from the power unit carries the 16 beams of one kx pair, both polarizations summed,
so it touches two words in every bank (kx = g and kx = g + 4). The half for kx = g is issued in
the cycle the beat arrives, and the half for kx = g + 4 one cycle later from a hold register. The
beats arrive every other cycle, after each polarization-1 cycle, so each bank's read port is busy
for 8 consecutive cycles in every pass-1 window.

A read-add-write takes four cycles: read issue, read data register, saturating add, and write. The
first subcarrier of a group issues no read and writes its power without adding, so slots are never
cleared. The same word comes back with the next subcarrier's window of pass 1, which is at least 8
cycles later (two pass-1 windows back to back, when pass 2 has nothing to do). The statement of work
requires the read, add and write to finish within six cycles so that the write lands before that
(section Known risks). Ours takes four, with two to spare, so no bypass is needed and a read never
meets a write of the same word.

The banks give their read data late in the cycle (see Timing budget, Macros), so the read data
go straight into a register beside the banks and the add has a cycle of its own.

When the write of a group's last word has passed the write stage, the accumulator sends the
sorter a group-done pulse with the slot.


Sorter
======

The sorter queues the slots of the group-done pulses, so slots are sorted in the order their
groups ended. It reads the slot's eight words, one per kx, through the accumulator's read ports.
Each read returns 256 bits, eight beams, into a staging register, and the sorter inserts one
beam per cycle into a 16-entry list kept in key order. The insert compares the new key with all
sixteen entries in the same cycle and shifts the lower entries down by one. The list starts each
sort filled with power 0 and index 63, the smallest key there is, and these entries are always
pushed out because a slot has 63 larger keys.

The accumulator's own reads always come first. The sorter is granted a read only in a cycle in
which the accumulator issues no read, whatever the scheduler is doing. The sorter asks for the
next read when three beams are left in the staging register, so with no wait the list takes one
beam every cycle. This decides the sort time, counted from the group-done pulse to the result:

- When pass 1 is idle, the 64 inserts run without a gap, and the result is ready after 70
  cycles.
- At full rate the banks are busy for 8 cycles in every 16, and a read asked for in a busy cycle
  waits for the next idle block. A sort then takes 108 cycles on average and 121 at most.

Either way the sort is short against a group, which takes 48 x 16 = 768 cycles at full rate. The
sorter frees the slot for pass 1 in the cycle after its last read is granted. The 16 indices,
strongest first, wait in the sorter's result register until the gather takes them together
with the group's index beat. Meanwhile the sorter can read and insert the next group, but it
finishes that sort only once the result register is free.

Release 1.1 adds the rank-0 power to the result register. At the edge that ends a sort, the
register takes bits [21:0] of list entry 0's power together with the indices, before the list
is cleared. The 22 new flops sit on the result register's gated clock and load with its enable,
so they hold their value while the gather waits, just as the indices do. Release 1.0's result
register holds the slot and the indices only.


Pass 2 and the gather
=====================

Pass 2 reads a group's subcarriers back from the ring into buffer B, as many as the descriptor
says (48, or fewer for the last group of a symbol), and runs them through the transform.

The gather has 16 slots per polarization, one per rank. In each pass-2 cycle, a slot whose beam is
among the LANES beams present loads it through a LANES:1 multiplexer. The two slots of a rank
share one multiplexer, because only one polarization is present in any cycle. When the last slot
of a subcarrier has loaded, all 32 slots move in one cycle into a 1024-bit holding register, and
the slots are then free for the next subcarrier while the packer is still taking the last one.
The scheduler's window rule (see Scheduler) makes sure that a subcarrier never waits in the
slots when the next one starts to load.

A beat goes from the holding register into a staging register, and from there through the
output shift into the output register. A beat is staged only when the staging register is
certain to be free, which gives at most two beats in three cycles, more than the one beat in two
that the stream needs. The holding side thus runs on registered state alone, and
``m_beam_tready`` drives only the advance of the output register.

The gather holds two selection registers. The first takes a group's selection from the sorter
when the group's index beat is formed, which waits until that register is free and the previous
index beat has been sent. The second holds the selection that the slots are loading from. A
selection moves to the second register when the previous group's last window has passed the
gather, so the selection of one group is ready while the previous group is still in pass 2.

The index beat of a group goes out before the group's first beam beat. The gather counts index
beats that have been accepted, and it stages the first beat of a group only when that count is
above zero. An empty index beat needs no selection and is sent as soon as it reaches the head of
the descriptor queue.

The index register is loaded when a selection is taken or an empty beat is formed. It takes the
ranks and the group number, and in release 1.1 also the rank-0 power from the sorter's result
register. For an empty beat it loads zeros in place of the ranks and the power, because the
result register may still hold the previous group's values. The beat goes to the port straight
from these flops. From bit 127 down, release 1.1 sends 4 zero bits, the power (22 bits), the
empty flag, the group number (5 bits) and the ranks (96 bits). Release 1.0 sends 26 zero bits in
place of the first two fields, and release 2.2 sends the beat's sequence number in place of the
4 zero bits (see Sequence number). The document Orpiment-GOB interface, section Index stream,
gives the bits, and its sections Rank-0 power and Sequence number describe the fields.


Ring
====

The ring holds 4 x 256 words of 128 bits, which is 128 subcarriers of 1024 bits. A subcarrier
occupies two words in each macro. Beat *b* of ring subcarrier *s* goes to macro *b*\ [1:0] at
address 2\ *s* + *b*\ [2], in the cycle after the beat register, so writing a subcarrier takes
two cycles of each macro. Pass 2 reads a subcarrier back in two reads of all four macros, at
address 2\ *s* and then 2\ *s* + 1, which are polarization 0 and polarization 1. The read data
are registered beside the macros and then loaded into their half of buffer B.

The macros are single-port, so a read and a write never share a cycle. The write always goes
first, because an accepted beat never waits. A read is decided only in a cycle in which the beat
register is empty, since a beat there goes to its macro in the next cycle. At full rate the beat
register is empty in 8 cycles of every 16, so the reads always find room.

At full rate, with the lag set by the catch-up wait, pass 2 of a group starts when pass 1 is
about 11 subcarriers into the next group. From then on the ring holds the rest of the group in
pass 2 and the part of the next group already written, 59 to 60 subcarriers in the workload run
(run record Sustained workload rate with one buffer A). That leaves
about 64 subcarriers of headroom for a stalled beam stream before the input stream is held off.
A ring of 64 subcarriers would fit the steady state but not a stall, and four 256x128 macros
give exactly 128. At the real input rate the occupancy is a little lower, because fewer
subcarriers arrive while a group is sorted.


Shared resources inside the core
================================

None of these cases is visible at the ports except through ``s_iq_tready``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Ring macro read (for pass 2) and write (of input data) in one cycle
     - Never occurs. The write goes first, and a read is decided only in a cycle with the beat
       register empty. The input stream is not held off for a read.
   * - Buffer B refill while its pass-2 window still reads it
     - A ring read is decided no earlier than window cycle 3 (11 at LANES = 8). Polarization 0
       then lands at the end of cycle 6 (14), the edge at which its last read still takes the
       old data, and polarization 1 lands after its last read.
   * - Accumulator read and write of one word in one cycle
     - Does not occur. A word is read again at the earliest with the next subcarrier's window of
       pass 1, 8 cycles later, and its write lands 3 cycles after its read. The sorter reads a
       slot only after the group's last write has passed the write stage.
   * - Sorter read and accumulator read in one cycle
     - The accumulator's read goes first. The sorter reads only in cycles when the accumulator's
       read stage is idle, which changes only how long a sort takes.
   * - Pass 1 at the start of a group whose slot the sorter has not finished reading
     - Pass 1 waits until the slot is freed, and ``s_iq_tready`` falls once buffer A is full.
   * - Pass 1 and pass 2 ready for the same window
     - They take turns.
   * - Gather slots loading a new subcarrier while the previous one moves to the holding
       register
     - Both happen at the same edge. The holding register takes the previous subcarrier, and
       the slots take the new beams.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 941 ps in functional mode, 10 ns in shift mode
     - Everything except the register block
   * - ``pclk``
     - 10 ns in both modes
     - APB registers, asynchronous to ``clk``

Each domain has its own reset (``rst_n`` for the core and ``presetn`` for the register block)
through its own synchronizer, ``gob_reset_sync``. The pin sets the synchronizer's first two flops
at once, and they release on the next two edges of the domain's clock. Two plain flops follow, so
the reset reaches the logic at a rising clock edge in both directions. It asserts at the second
edge after the pin falls and releases at the fourth edge after the pin rises. A pulse of any width
gives at least two cycles of reset, as long as the clock runs.

The two plain flops are there because a reset that asserted between edges would reach the D pins
of the synchronously reset flops and the clock-gate enables at any point of the cycle. Some flops
would then reset at that edge and others not, and a clock gate could pass a short pulse. The
ports gated with the reset (``s_iq_tready``, ``m_beam_tvalid``, ``m_index_tvalid`` and
``apb_pready``) would fall between edges, and the FFT, the packer and the APB master sample them
without synchronizers. The first plain flop can go metastable when the pin falls, and the second
gives it a cycle to settle. From there on the reset tree is an ordinary register path, timed like
any other.

No scan flop in the ASAP7 library has an asynchronous reset, so every flop that needs a reset
takes it synchronously through D, and only the first two flops of each reset synchronizer are
reset asynchronously. A gated register still needs a clock edge to see its reset, so
``gob_clock_gate`` ORs the synchronized reset into its enable. Every gated group is clocked while
reset is held.

With ``test_mode`` at 1 the synchronizer's output follows the inverted reset pin, and with
``test_mode`` at 0 its last stage. This selection is an instantiated AND-OR kit cell
(AO22x1_ASAP7_75t_L). Written as a plain multiplexer, it was folded by synthesis into a complex
gate whose consensus term let the reset pin reach the logic directly with ``test_mode`` low, which
the crossing check rejects.

Configuration crosses into the core by a four-phase request and acknowledge handshake. The apply
copies the registers into a holding register in the ``pclk`` domain that APB cannot change while
the request is open, and the core copies it a few cycles after it sees the request. The core
uses its copy from the next symbol start. The holding register has no reset, and the request that
guards it is cleared by ``presetn``. Every crossing goes through ``gob_sync`` and carries only
the request and acknowledge bits. The data are stable while the request is open. What each reset
does on its own, and the full register behaviour, are given in the document Orpiment-GOB
interface.

After its own reset, only the side that raises a request waits for the other side's signal to be
low. The side that answers starts with its acknowledge low, so it takes a request that is still
high as a new one. An apply request that is still high when a core reset ends is copied again,
and a status request that is still high when a register-block reset ends is taken into STATUS.
Neither handshake can then stay locked. Had
the answering side also waited for the request to go low, both sides would wait for each other
for good, because the requesting side holds its request until it sees an acknowledge.

Status crosses back the same way. The core collects the error pulses in a pending set, which
holds CORE_RESET after every core reset, power-up included. When the exchange is idle the pending
set moves into the send register and the request rises, and the ``pclk`` side ORs the send
register into STATUS and acknowledges. Events inside a core reset are dropped, and one in the
first cycle after it is kept. A core reset can cut an exchange short after the ``pclk`` side has
seen the request, and that side then still acknowledges it up to about three ``pclk`` periods
later. For that reason the core starts an exchange only after the synchronized acknowledge has
been low for 64 core cycles. That is 60 ns, three periods of the slowest ``pclk`` allowed
(see the document Orpiment-GOB interface, section Port timing), so a late acknowledge is over
before a new request rises and is never taken for it.

There are two modes. In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1, both clocks run at 100 MHz, and ``test_mode`` bypasses the reset synchronizers so that the
resets are controlled from the pins.


Clock gating and scan
=====================

The statement of work asks for at least 92% of flops behind a clock gate. Every pipeline register
group and both subcarrier buffers sit behind a ``gob_clock_gate``, which wraps the kit's
ICGx1_ASAP7_75t_L with its test enable on ``scan_en``. The enables are formed from registers of
the stage before, usually its valid flag, with at most a little decode, and never from the
scheduler's arbitration logic. The statement of work expects the enables from the pass
scheduler to arrive late, and enables taken from registers keep them off the critical path.
There is no AND-gate isolation on the data paths either, because it would land on paths that are
already full. A register that is not clocked holds its value, and that stops the toggling
downstream. For example, pass-2 cycles never open the power unit's gates.

There are two exceptions to the rule on enables. The beat register's gate takes ``s_iq_tvalid``
straight from the port, ANDed with the registered ``s_iq_tready``, so that an idle stream stops
the register's clock. The enable still has about half the cycle after the input delay. In the
``pclk`` domain the gates of GROUP_ENABLE and of the holding register take their enables from the
APB decode, which has most of the 10 ns period to settle.

Every flop is a scan flop except those of the reset synchronizers and the data synchronizers.
The first two flops of a reset synchronizer use a flop with asynchronous set and reset
(DFFASRHQN), which has no scan twin. Its two plain flops, and the eight flops of the two data
synchronizers, stay plain flops, so that each first stage feeds its second stage and nothing
else. There are 16 chains, and each clock domain shifts its own chains,
so no chain crosses from ``clk`` to ``pclk``. Each domain gets chains in proportion to its flops,
and at least one. At the first placement (see Floorplan) the register block's flops took one
chain of 79 and the core's flops the other fifteen, about 727 each. That run still had the
synchronizer flops in the chains. The chains are stitched once the clock tree is built, so the
RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0. A chain walks the tree's leaf buffers
from the latest-clocked to the earliest, and the flops of one leaf by nearest neighbour. Each shift
path then runs between flops of one leaf, or from a later-clocked flop to an earlier one, which
leaves hold little to repair on the scan inputs (see Clock tree).


Timing budget
=============

Core period
-----------

The slow corner is SS, 0.63 V, 100 C. Of the 941 ps period, 28 ps go to setup uncertainty. The
scan flop (SDFHx1, LVT) takes about 105 ps for clock-to-Q and setup together at that corner. The
5% OCV on the data path and on the part of the clock path that launch and capture do not share
costs about 40 ps on a full stage. That leaves

    941 - 28 - 105 - 40 = 768 ps,

of which we plan about 750 ps for the logic and wires of one stage after placement. Long paths
are fixed in the RTL before the outline is frozen.

Ports
-----

The input and output delays of the three edges come from the statement of work, section
Targets. Of the 105 ps of the scan flop, about 35 ps is setup and about 70 ps clock-to-Q, and
OCV costs about 25 ps on a port path. What is left inside the block is then, for example,
941 - 380 - 28 - 35 - 25 = 473 ps from a west input pin to its register.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Path
     - Left inside
     - Consequence
   * - West input (380 ps)
     - about 470 ps
     - Every IQ input goes straight into the beat register, with at most a gate or two in
       front. ``s_iq_tvalid`` also feeds the beat register's clock-gate enable.
   * - West output (380 ps)
     - about 440 ps
     - ``s_iq_tready`` comes from a register, with only the reset gating after it.
   * - East input (420 ps)
     - about 430 ps
     - Each ``tready`` feeds only the output register's advance logic placed at the east edge.
   * - East output (420 ps)
     - about 400 ps
     - Stream outputs come straight from registers at the east edge, with only the reset
       gating on ``tvalid``.
   * - APB, input to register (4 ns)
     - about 5.9 ns
     - No concern.
   * - APB, input to output (4 ns each way)
     - about 1.9 ns
     - Enough for the address decode and read multiplexer of four registers, which the RTL
       decodes in the access cycle.

The west and east budgets apply in both directions, so ``s_iq_tready`` has the west output budget
and ``m_beam_tready`` and ``m_index_tready`` the east input budget.

Macros
------

The macros give their read data 218 ps after the clock. That figure comes from a typical-only view
of the macros and is therefore an estimate, and we add 10% to it, about 240 ps. Read data from a
ring macro is registered beside the macros before it crosses to buffer B, and the accumulator's read
data goes into its read data register. Both registers are one short wire from the macro pins, and
those paths keep about 600 ps in hand. The macros' setup time of 50 ps on address and write data is
of the same typical-only origin.

Vt
--

Flops, clock gates, clock buffers and most logic are LVT. SLVT is used only where a path needs
it, at most 25% of cells by the statement of work, and we aim for under 20%. RVT is used where
the slack allows.


Size
====

The plan's estimate below is for LANES = 16. At 8 lanes the estimate was about 38,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - IQ input and buffer A
     - 3,000
     - 1,400
   * - Ring control and buffer B
     - 3,000
     - 1,550
   * - Row stage
     - 10,000
     - 1,200
   * - Column stage
     - 13,000
     - 1,900
   * - Power unit
     - 7,000
     - 800
   * - Accumulator
     - 4,000
     - 1,100
   * - Sorter
     - 4,500
     - 1,100
   * - Gather, holding register and index stream
     - 9,000
     - 2,300
   * - Scheduler, registers and handshakes
     - 3,500
     - 700
   * - Total
     - 57,000
     - 12,050

First synthesis
---------------

The figures below come from the first full-size synthesis, the flow's run of the RTL at commit
211c35f (run record First full-size synthesis and the choice of LANES). They are synthesis-stage
figures from the flow's own estimate, not sign-off results.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item, LANES = 16
     - First synthesis
   * - Logic cells
     - 47,706
   * - Cells in all, with buffers (128) and tie cells (2)
     - 47,836
   * - Flops, of which reset-synchronizer flops
     - 11,014, of which 4
   * - Clock gates
     - 87
   * - Vt shares of all cells (SLVT, RVT, LVT)
     - 17.7%, 43.8%, 38.5%

Each unit of the same RTL was also synthesized alone. The counts below are from those runs, so
they do not add up exactly to the whole design, which synthesis optimizes as one.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - IQ input
     - 2,727
   * - Ring
     - 3,513
   * - Scheduler
     - 559
   * - Row stage
     - 10,077
   * - Column stage
     - 10,353
   * - Power unit
     - 4,810
   * - Accumulator with its banks
     - 2,650
   * - Sorter
     - 3,243
   * - Gather
     - 9,523
   * - APB registers
     - 252
   * - Configuration crossing
     - 175

At LANES = 8 the same synthesis gives 36,980 cells. LANES stays 16. Its count is the nearer to
the 52,000 of the statement of work, and 16 lanes is the only setting that meets the throughput
goal.


RTL freeze
==========

The RTL was frozen as of commit 05e93eb, after the first whole sign-off run of the routed layout
(run record First whole sign-off run) had passed the testbench, coverage, mutants, equivalence,
the RTL match and every timing check. The outline below was fixed at the same point. From there
on an RTL change needs a reason from a report, a review or a failing test, and the run record that
gives it.

One change has been made since. The reset synchronizers gained their two plain flops, so that a
reset asserts at a clock edge (run record Reset assertion at a clock edge). It adds four flops,
and the outline stays as it was.


Floorplan
=========

Outline
-------

The outline is a rectangle of about 1.5:1, long side east-west, sized for 52% starting
utilization. Utilization counts the standard cells after synthesis, with every flop at the area
of its scan twin, plus the macros, over the core area. At the plan's estimate this is about
4,400 um\ :sup:`2` of scan flops, 4,500 um\ :sup:`2` of other cells and 6,550 um\ :sup:`2` of
macros (four ring macros of 16.72 by 84 um and four accumulator banks of 8.36 by 28 um), so

    core area = (4,400 + 4,500 + 6,550) / 0.52 = about 29,700 um\ :sup:`2`,

about 211 by 141 um at 1.5:1. The floorplan stage does the same sum from the synthesized netlist,
makes the core 1.5 times as wide as it is high but never narrower than 194 um, and rounds the
width to whole sites and the height to an even number of rows.

Until RTL freeze the outline was recomputed from each synthesis. At the first placement, in the
run of commit 211c35f (run record First placement at the real clock), the core was 204.444 by
136.620 um. The outline was fixed at RTL freeze from the synthesis of the frozen RTL (44,703
cells, 6,554 um\ :sup:`2` of macros):

.. list-table::
   :header-rows: 1

   * - outline
     - width
     - height
     - ratio
   * - core
     - 202.824 um
     - 135.540 um
     - 1.50:1
   * - die (core margin 2.16 um)
     - 207.144 um
     - 139.860 um
     - 1.48:1

The starting utilization in this outline was 51.9%, and it is 52.0% since the reset
synchronizers gained their two plain flops. The floorplan stage now takes the frozen outline and
still reports the utilization that the netlist gives in it.

Placement
---------

Data flows from west to east.

- The four ring macros stand flush with the north edge in the west half, as two mirrored pairs
  starting at the west core edge. The macros have their pins on one long edge, and each pair
  faces its pins into a shared 12 um channel that holds the ring's write and read registers.
  The backs of the two pairs abut, since no pins face them. The row is 4 x 16.72 + 2 x 12 =
  90.9 um wide, so even a core of the plan's minimum width, 194 um, leaves it 6 um to spare.
- The IQ input and buffer A sit in the south-west beside the input pins, and buffer B just below
  the ring macros.
- The row stage and the column stage run eastward along the south half.
- The power unit and the gather sit east of the column stage.
- The four accumulator banks stand as two mirrored pairs flush with the north edge, centred in
  the east half, above the power unit, with the sorter beside them. Their pin channels are 12 um
  as well.
- The output registers sit along the east edge.
- The register block and the scan ports sit on the south edge.

Rows keep 2 um from the macro edges. Pin channels are at least 10 um wide, because every macro
input needs room for hold buffers at the fast corner.

Pins
----

The IQ input stream is on the west edge, where the FFT abuts, below the ring macros. The beam and
index streams are on the east edge, where the fronthaul packer sits across a channel. APB, the
clocks, the resets, the mode pins and the scan ports are on the south edge.

Placed units
------------

.. figure:: units.png
   :alt: Placed layout with every unit in its own colour

   Placed layout of commit 0a5336b, from the placement stage of the flow, with every unit in
   its own colour. Macros are hatched in the colour of their unit and outlined in black, the
   black marks on the die edge are pins, and north is up.

The picture follows the plan above. The IQ pins on the west edge feed the IQ input, whose buffer A
lies among the row stage's cells in the south-west. The ring's registers fill the two pin
channels of the ring macros and the strip below them, and the row stage runs east along the
south half into the column stage in the middle of the block. The power unit sits north of the
column stage, below the accumulator banks on the north edge, and the sorter takes the north-east
corner. The gather fills the east side below the sorter and drives the output pins on the east
edge. The register block and the scheduler sit on the south edge beside the APB pins.

Synthesis keeps the instance name of a unit (``u_row_stage`` and so on) only on its registers,
clock gates, tie cells and macros, so 11,469 of the 50,327 standard cells carry it. Every other
cell is coloured with the unit of most of the cells it drives, working back from the registers. A
cell that drives none of them, such as an output buffer, takes the unit of the cells that drive
it. Logic between two units is therefore counted with the unit it feeds, and the counts below are
estimates. The 59 cells left grey are a tie cell, the buffers that carry it to the constant
bits [127:102] of the index stream and to the scan outputs, which stay tied until the chains are
stitched after the clock tree, and buffers of the scan ports. Tap cells are not drawn.

.. list-table::
   :header-rows: 1
   :widths: 28 34 18 20

   * - Unit
     - Instances
     - Standard cells
     - Cell area (um\ :sup:`2`)
   * - IQ input
     - ``u_iq_input``
     - 1,803
     - 496.5
   * - Ring
     - ``u_ring``
     - 2,770
     - 687.8
   * - Scheduler
     - ``u_scheduler``
     - 574
     - 106.3
   * - Row stage
     - ``u_row_stage``
     - 11,706
     - 1,570.2
   * - Column stage
     - ``u_column_stage``
     - 9,431
     - 1,370.4
   * - Power unit
     - ``u_power``
     - 4,733
     - 718.4
   * - Accumulator
     - ``u_accumulator``
     - 3,240
     - 538.3
   * - Sorter
     - ``u_sorter``
     - 4,138
     - 709.3
   * - Gather
     - ``u_gather``
     - 11,281
     - 1,915.8
   * - Registers
     - ``u_apb_regs``, ``u_config_sync``
     - 565
     - 81.1
   * - Reset synchronizers
     - ``u_core_reset``, ``u_apb_reset``
     - 27
     - 3.8
   * - Not assigned
     -
     - 59
     - 4.3

The picture is drawn from the placed DEF by ``make doc-units-picture``, which also prints the
table. It shows the placement stage only, and no such picture was drawn of the routed layout.

Routing layers
--------------

Signals use M1 to M7. Every third M7 track is left free over the whole block for the top level's
fronthaul buses, so M7 gives signals two thirds of its tracks. The column stage's beam buses,
which fan out to the squarers and the gather, and the 1024-bit ring reads, which cross to the row
stage, are the routes most affected, and they are the reason for the placement above.

Power grid
----------

The grid has four levels of metal. The cell rows have M1 rails, which run east-west. Every rail
is joined by via stacks to minimum-width M7 straps that run north-south across all the rails,
with one strap of each net every 4.992 um. Above them each net has an M8 strap 1.6 um wide every
10 um and an M9 strap 0.8 um wide at the M7 pitch, and the M9 straps are the block's supply pins.
We need the M7 level because M8 runs parallel to the M1 rails. A stack straight from M1 to M8
would reach only the rails that happen to lie under an M8 strap of their own net.

The M7 straps are placed on tracks that are not reserved for the top level. Their pitch is a
whole number of six-track groups (the 5 um of the settings rounded to 4.992 um), so the straps
of both nets, half a pitch apart, fall in the same phase against the reserved tracks. The
reserved tracks are then blocked for the router along their length, except for the short
pieces under supply via stacks. The macros' supply pins are M4 stripes, and they are stacked onto
the same M7 straps, which lie close enough that every macro has at least one strap of each net
above it.

The static IR drop must stay within 3% on each rail, with 3 mW per ring macro and 2 mW per
accumulator bank (20 mW of macros in all) and the standard-cell power from the testbench
activity. The 3% is this block's share of the chip's drop budget, because the drops of the block
and the top level add. The macro powers are given figures, not derived from the macro views, and
the drop they cause is an estimate until the macros have real power models.


Clock tree
----------

Each clock gets one tree of BUFx12f buffers, built by the router's tree builder with its wires
timed on M5 and a 40 ps limit on skew. Every clock gate is first moved to the middle of the
registers it drives, so that its subtree starts among them and the enable wire takes the
distance. The eight macros' clock pins are taken off the clock nets before the tree is built,
because the builder would otherwise give them a tree of their own and clock them well before
the registers. After the tree, each macro pin gets a buffer beside it, fed from the net that
drives the nearest register leaf, and that buffer's input moves up the tree while the macro is
clocked later than the registers' mean.

The macro buffers load the nets they hang on, and everything below such a net comes later. The
tree builder also hangs a few subtrees one level too deep (the sorter's queue gate, which drives
its 24 flops directly, arrived 22 ps late). So a balance pass follows. Every clock gate, and then
every leaf buffer, whose registers arrive more than 14 ps from their clock's mean at SS is moved
one buffer up the tree, or given a delay buffer (BUFx4f to BUFx12f) in front when it is early. A
move is kept only if it brings the subtree at least 7 ps closer and the leaves as a whole closer
to the mean too, weighted by their registers, and a second round takes up what the first one's
moves disturbed. We balance late arrivals at SS because that is how skew is measured at
sign-off, and one leaf that looked 6 ps early at FF ended 30 ps early at SS.

The scan chains are stitched once the tree stands (see Clock gating and scan). A chain takes the
leaves of its share of the domain from the latest-clocked to the earliest, and the flops of a leaf
by nearest neighbour, so each shift path runs inside one leaf or from a later leaf to an earlier
one. Chains stitched by location before the tree ran between leaves freely, and 3,345 hold
buffers sat on scan inputs.

Compact derivative floorplan
============================

Release 2.0 is a second layout of release 1.1's function in a smaller outline, because the radio
unit carries six instances and area is the cost that matters most after release. The netlist,
ports, clocks, modes, budgets, macros, scan and clock gating are release 1.1's. The derivative has
its own floorplan, macro and pin steps and its own settings, read only when the flow runs with
``VARIANT=compact``, so release 1.0 and 1.1 rebuild unchanged.

Outline
-------

We size the core by the same count as release 1.x. Release 1.1's synthesis gives 4,072.5
um\ :sup:`2` of flops at their scan twin's area, 3,687.6 um\ :sup:`2` of other cells and 6,554.2
um\ :sup:`2` of macros, so at 68% starting utilization

    core area = (4,072.5 + 3,687.6 + 6,554.2) / 0.68 = 21,050 um\ :sup:`2`.

At 1.35:1 the width is 168.57 um, rounded up to 3,122 sites (168.588 um), and the height 124.86
um, rounded up to 464 rows (125.280 um). The outline was fixed from the first trial that routed:

.. list-table::
   :header-rows: 1

   * - outline
     - width
     - height
     - ratio
     - area
   * - core
     - 168.588 um
     - 125.280 um
     - 1.35:1
     - 21,121 um\ :sup:`2` (67.8% at the floorplan)
   * - die (core margin 2.16 um)
     - 172.908 um
     - 129.600 um
     - 1.33:1
     - 22,409 um\ :sup:`2`

The aspect must lie between 1.2:1 and 1.5:1. Above 1.5:1 the core gets too low for the strip
below the ring macros (at 1.6:1 a core of 183.4 by 114.7 um leaves 28.7 um there). At 1.2:1 the
two macro rows fill the north edge but for 5.3 um on either side of the bank row. Three trials at
1.2, 1.35 and 1.5 were each carried through routing, and 1.35 gave the best setup slack at global
route and an SLVT share inside its limit, which the trial at 1.2:1 crossed (run record Compact
outline trials).

Macros
------

The eight macros still share the north edge. The ring row (4 x 16.72 + 2 x 12 = 90.88 um) starts at
the west core edge as in release 1.x, and the bank row (4 x 8.36 + 2 x 12 = 57.44 um) stands east
of it, in the middle of the 77.7 um that the ring leaves, with 10.1 um on either side. Both rows
keep their mirrored pairs, 12 um pin channels and 2 um halos. The bank row is therefore no longer
centred in the east half: the derivative is too narrow for that, and the banks sit above the
power unit at the middle of the block instead.

The ring macros are 84 um tall, so 41.28 um of the core's height is left below them for the IQ
input, buffer A, the IQ pins and the start of the row stage, against 51.5 um in release 1.x. East
of the bank row and below the banks (97 um) the sorter and the gather take the east side, with the
output registers along the east edge.

Pins
----

Each edge keeps its role and the order of its pins along the edge, which the derivative's pin step
reads from release 1.x's abstract. The east pins keep their places exactly (y = 5.10 to 81.32 um on
an edge of 129.6 um). The 132 west pins keep their spacing and move down as a whole by 10.2 um, to
y = 10.22 to 41.45 um, so that they end below the ring macros' bottom edge at 43.44 um. The 119
south pins are spread by the ratio of the die widths (0.835) and kept at least 0.096 um apart,
over x = 5.0 to 167.9 um. That is 132 pins on the 36.4 um of west edge between the corner keep-out
and the ring's halo (3.6 a micron, against 2.8 in release 1.x), 262 on the 129.6 um east edge and
119 on the 172.9 um south edge, all far below the 10.4 pins a micron that the M4 and M5 tracks
allow at the pin step's 0.096 um spacing.

Power grid and drop
-------------------

The grid is release 1.x's: M1 and M2 rails, minimum-width M7 straps every 4.992 um, M8 straps
1.6 um wide every 10 um, M9 straps 0.8 um wide every 4.992 um as the supply pins, and the bank
grid of M5 and M6 stripes at a 1.2 um pitch. Only the number of straps follows the outline: 34
M9 straps of each net across the 172.9 um die, against 41 and 40 in release 1.x.

The same cells and macros now sit in 21,121 um\ :sup:`2` instead of 27,491, so the standard-cell
current per unit area rises by 30%. Release 1.x read 1.72% on VSS and 1.48% on VDD. The macros'
share does not change, since each macro keeps its own stacks and bank grid, so the standard-cells'
share of the drop scales by about 1.3 and we expected about 2.2% at worst, against the 3% budget.
Sign-off read 1.81% on VSS and 1.43% on VDD, both at the banks (a bank's clock buffer in the top row
of a bank channel, and bank 1 itself), whose current did not change, so the drop rose by only 0.09
points (run record Compact closure).


Spare cells
===========

Release 2.0 is the layout that a production run takes, and without spare cells any change after
its masks are made would need new base layers. Release 2.1 is release 2.0 with spare cells built
in: the same function, netlist, outline, pins, pin order and limits, laid out again with the
spares in place. Its cells can then be rewired by a metal-only change. The flow runs with
``VARIANT="compact spares"``, which reads the derivative's settings and then the spare settings,
and the spare step runs inside placement right after global placement. Every other stage is
shared, so release 2.0 still rebuilds unchanged.

Clusters
--------

A change after release usually needs a few gates near the logic it mends, so the spares are
spread evenly as small clusters. Release 2.0's standard cells fill about 14,500 um\ :sup:`2`
of rows, so a cluster every 15 um in both directions gives about 64. The grid is centred in the
core, 12 columns by 9 rows, so that the cells along opposite edges are equally far from a
cluster, and a grid point that falls outside the rows (in a macro or its 2 um halo) gets no
cluster. That leaves 58. The rows are then sampled every micron, and the point furthest from any
cluster gets a cluster of its own until no row site is more than 15 um from one. That adds 15
clusters in the gaps that the macros leave: 11 in the macros' pin channels, which hold the ring's
registers and the banks' hold buffers, and 4 along the ring row's east edge. Release 2.1 has 73. Once the legalizer has moved
the clusters' cells to free sites, no standard cell lies more than 14.4 um from a cluster's
centre.

Each cluster holds the kinds that most small changes need:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - INVx1
     - 4
     - inverter, and the scan flop's missing Q
   * - BUFx2
     - 2
     - buffer, or a delay on a hold path
   * - NAND2xp5, NOR2xp33
     - 2 each
     - any two-input function with the inverters
   * - AOI22xp5, OAI22xp5
     - 1 each
     - and-or and or-and terms
   * - XOR2xp5
     - 1
     - parity, compare and count terms
   * - AO22x1
     - 1
     - two-way multiplexer, since the library has none
   * - SDFHx1
     - 1
     - scan flop, as every register uses
   * - TIELOx1, TIEHIx1
     - 1 each
     - hold every spare input

A cluster is 17 cells and 1.44 um\ :sup:`2`. It holds four inverters where the first plan had
two, because the scan flops have only QN, so nearly every added register bit also needs an
inverter, and inverters were 54 of the 90 gates of release 1.1's change. The inputs of NAND2,
AOI22 and OAI22 are held high and all other inputs low, so each tie cell drives 12 to 19 inputs.
Gate outputs are left open.

Register groups
---------------

A change after release most often widens a register. Release 1.1's change added 44 flops (22 to
the sorter's result register, 22 to the gather's index register), 44 inverters and 22 NOR2 gates,
so one added bit took a flop, an inverter and half a NOR2. A used spare flop also needs a buffer
ahead of its scan input, because it moves from the ungated tree onto its register's gated leaf
and is then clocked later than the flop before it in the chain. Near a point, only 9 to 12
clusters lie within 25 um, so the clusters alone could not take such a change. Four groups are
therefore sized by register width and set beside the registers that they would extend:

.. list-table::
   :header-rows: 1

   * - Group
     - Beside
     - Clock
     - Flops, inverters, buffers, NOR2
   * - sorter
     - the sorter's half of the index beat's power field (``u_sorter.sort_power``)
     - ``clk``
     - 24, 24, 24, 12
   * - gather
     - the gather's half of that field (``u_gather.index_power``)
     - ``clk``
     - 24, 24, 24, 12
   * - scheduler
     - the scheduler (``u_scheduler``)
     - ``clk``
     - 24, 24, 24, 12
   * - apb
     - the APB registers (``u_apb_regs``)
     - ``pclk``
     - 8, 8, 8, 4

Each group is centred on the mean place of those registers' flops after global placement. The
first two lie at the east edge, at (168, 56) and (169, 52) um, where the power field's registers
sit beside the index stream's pins. A first build set them at the middle of the sorter's result
and the gather's index registers, 15 to 20 um further north-west, and the mapping of release
1.1's change then found 13 of its 44 flops out of reach (run record Spare capacity probe). A new configuration bit needs a ``pclk`` flop, and a ``clk`` spare moved to
``pclk`` would mix the clocks of its scan chain, so the APB registers get spares of their own
clock. A group's cells share a tie-low cell in sets of 12.

Flops, clocks and scan
----------------------

Spare flops take their clock from the ungated tree of their domain (``clk`` or ``pclk``), with D
held low and SE on ``scan_en``, and they are stitched into the scan chains with every other flop
once the clock tree is built. The ``pclk`` spares join the ``pclk`` chain. A flop used by a later
change is therefore already scannable. Its clock pin is then moved in metal onto the gated leaf
net of the register that it extends, as release 1.1's new flops were hung, so it needs no clock
gate of its own and its hold matches the register's other bits.

Vt, repair and the flow
-----------------------

All spares are LVT. Vt is set by a base layer, so a metal-only change cannot alter it, and LVT
spares do not count against the SLVT limit. Spare gates and tie cells, and the tie nets, are kept
from every repair. Spare flops are left free, because the clock tree builder stops on a kept
flop. The spares are legalized with every other cell and reach the clock tree and the scan chains
through the ordinary stages. The spare check on the final DEF shows that every spare keeps its
cell and its tie nets, so no repair resized, buffered or removed one.

What a metal-only change may touch
----------------------------------

A metal-only change keeps every base layer (wells, implants and Vt, active, gate, the local
interconnect and their contacts), so it adds, removes and moves no cell, and fill stays. It may
change the vias from V1 up and the signal wires on M2 to M7, with every third M7 track still left
to the chip top and the supply grid on M8 and M9 unchanged. M1 stays on every net whose pins the
change leaves alone. Every cell pin is on M1 and is reached from M2 through a V1 via, whose M1
enclosure (18 by 22 nm) can reach past an 18 nm pin bar, so the M1 mask changes at the pins that
the change rewires and nowhere else. A spare is taken into use by moving its inputs' wires from
the tie net to the new nets, and a used spare flop's CLK wire from the ungated leaf to the gated
leaf net of its register. The old cells' inputs move onto spare tie nets, so they become spares
in turn.

Costs
-----

The table compares release 2.1 with release 2.0, from the final stages of their flows.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - Spare cells
     - 0
     - 1,545 (153 flops, 170 tie cells)
   * - Spare area
     - 0
     - 147.2 um\ :sup:`2`
   * - Placed cells, fill and taps aside
     - 55,368
     - 56,424
   * - Utilization, routed
     - 72.6%
     - 73.1%
   * - SLVT share
     - 23.0%
     - 20.4%
   * - Clock sinks
     - 11,165 flops
     - 11,318 flops
   * - Spare leakage at TT
     - 0
     - 0.65 uW

The count of placed cells rose by 1,056, less than the 1,545 spares, because the hold repair
needed 1,015 fewer buffers (2,850) in this layout. The 153 spare flops are clock sinks on the
ungated trees, which lowers the share of gated flops (see the README for the measured share).
Their leakage is 0.65 uW at TT by the library's tables, 0.5% of the standard cells' 0.133 mW in
release 2.1's power check. In the idle run the 402 flops on ungated trees, 153 of them spares, keep
toggling their clock pins, so the idle share rose from 6.3% to 7.8% of full load, against the
limit of 14%.

Sequence number
===============

Release 2.2 numbers the index beats in bits [127:124], so that the fronthaul packer can tell a lost
or repeated beat (the document Orpiment-GOB interface, section Sequence number). It is the first
change made to release 2.1 in metal alone: its cells are release 2.1's spares, and every base
layer, the fill, the supply grid, the pins and the outline stay as they are.

The count
---------

The number is a 4-bit register in the gather (``u_gather.u_index_sequence``) on the index
register's gated clock, ``u_gather.u_index_gate``. That gate opens in the cycle in which a beat is
formed (``index_head_pop``, a selection taken or an empty beat formed) and in every reset cycle.
The register loads all ones in reset and its own value plus one at every other edge of its clock,
so it steps exactly once for each beat formed, wraps at 16, and always holds the number of the beat
in the index register. The first beat after a reset finds all ones and takes 0. Nothing is formed
while a beat waits for ``m_index_tready``, so the number holds with the rest of the beat. The bits
go to the port straight from the register, as the other fields do.

The register is a module of its own (``gob_index_sequence``), so that its logic can be synthesized
alone onto the spare cells' functions. It reads only the gather's reset and its own value.

The change in metal
-------------------

The new tree (release 1.1's patched tree with the patches in ``eco/seq``) is synthesized whole,
which gives the reference netlist for equivalence. The register's own logic is then synthesized a
second time with only the spare functions allowed (INVx1, BUFx2, NAND2xp5, NOR2xp33, AOI22xp5,
OAI22xp5, XOR2xp5, AO22x1, and DFFHQNx1, the plain twin of the spare SDFHx1) and without tie
cells, since constants come from the spares' tie nets. Its inputs are nets of release 2.1. The
reset is the gather's local copy of the core reset, the net that also opens
``u_gather.u_index_gate``, taken as it stands, so the patch never reaches back into the reset
synchronizer and its test bypass, and its gates stay beside the gather.

Each new cell then takes the nearest free spare of its function within 25 um (see Spare cells).
The four flops come from the gather's register group, and their CLK pins move from the ungated tree
onto leaves of ``u_gather.u_index_gate``. Two spare buffers go ahead of a moved flop's scan input
unless its scan predecessor moved onto the same gate. The port buffers of ``m_index_tdata[127:124]``
leave their tie-low net for the new drivers, so the ports keep their pins and gain timing arcs from
``clk`` under the east edge's 420 ps output budget. Before any wire is drawn, the flow's timer
checks setup and hold on every changed path at SS and FF in both modes, and a hold miss would be
mended with spare buffers in metal. Only the changed nets are then routed, with every other wire
held. The run record Sequence number in metal gives the cells, the distances and the timing.


Verification
============

The reference model is bit-exact with the numerics above, and the self-checking top-level
testbench checks every beam, index, ordering rule and reset case against it. Its runs are
selected with ``+test=NAME``: workload (all groups enabled at full rate, which measures the
throughput in subcarriers per microsecond and gives the activity for power), idle, partial (a
third of the groups enabled), stalls, resets, config, malformed and short. In every run it also
checks that the block's control outputs change only at a rising edge of their own clock, resets
included, and that a group's first beam beat comes four cycles or more after its index beat was
accepted. The idle and partial runs, against the workload run, give the two power ratios and the
share of gated flops. Unit testbenches check the transform against the direct sums, the accumulator and sorter against a
model of the sums and the top 16, the register block with both crossings and both resets, and
the wrappers. The document Orpiment-GOB design review lists which run covers each finding.

Release 1.1's testbench compares every index beat with the model in all 128 bits, so every run
checks the rank-0 power. It adds the run rank_power for the edges of the field: groups with one
full-scale beam, whose power sets bit 21, groups with two beams that tie for rank 0 at a nonzero
power, groups of fewer than 48 subcarriers, and empty beats that follow a beat of nonzero power.
Every run prints how many checked index beats of each of these four kinds it saw, and rank_power
fails if any of the four counts is zero.

The testbench runs at the core clock period given with ``+period_ns`` (0.941 ns unless given),
and its timed cases are placed from events of the run, not from fixed counts of core cycles, so
they land at the same point of an exchange at any period and with more latency in the core. A
racing apply lets a held symbol start go a given number of core cycles from the transfer, the
``pclk`` edge that completes the CONTROL write of the apply. The config and sequence runs first
halve their way to the first release whose symbol takes the new configuration, and then release
around it. Each run prints every outcome and fails unless symbols took the old configuration and
the new one. The config run also prints at which ``pclk`` edge after the transfer each
register-block reset reached the registers and whether the apply was taken or lost, and it fails
if no such reset came while BUSY was set, or if the core resets during an apply left none taken
or none lost. The resets run fails unless an event was both kept and lost over a register-block
reset during a status exchange. ``make check-periods`` runs every run of release 2.2's testbench
at 0.941, 0.800 and 0.700 ns, and ``make check-latency-case`` every run at 0.941 and 0.800 ns on
release 2.2 with a register slice on the IQ input and on both output streams, two more cycles of
latency that change no output.
