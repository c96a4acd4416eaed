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
     - Input stream slave with a skid register. Collects a subcarrier into buffer A (1024 bits)
       for pass 1 and hands each beat to the ring.
   * - Ring
     - ``gob_ring``, ``gob_ring_ram``
     - Four single-port 256x128 macros, 128 subcarriers deep. Reads a group back into buffer B
       for pass 2.
   * - Scheduler
     - ``gob_scheduler``
     - Tracks symbols and groups, grants transform windows to the two passes, hands out
       accumulator slots and carries a descriptor for each group.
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
with the pass, the polarization, the kx pair, and for pass 1 the accumulator slot and the first and
last subcarrier flags of the group. Every datapath stage passes the tag along with its data.

The scheduler gives a window to pass 1 when buffer A holds a subcarrier, and to pass 2 when
buffer B holds one, the group's selection is known and the gather's slots are free. When both
are ready the passes alternate.
Buffer A fills from the input stream while buffer B's subcarrier is in the transform, and the
reverse, so at full rate the two passes take exactly 16 cycles per subcarrier with no bubble at
the hand-offs. Pass 1 also waits at the start of a group whose accumulator slot is still busy.

LANES may be 8 or 16, which gives one or two kx values per cycle. At 8 lanes a window is 16
cycles and the rate halves to 33.2 M subcarriers/s. That still covers the 30.6 M needed, but
not the throughput goal of the specification, so 16 lanes is the design and 8 is kept only as an
area fallback.

Each group carries a descriptor from pass 1 to pass 2: the group number, its enable, its output
shift, its slot, its subcarrier count and whether it ends its symbol. The enable and the shift
are read from the core's copy of the configuration at the start of the symbol, so a configuration
change never splits a symbol, let alone a group. A disabled group is accepted and dropped. It is
not written to the ring and nothing after the IQ input runs for it.


Pipeline and cycle budget
=========================

Every unit boundary is a register. The cycles of each step are listed below.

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
   * - Accumulator read-add-write
     - 4
   * - Sorter, per group
     - 67 to about 128
   * - Gather load, holding register, output register
     - 3

The column stage keeps two copies of its output register, one placed beside the power unit and
one beside the gather, because that fan-out of LANES beams crosses the die. Both copies are the
stage's own output register, so they add no cycle.

From a window cycle of pass 1 to the accumulator's write of its powers is 11 cycles. The index beat
of a group can leave shortly after the sort, and its first beam beat follows as soon as pass 2 has
been through the transform and the gather.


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
kept, and its coverage is excluded for that reason.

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

Slots are handed out in turn by a group counter that keeps running across symbols, so that group
0 of every symbol does not land in the same slot. Each slot has a busy flag, set when its group
starts in pass 1 and cleared when the sorter has finished reading it.


Sorter
======

The sort of a group starts once the group's last write has passed the accumulator's write stage.
The accumulator then sends a group-done pulse with the slot, and the sorter queues the slot, so
slots are sorted in the order their groups ended. The sorter reads the slot's eight words, one
per kx, through the accumulator's read ports. Each read returns 256 bits, eight beams, into a
staging register, and the sorter inserts one beam per cycle into a 16-entry list kept in key
order. The insert compares the new key with all sixteen entries in the same cycle and shifts the
lower entries down by one. The list starts each sort filled with power 0 and index 63, the
smallest key there is, and these entries are always pushed out because a slot has 63 larger keys.

The accumulator's own reads always come first. The sorter is granted a read only in a cycle in
which the accumulator issues no read, whatever the scheduler is doing. Read data arrive two
cycles after the grant, so the sorter asks for the next read when three beams are left in the
staging register, and with no wait the list takes one beam every cycle. This decides the sort
time:

- When pass 1 is idle, the first read takes three cycles and the 64 inserts follow without a
  gap, so the last beam goes in 67 cycles after the sort starts.
- At full rate, the banks are busy for 8 cycles in every 16. A read asked for in a busy cycle
  waits for the next idle block, so the sorter gets about one read in every 16 cycles and a sort
  takes about 128 cycles.

Either way the sort is short against a group, which takes 48 x 16 = 768 cycles at full rate. The
sorter frees the slot for pass 1 in the cycle after its last read is granted. The 16 indices,
strongest first, wait in the sorter's result register until the gather takes them together
with the group's index beat. Meanwhile the sorter can sort the next group into its list.


Pass 2 and the gather
=====================

Pass 2 reads a group's subcarriers back from the ring into buffer B, as many as the descriptor
says (48, or fewer for the last group of a symbol), and runs them through the transform.

The gather has 16 slots per polarization, one per rank. In each pass-2 cycle, a slot whose beam is
among the LANES beams present loads it through a LANES:1 multiplexer. The two slots of a rank
share one multiplexer, because only one polarization is present in any cycle. When the last slot
of a subcarrier has loaded, all 32 slots move in one cycle into a 1024-bit holding register, and
the 8 beats of the subcarrier are sent from there. The slots are then free for the next
subcarrier while the packer is still taking the last one, and pass 2 is granted a window only
once the slots have moved.

The gather holds two selection registers. The first takes a group's selection from the sorter
when the group's index beat is formed, and the second holds the selection that the slots are
loading from. A selection moves to the second register when the previous group's last window has
passed, so the selection of one group is ready while the previous group is still in pass 2.

The index beat of a group goes out before the group's first beam beat. When the group that ends a
symbol is disabled, an empty index beat is still sent for it, so that every symbol ends on the
index stream even when no group is enabled.


Ring
====

The ring holds 4 x 256 words of 128 bits, which is 128 subcarriers of 1024 bits. A subcarrier
occupies two words in each macro. Beat *b* of ring subcarrier *s* goes to macro *b*\ [1:0] at
address 2\ *s* + *b*\ [2], so writing a subcarrier takes two cycles of each macro. Pass 2 reads a
subcarrier back in two reads of all four macros, polarization 0 and then polarization 1. The
macros are single-port, so a read and a write never share a cycle. The write always goes first,
because an accepted beat never waits, and a read is issued only in a cycle with no write. At
full rate half the cycles carry no write, so the reads always find room.

At full rate pass 2 of a group starts when pass 1 is about 9 subcarriers into the next group (the
pipeline to the accumulator plus a sort of about 128 cycles, at 16 cycles per subcarrier). From
then on the ring holds the rest of the group in pass 2 and the part of the next group already
written, about 58 subcarriers in all. That leaves about 70 subcarriers of headroom for a stalled
beam stream before the input stream is held off. A ring of 64 subcarriers would fit the steady
state but not a stall, and four 256x128 macros give exactly 128. At the real input rate the peak
is a little lower, about 52, because fewer subcarriers arrive during the sort.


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
through its own synchronizer, with asynchronous assertion and release after two edges of its
clock. No scan flop in the ASAP7 library has an asynchronous reset, so every flop that needs a
reset takes it synchronously through D, and only the reset synchronizers' own flops are reset
asynchronously. A gated register still needs a clock edge to see its reset, so ``gob_clock_gate``
ORs the synchronized reset into its enable. Every gated group is clocked while reset is held.

Configuration crosses into the core by a four-phase request and acknowledge handshake. The apply
copies the registers into a holding register in the ``pclk`` domain that APB cannot change while
the request is open, and the core copies it a few cycles after it sees the request. The core
uses its copy from the next symbol start. Status crosses back the same way. Every crossing goes
through ``gob_sync`` and carries only the request and acknowledge bits. The data are stable
while the request is open. What each reset does on its own, and the full register behaviour,
are given in the document Orpiment-GOB interface.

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

Every flop is a scan flop except those of the reset synchronizers and the data synchronizers.
There are 16 chains, and each clock domain shifts its own chains, so no chain crosses from
``clk`` to ``pclk``. The register block's flops, fewer than a hundred, take one chain, and the
core's flops are balanced over the other fifteen, about 800 each at the size estimate. The chains
are stitched by location after the first global placement, so the RTL leaves ``scan_in`` unread
and ties ``scan_out`` to 0.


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
     - Every IQ input goes straight into the skid register, with at most a gate or two in front.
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
     - Enough for the address decode and read multiplexer of four registers.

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

Flops, clock buffers and most logic are LVT. SLVT is used only where a path needs it, at most 25%
of cells by the statement of work, and we aim for under 20%. RVT is used where the slack allows.


Size
====

The estimate below is for LANES = 16. At 8 lanes the estimate is about 38,000 cells.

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

The cell counts per unit from the first synthesis, and the value of LANES chosen from them, are
entered in this section when that synthesis has run. LANES is set to the value whose cell count
comes nearest the 52,000 of the statement of work, subject to the throughput goal.


Floorplan
=========

Outline
-------

The outline is a rectangle of about 1.5:1, long side east-west, sized for 52% starting
utilization. Utilization counts the standard cells after synthesis, with scan flops, plus the
macros, over the core area. At the estimate this is about 4,400 um\ :sup:`2` of scan flops,
4,500 um\ :sup:`2` of other cells and 6,550 um\ :sup:`2` of macros (four ring macros of 16.72 by
84 um and four accumulator banks of 8.36 by 28 um), so

    core area = (4,400 + 4,500 + 6,550) / 0.52 = about 29,700 um\ :sup:`2`,

about 211 by 141 um at 1.5:1. The ring row must fit in the west half. Four ring macros are 66.9 um
wide, and the two pin channels and the spacing at the backs of the pairs and at the core edge
bring the row to about 97 um, so the core must be at least 194 um wide.

The die and core outline are fixed at RTL freeze from the first synthesis and are entered in this
section then.

Placement
---------

Data flows from west to east.

- The four ring macros stand flush with the north edge in the west half, as two mirrored pairs.
  The macros have their pins on one long edge, and each pair faces its pins into a shared channel
  that holds the ring's write and read registers. The backs of the two pairs face each other
  across a narrower gap, since no pins face it.
- The IQ input and buffer A sit in the south-west beside the input pins, and buffer B just below
  the ring macros.
- The row stage and the column stage run eastward along the south half.
- The power unit and the gather sit east of the column stage.
- The four accumulator banks stand as two mirrored pairs flush with the north edge in the east
  half, above the power unit, with the sorter beside them.
- The output registers sit along the east edge.
- The register block and the scan ports sit on the south edge.

Pin channels are at least 10 um wide, because every macro input needs room for hold buffers at
the fast corner.

Pins
----

The IQ input stream is on the west edge, where the FFT abuts. The beam and index streams are on
the east edge, where the fronthaul packer sits across a channel. APB, the clocks, the resets,
the mode pins and the scan ports are on the south edge.

Routing layers and power grid
-----------------------------

Signals use M1 to M7. Every third M7 track is left free over the whole block for the top level's
fronthaul buses, so M7 gives signals two thirds of its tracks. The column stage's beam buses,
which fan out to the squarers and the gather, and the 1024-bit ring reads, which cross to the row
stage, are the routes most affected, and they are the reason for the placement above.

Power uses M8 and M9 as a mesh whose M9 straps are the block's supply pins, with via stacks down
to the M1 rails. The macros' supply pins are on M4 and are joined to the straps above them by via
stacks. Lower straps are added only where the drop calculation needs them.

The static IR drop must stay within 3% on each rail, with 3 mW per ring macro and 2 mW per
accumulator bank (20 mW of macros in all) and the standard-cell power from the testbench
activity. The 3% is this block's share of the chip's drop budget, because the drops of the block
and the top level add. The macro powers are given figures, not derived from the macro views, and
the drop they cause is an estimate until the macros have real power models.


Verification
============

The reference model is bit-exact with the numerics above, and the self-checking top-level
testbench checks every beam, index, ordering rule and reset case against it. Its runs are
selected with ``+test=NAME``: workload (all groups enabled at full rate, which measures the
throughput in subcarriers per microsecond and gives the activity for power), idle, partial (a
third of the groups enabled), stalls, resets, config, malformed and short_groups. The idle and
partial runs, against the workload run, give the two power ratios and the share of gated flops.
The document Orpiment-GOB design review lists which run covers each finding of the plan's review.
