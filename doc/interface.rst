======================
Orpiment-GOB interface
======================

The block has three streams and a register port. Antenna IQ arrives on the input stream, one
subcarrier in eight beats. The selected beams leave on the beam stream, and the indices of the
beams chosen for each group leave on the index stream ahead of them. Configuration and status sit
behind APB3 on their own clock. The three streams follow AXI4-Stream on ``clk``, and APB follows
APB3 on ``pclk``. The design itself is described in the document Orpiment-GOB specification.


Ports
=====

The ports are listed in the order of the module header of ``orpiment_gob``. The parameter LANES
(16, or 8) changes only the throughput, never the ports or the formats.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - Register-block reset, active low
   * - ``s_iq_tdata``
     - in
     - 128
     - ``clk``
     - Input stream data
   * - ``s_iq_tvalid``
     - in
     - 1
     - ``clk``
     - Input stream valid
   * - ``s_iq_tready``
     - out
     - 1
     - ``clk``
     - Input stream ready
   * - ``s_iq_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a symbol
   * - ``s_iq_tuser``
     - in
     - 1
     - ``clk``
     - First beat of a symbol
   * - ``m_beam_tdata``
     - out
     - 128
     - ``clk``
     - Beam stream data
   * - ``m_beam_tvalid``
     - out
     - 1
     - ``clk``
     - Beam stream valid
   * - ``m_beam_tready``
     - in
     - 1
     - ``clk``
     - Beam stream ready
   * - ``m_beam_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a group
   * - ``m_index_tdata``
     - out
     - 128
     - ``clk``
     - Index stream data
   * - ``m_index_tvalid``
     - out
     - 1
     - ``clk``
     - Index stream valid
   * - ``m_index_tready``
     - in
     - 1
     - ``clk``
     - Index stream ready
   * - ``m_index_tlast``
     - out
     - 1
     - ``clk``
     - Last group of a symbol
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address. Bits [11:2] select the word and bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer refused
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift mode, 0 in functional mode. Test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in shift mode, 0 in functional mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs. Unread in the RTL, because the chains are stitched in the layout, after the clock tree.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied to 0 in the RTL.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Output load
   * - ``s_iq_*``
     - west
     - 380 ps on ``clk``
     - 380 ps on ``clk``
     - 4 fF
   * - ``m_beam_*``, ``m_index_*``
     - east
     - 420 ps on ``clk``
     - 420 ps on ``clk``
     - 10 fF
   * - ``apb_*``
     - south
     - 4 ns on ``pclk``
     - 4 ns on ``pclk``
     - 4 fF
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - south
     - scan ports in shift mode only
     - scan ports in shift mode only
     - 4 fF

Every input is driven by BUFx2_ASAP7_75t_L. ``clk`` has a period of 941 ps in functional mode,
``pclk`` one of 10 ns, and both clocks run at 10 ns in shift mode. ``pclk`` must never run slower
than 50 MHz, or STATUS.CORE_RESET can be lost when a short core reset meets a status update.


Input stream
============

A subcarrier is eight beats. Beat *b* (0 to 7) of a subcarrier carries polarization *b*\ [2] and
array row *b*\ [1:0], so beats 0 to 3 are rows 0 to 3 of polarization 0 and beats 4 to 7 the same
rows of polarization 1. Lane *c* (0 to 3) of a beat is array column *c*.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_iq_tdata``
     - Content
   * - [32c+15 : 32c]
     - I of column *c*, signed 16 bits
   * - [32c+31 : 32c+16]
     - Q of column *c*, signed 16 bits

``s_iq_tuser`` is 1 on the first beat of a symbol and ``s_iq_tlast`` on its last beat. Subcarriers
48g to 48g + 47 of a symbol form group *g* (0 to 31). The last group of a symbol ends at
``s_iq_tlast`` and may hold 1 to 48 subcarriers. ``s_iq_tvalid`` may drop anywhere, also inside a
subcarrier.

The enable bit and output shift of a group are those of the core's configuration at the start of
its symbol (see Configuration). A disabled group is accepted and dropped, and produces nothing
on either output stream unless it ends its symbol.

With every group enabled, the source always valid and both sinks always ready, the block accepts
one subcarrier every 16 cycles in steady state at LANES = 16. The testbench's workload run must
measure at least 66.0 subcarriers per microsecond in functional mode.

``s_iq_tready`` comes from a register and never depends on ``s_iq_tvalid`` in the same cycle. It is
0 in the cycle after every accepted beat that is the eighth beat of a subcarrier or carries
``s_iq_tuser`` or ``s_iq_tlast``. A subcarrier therefore takes at least nine cycles, and a disabled
group is taken at that rate when nothing else holds the input. Beats outside a symbol are not
counted in subcarriers, so they are taken one per cycle unless they carry ``s_iq_tuser`` or
``s_iq_tlast``. ``s_iq_tready`` is also 0 while the block cannot yet take the next subcarrier, for
example while a stalled beam sink lets the ring fill, while pass 1 waits for a free accumulator
slot, or while too many finished groups wait for the output streams. After a ``s_iq_tuser`` beat
inside a symbol it stays 0 until the open group has been closed.


Index stream
============

The index stream sends one beat for every enabled group, in group order, and an empty beat
where a symbol ends on a group that sends no beams (see Empty index beats).

.. list-table::
   :header-rows: 1

   * - Bits of ``m_index_tdata``
     - Content
   * - [6r+5 : 6r], r = 0 to 15
     - Beam index of rank *r*. Rank 0 is the strongest.
   * - [100:96]
     - Group number
   * - [101]
     - Empty. 1 when no beams follow, and then bits [95:0] are 0.
   * - [123:102]
     - Rank-0 power, bits [21:0] of the accumulated power of the beam at rank 0, and 0 in an
       empty beat. Added in release 1.1 (see Rank-0 power), and 0 in release 1.0.
   * - [127:124]
     - Sequence number, a count modulo 16 of the index beats formed since the last core reset.
       Added in release 2.2 (see Sequence number), and 0 in releases 1.0 to 2.1.

``m_index_tlast`` is 1 on the beat of the group that ends its symbol. The stream carries at most
one beat every two cycles.

A beam index is n = 8 kx + ky, where kx and ky are the horizontal and vertical spatial
frequencies of the 8x8 beam grid. The ranking and its tie rule are specified in the document
Orpiment-GOB specification, section Numerics.

Rank-0 power
------------

Release 1.1 adds the rank-0 power to the index beat. The field holds the low 22 bits of the
32-bit sum that the sorter ranked first, which is the sum over the group's subcarriers of
I8\ :sup:`2` + Q8\ :sup:`2` of that beam in both polarizations (see the document Orpiment-GOB
specification, section Numerics). A subcarrier adds at most 2 x 2 x 128\ :sup:`2` = 65,536, so a
group of 48 reaches at most 3,145,728, which is below 2\ :sup:`22`. The field therefore holds
every value that can occur, and nothing is lost by taking the low bits.

When two beams tie for rank 0, the lower index takes rank 0, as for every other rank, and the
field carries their common power.

The top of the range is reached with a group of 48 subcarriers whose only signal is a full-scale
plane wave at 45 degrees along one beam, in both polarizations. I and Q of that beam saturate,
each subcarrier adds close to 65,536, and the field reads about 3,100,000, with bit 21 set.

In release 1.0 bits [127:102] are 0. Release 1.1 changes nothing else: the ports, the registers,
the other bits of both streams, the ordering rules and the cycle of every beat stay as they were.
A core reset drops the field together with the rest of the group.

Sequence number
---------------

Release 2.2 numbers the index beats, so that the fronthaul packer can tell a lost or repeated
index beat. The first index beat formed after a core reset carries 0 in bits [127:124], the next
one 1, and so on. After 15 the count goes on at 0. Empty index beats are counted like any other,
since each of them is a beat of the stream. A beat is formed when the gather takes its group's
selection from the sorter, or its empty beat, and it keeps its number while it waits for
``m_index_tready``. The stream sends every beat that is formed, in order, so from one core reset
to the next the sink sees 0, 1, 2 and so on without a gap or a repeat.

A core reset drops a beat that is waiting, and its number with it, and the first beat formed
after the reset carries 0 again. A register-block reset, the configuration and the beam stream
have no effect on the count.

The example below is the start of a stream after a core reset. Groups 1 and 4 are disabled and
group 4 ends the symbol, so its beat is empty. The sink holds ``m_index_tready`` low for a while
at the beat of group 2, which keeps its number, and the count wraps at the 17th beat.

.. list-table::
   :header-rows: 1

   * - Beat after the reset
     - Group
     - Empty
     - ``m_index_tready`` at the beat
     - Bits [127:124]
   * - 1st
     - 0
     - 0
     - 1
     - 0
   * - 2nd
     - 2
     - 0
     - 0 for 40 cycles, then 1
     - 1
   * - 3rd
     - 3
     - 0
     - 1
     - 2
   * - 4th
     - 4
     - 1
     - 1
     - 3
   * - 16th
     - any
     - either
     - 1
     - 15
   * - 17th
     - any
     - either
     - 1
     - 0

At the chip top nothing changes but these four outputs: the block keeps its pins, their places
and the cycle of every beat. Bits [127:124] now toggle, with timing arcs from ``clk`` under the
same 420 ps output budget as the other bits of the stream (see Port timing). Releases 1.0 to 2.1
tie them to 0.


Beam stream
===========

For each enabled group, the beam stream sends the group's subcarriers in input order, eight beats
each. Beat *b* carries polarization *b*\ [2] and ranks 4 *b*\ [1:0] to 4 *b*\ [1:0] + 3. Rank
4 *b*\ [1:0] + *c* goes in lane *c*.

.. list-table::
   :header-rows: 1

   * - Bits of ``m_beam_tdata``
     - Content
   * - [32c+15 : 32c]
     - I of the beam in lane *c*, signed 16 bits, after the output shift
   * - [32c+31 : 32c+16]
     - Q of the beam in lane *c*, signed 16 bits, after the output shift

``m_beam_tlast`` is 1 on beat 7 of the group's last subcarrier. A group of *k* subcarriers
therefore sends 8 *k* beats. The stream carries at most two beats in three cycles, so
``m_beam_tvalid`` has gaps even when the sink is always ready.

Order of the two streams
------------------------

Groups leave in input order on both streams. ``m_beam_tvalid`` is asserted for the first beat of
a group at the earliest four cycles after the cycle in which that group's index beat was accepted
(``m_index_tvalid`` and ``m_index_tready`` both 1). Offering the index beat is not enough, so a
sink that holds ``m_index_tready`` low gets no beam beat of that group, even with
``m_beam_tready`` high. Apart from this the streams are independent,
so the index beats of later groups may be sent while the beams of an earlier group are still
going out, and a sink that holds ``m_index_tready`` low will in time hold up the beam stream and
then the input stream.


Configuration
=============

Registers
---------

APB transfers take no wait states and never wait on the core. ``apb_pready`` is 1 at all times
except while the synchronized register-block reset is asserted. ``apb_prdata`` and
``apb_pslverr`` are decoded combinationally from the APB inputs in the access phase, as APB3
allows, so a read returns the register's value in its access cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 62

   * - Offset
     - Name
     - Access
     - Reset
     - Content and effect
   * - 0x000
     - CONTROL
     - W
     - 0
     - Bit 0 APPLY. Writing 1 copies GROUP_ENABLE and OUTPUT_SHIFT into the holding register and
       opens an apply request at the end of the transfer. While STATUS.BUSY is 1 the write is
       refused with ``apb_pslverr`` and has no effect. Writing 0 has no effect. Reads 0.
   * - 0x004
     - GROUP_ENABLE
     - RW
     - 0
     - Bit *g* enables group *g*. A write changes only this register, which takes effect
       through the next APPLY.
   * - 0x008
     - OUTPUT_SHIFT
     - RW
     - 0
     - Bits [1:0] give the left shift *s* (0 to 3) of the beam outputs, y = sat16(x << s) for I
       and Q. Bits [31:2] read 0. A write takes effect through the next APPLY.
   * - 0x00C
     - STATUS
     - R, W1C
     - 0
     - Bit 0 BUSY, read-only, 1 while an apply request is open. Bits 8 to 12 are sticky events,
       each cleared by writing 1 to it: 8 CORE_RESET, 9 TUSER_IN_SYMBOL, 10 EARLY_TLAST,
       11 GROUP_OVERFLOW, 12 NO_TUSER. Other bits read 0.

Any other address completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no effect.
The four registers answer with ``apb_pslverr`` = 0, apart from the refused APPLY.

Apply
-----

Configuration reaches the core by a four-phase handshake. APPLY sets the request in the ``pclk``
domain. The core copies the holding register into its own pending copy a few cycles after it sees
the request, and raises its acknowledge. The ``pclk`` side drops the request when it sees the
acknowledge, and the core drops the acknowledge when it sees the request low. STATUS.BUSY is 1
while the request or the synchronized acknowledge is 1. With the core out of reset, BUSY reads 0
again within eight ``pclk`` periods of the APPLY. Software polls BUSY before the next APPLY.

The core uses its pending copy from the next symbol start, which is the next accepted beat with
``s_iq_tuser`` = 1. A ``s_iq_tuser`` beat inside a symbol starts its symbol, and takes the
configuration, only once the open group has been closed. Every group of that symbol uses it, and
a symbol never mixes two configurations.

Status events
-------------

The core collects its error events, and a flag that it has been reset, and sends them to the
``pclk`` side by a second four-phase handshake, which ORs them into STATUS bits 8 to 12. An event
is raised in the cycle after its beat is accepted, except that the EARLY_TLAST of a
``s_iq_tuser`` beat with ``s_iq_tlast`` inside a symbol is raised once the open group has been
closed. While the register block is out of reset, an event reaches STATUS within 10 ``pclk``
periods plus 80 ``clk`` cycles after it is raised, and CORE_RESET within the same time after the
core reset is released (175.3 ns with ``pclk`` at 100 MHz). CORE_RESET is set once after every
core reset, power-up included, and is never lost to a status update that the reset cut short.


Resets
======

``rst_n`` resets the core and ``presetn`` the register block. Each goes through its own
synchronizer and reaches the logic at a rising edge of its own clock. The reset asserts at the
second edge after the pin falls and releases at the fourth edge after the pin rises, and
transfers at the two edges after the pin falls complete as usual. A pulse of any width gives at
least two cycles of reset. The clock must run while the reset asserts and releases, and
``clk`` may stop while ``rst_n`` is held low in between. At power-up ``presetn`` must be held low
for at least two ``pclk`` periods and ``rst_n`` for at least three, so that the register block's
reset has cleared the apply request before the core leaves its own reset. No port accepts a
transfer while the logic behind it is in reset, and every output except ``apb_prdata`` and
``apb_pslverr`` changes only at a rising edge of its own clock, resets included.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - Core alone
     - All data in flight are dropped, in the input buffers, the ring, the pipeline, the sorter,
       the gather and the output registers. ``s_iq_tready``, ``m_beam_tvalid`` and
       ``m_index_tvalid`` are gated with the synchronized reset at the port, so they are 0 from
       the edge at which the reset asserts until the edge at which it is released. The core's copy of the configuration returns to its reset value (no group
       enabled, shift 0). A symbol cut by the reset is not resumed. Its remaining beats come
       outside a symbol and are dropped as NO_TUSER. STATUS.CORE_RESET is set once the status
       handshake completes after the reset, and software must apply the configuration again.
       Error events not yet delivered to STATUS when the reset asserts may be lost. An apply
       that is open then is covered under Shared resources. The register block and APB carry
       on.
   * - Register block alone
     - GROUP_ENABLE, OUTPUT_SHIFT and STATUS return to their reset values and the apply request
       is cleared. The holding register is not reset. ``apb_pready`` is 0 while the synchronized
       reset is asserted. A status update that the core sends during the reset, or that is still
       waiting to be taken when the reset asserts, reaches STATUS after the reset. BUSY stays 1 after the reset until the synchronized acknowledge is
       seen low, so an apply that was open cannot be restarted early. The core keeps running on
       its last applied configuration. An apply that was open when the reset asserted takes
       effect if the core had already seen its request, and is lost otherwise, so software must
       configure and apply again.
   * - Both
     - The core starts with no group enabled, and STATUS.CORE_RESET reads 1 once the status
       handshake has run.

After its own reset, the side that raises a request (the register block for an apply, the core
for a status update) starts no exchange until it sees the other side's acknowledge low. The side
that answers starts with its acknowledge low and takes a request that is already high as a new
one. Neither handshake can lock, whichever reset comes at whichever step.

In the first cycle after the core reset is released, ``s_iq_tready`` is 1 and a beat with
``s_iq_tuser`` = 1 is accepted as the start of a symbol. In the first ``pclk`` cycle after the
register-block reset is released, ``apb_pready`` is 1 and a transfer completes against the reset
values, except that BUSY reads 1 while the acknowledge of an apply that the reset cut is still
high.


Shared resources
================

The table gives the outcome wherever two requests meet on one address or resource that can be
seen at the ports or in the registers. Conflicts inside the core (the ring macros, the
accumulator banks and slots, the transform windows) show at the ports only through
``s_iq_tready``, and they are given in the document Orpiment-GOB specification, section Shared
resources inside the core.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - APPLY while STATUS.BUSY is 1
     - Refused with ``apb_pslverr``. The holding register, the request and the core are
       unchanged.
   * - Write to GROUP_ENABLE or OUTPUT_SHIFT while STATUS.BUSY is 1
     - Accepted. It changes the register only. The holding register keeps the values of the open
       apply.
   * - APB transfer while the register-block reset is asserted
     - ``apb_pready`` stays 0, so the transfer waits and completes in the first cycle after the
       synchronized reset is released, as section Resets gives for that cycle.
   * - Symbol starting while an apply is in flight
     - The order is free. The symbol uses either the old or the new configuration, the same for
       all of its groups. Later symbols never return to the old configuration, and every symbol
       that starts after STATUS.BUSY has read 0 uses the new one.
   * - Core reset while an apply is open
     - The order is free. The apply takes effect after the reset, or it is lost and the core's
       copy stays at nothing enabled. BUSY clears in both cases, and STATUS.CORE_RESET is set.
   * - Write 1 to a STATUS event bit in the cycle the same event arrives
     - The event is set. A set from the status handshake takes precedence over the clear, so no
       event is lost.


Malformed input
===============

Each case has a defined outcome and sets its own sticky bit in STATUS. A clean symbol that
follows is processed normally.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Case
     - Outcome
     - STATUS bit
   * - A beat outside a symbol (after a reset or after ``s_iq_tlast``) without ``s_iq_tuser``
     - The beat is dropped, also when it carries ``s_iq_tlast``, and no index beat is sent for
       it. A configuration applied meanwhile waits as usual. The next beat with
       ``s_iq_tuser`` is beat 0 of a new symbol.
     - 12 NO_TUSER
   * - ``s_iq_tuser`` inside a symbol
     - A partial subcarrier in progress is dropped. The open group is closed as the symbol's last
       group, and its index beat carries ``m_index_tlast``. The ``s_iq_tuser`` beat is taken as
       beat 0 of a new symbol.
     - 9 TUSER_IN_SYMBOL
   * - ``s_iq_tlast`` on a beat other than beat 7 of a subcarrier
     - That partial subcarrier is dropped and the symbol ends. The open group is closed as the
       symbol's last group.
     - 10 EARLY_TLAST
   * - Beats of a 33rd group (subcarrier 1536 onwards)
     - The beats are dropped until ``s_iq_tlast``, which ends the symbol. A ``s_iq_tuser`` beat
       in this state is handled as ``s_iq_tuser`` inside a symbol, and a ``s_iq_tlast`` on a beat
       other than beat 7 also counts as an early ``s_iq_tlast``.
     - 11 GROUP_OVERFLOW, and 9 or 10 as the symbol ends
   * - ``s_iq_tuser`` and ``s_iq_tlast`` on one beat
     - The beat starts a symbol and ends it on beat 0, so it is handled as an early
       ``s_iq_tlast`` in a symbol with no complete subcarrier (and as ``s_iq_tuser`` inside a
       symbol if one was open).
     - 10, and 9 if a symbol was open

Empty index beats
-----------------

A symbol can end on a group that sends no beams. In each such case an empty index beat (bit 101
set, bits [95:0] zero, and in release 1.1 the rank-0 power zero as well) is sent with
``m_index_tlast`` = 1, in group order, and no beam beats follow it.

- The group that ends the symbol is disabled. The group field is that group's number.
- The symbol ends, by ``s_iq_tuser``, by an early ``s_iq_tlast`` or at the end of an
  overflowing symbol, while its open group holds no complete subcarrier. The group field is the
  number of that open group modulo 32, so it is 0 at the end of an overflowing symbol.

A symbol with no group enabled therefore sends exactly one index beat, the empty beat of its
last group. Groups that end before the symbol's last carry ``m_index_tlast`` = 0 as usual, and a
group of 48 subcarriers that is followed by an early end of the symbol keeps its normal beat,
with ``m_index_tlast`` = 0, and the empty beat of the next group ends the symbol.
