========================
Orpiment-GOB integration
========================

Orpiment-GOB is handed over as one hard ASAP7 macro, ``orpiment_gob``, with a LEF abstract, a
GDS, Liberty models at SS and FF, the routed netlist, parasitics and integration constraints. It
takes antenna IQ from the front-end FFT on its west edge and sends beams and beam indices to the
fronthaul packer on its east edge. The register port, the clocks, the resets and the test ports
are on the south edge. What the ports carry is described in the document Orpiment-GOB interface.
These notes give what the team that places the block needs, and what each view rests on.

Every figure below comes from the final layout of commit 0a5336b, built from a clean checkout by
``make signoff RECORD=1``, and from the views made from that layout, unless the text names another
run. The tables are kept so that they can be refreshed from the next final run.


Placement
=========

The block is a rectangle with its origin at its south-west corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (die)
     - 207.144 x 139.860 um
   * - Core inside the outline
     - 202.824 x 135.540 um, 2.16 um from each edge
   * - Orientation
     - R0 only
   * - Origin grid
     - x a multiple of 0.192 um, y a multiple of 0.048 um
   * - Halo
     - none

Only R0 is allowed. A mirror about either axis would move the register and test pins off the
south edge or the IQ pins off the west edge, and a mirror that flips x would also take the
reserved M7 tracks off the top level's M7 grid. The origin grid keeps the top level's M4, M5 and M7 tracks on
the block's own, so that the pins and the reserved tracks lie on the top level's tracks. This
assumes that the top level starts its tracks at the same offsets as the block (M4 and M5 at
0.012 um, M7 at 0.016 um).

The block needs no halo of its own. Its cell rows stop 2.16 um inside the outline, and the
abstract closes M1 to M6 over the whole outline. The FFT abuts the west edge, so its output pins
must face the block's IQ pins on M4, at the positions in the LEF, and the two are then joined by
short straight wires. On the other edges the top level needs only the room to route to the pins,
and the packer sits across a channel from the east edge.


Pins
====

Every signal pin is a minimum-size rectangle on the outline (0.084 x 0.024 um on M4, 0.024 x
0.084 um on M5). The exact positions are in the LEF. Budgets count from the mean clock arrival at
the block's registers, as in the document Orpiment-GOB interface, section Port timing, and every
input is driven by BUFx2_ASAP7_75t_L.

.. list-table::
   :header-rows: 1
   :widths: 30 9 7 17 20 17

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Budget, functional mode
     - Output load
   * - ``s_iq_tdata``, ``s_iq_tvalid``, ``s_iq_tlast``, ``s_iq_tuser``
     - west
     - M4
     - y 21.516 to 51.660
     - input 380 ps on ``clk``
     -
   * - ``s_iq_tready``
     - west
     - M4
     - y 20.460
     - output 380 ps on ``clk``
     - 4 fF
   * - ``m_beam_tready``, ``m_index_tready``
     - east
     - M4
     - y 20.364 and 21.036
     - input 420 ps on ``clk``
     -
   * - ``m_beam_*``, ``m_index_*`` outputs
     - east
     - M4
     - y 5.100 to 81.324
     - output 420 ps on ``clk``
     - 10 fF
   * - ``apb_*`` inputs
     - south
     - M5
     - x 5.100 to 109.260
     - input 4 ns on ``pclk``
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - south
     - M5
     - x 101.292 to 110.988
     - output 4 ns on ``pclk``
     - 4 fF
   * - ``clk``, ``pclk``
     - south
     - M5
     - x 121.356 and 106.860
     - clocks
     -
   * - ``rst_n``, ``presetn``
     - south
     - M5
     - x 128.748 and 127.884
     - asynchronous, one period of their own clock from the pin
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - south
     - M5
     - x 5.292 to 201.804
     - shift mode only, input 4 ns
     -
   * - ``scan_out``
     - south
     - M5
     - x 197.868 to 199.692
     - shift mode only, output 4 ns
     - 4 fF

The pin counts are 132 on the west edge, 262 on the east edge and 119 on the south edge. An input
pin presents 0.7 to 1.3 fF in the SS model. The unused address bits ``apb_paddr[1:0]`` have pins
but nothing behind them. The register read path from ``apb_paddr`` to ``apb_prdata`` is
combinational and uses about 390 ps of the 2 ns that the two 4 ns budgets leave it at SS.


Reserved M7 tracks
==================

Every third M7 track of the block, starting with the track at x = 0.016 um, is left to the top
level's fronthaul buses across the whole height of the block. That is 1,079 of the block's 3,237
tracks, at a pitch of 0.192 um. The block's own signals use the other two tracks of each three,
and its M7 supply straps also stand on those. A reserved track is closed only where a supply via
stack of the block lands on it.

In the abstract, M7 is closed over the whole block except a channel around each reserved track.
Each channel reaches to the edges of the block's wires on the two neighbouring tracks, so a
minimum-width wire on the reserved track keeps the layer's spacing to them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Reserved tracks
     - 1,079, x = 0.016 + 0.192 k um
   * - Open channel around each
     - 0.096 um wide, centred on the track
   * - Share of the reserved length left open
     - 99.99%
   * - Tracks closed for a stretch by a supply stack
     - 2


Supply
======

The block has one supply, VDD, and one ground, VSS. Its pins are the M9 straps of its grid, 0.8
um wide and running north-south over the full height, one of each net every 4.992 um. The top
level connects its supply from above on M9 and must cover every strap, since the block's own drop
was computed with every strap held at the supply. M8 carries the block's mesh, 1.6 um wide
east-west straps every 10 um, and stands in the abstract as obstructions, together with the M8
landing of every via. M7 and below are closed, as above.

The static drop limit is 3% on each rail, and it is the block's share of the chip's drop budget.
The drops of the block and of the top level's grid add.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Limit on each rail
     - 3% of the supply
     - specification
   * - Drop inside the block
     - 1.72% (12.0 mV), on VSS
     - the whole sign-off run of commit 0a5336b (``make signoff RECORD=1`` from a clean checkout),
       figure ir
   * - Left of the block's share
     - 1.28% (about 9.0 mV)
     - the two rows above

The block's drop is an estimate. The macros have no power model of their own, so sign-off takes
3 mW for each ring macro and 2 mW for each accumulator bank, and the standard cells are fed with
the testbench's workload activity.


Clocks
======

``clk`` runs at 941 ps and ``pclk`` at 10 ns in functional mode, and both at 10 ns in shift mode.
The two are asynchronous. ``pclk`` must not run slower than 50 MHz (see the document Orpiment-GOB
interface, section Port timing).

Each clock has one tree of BUFx12f buffers, which starts at its clock pin. The tree is balanced
after the twelve macro clock pins are hung on it, so that the macros and the register leaves are
clocked close to their clock's mean at SS (see the document Orpiment-GOB specification, section
Clock tree). The table gives the insertion delay from each pin to the block's registers and macro
clock pins, without derates, and the mean arrival at the registers with the 5% derates, which is
where the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, least
     - Insertion, most
     - Mean arrival
   * - ``clk``
     - SS
     - 181.8 ps
     - 223.5 ps
     - 199.5 ps
   * - ``clk``
     - FF
     - 107.5 ps
     - 141.7 ps
     - 121.2 ps
   * - ``pclk``
     - SS
     - 42.1 ps
     - 56.5 ps
     - 50.6 ps
   * - ``pclk``
     - FF
     - 26.3 ps
     - 34.0 ps
     - 30.6 ps

The top level balances its tree against the block's mean arrival. The registers of the FFT and
the packer that talk to the block should be clocked about 200 ps (SS) after the edge reaches the
block's ``clk`` pin, or the port budgets lose the difference. The Liberty models give the
insertion as clock tree path arcs on ``clk`` and ``pclk``, which a tree builder that reads them
can balance against directly. Inside the block, sign-off read a register skew of 28 ps, and a
skew of 11 ps among the registers on port paths in functional mode (the whole sign-off run of
commit 0a5336b, ``make signoff RECORD=1`` from a clean checkout).


Constraints
-----------

The integration constraints (``orpiment_gob_ss.sdc`` and ``orpiment_gob_ff.sdc``) hold the
functional mode at one corner each, with every value written out, so that they read in any timer
without other files. The port delays include the mean arrival of their corner, given in each
file's header. An input delay adds it to the budget, and an output delay subtracts it. The mean
arrivals were taken with the clock pins undriven, as for the models. The block's own
constraints drive the clock pins through BUFx2_ASAP7_75t_L, and with that driver sign-off read a
mean of 210 ps at SS (the whole sign-off run of commit 0a5336b, ``make signoff RECORD=1`` from a
clean checkout).

The exceptions and case analysis come from the block's own constraints, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Constraint
     - Reason
   * - ``scan_en``, ``test_mode`` and ``scan_in`` at 0
     - Functional mode. Every flop takes D, every clock gate follows its enable, and the reset
       synchronizers stay in the reset paths.
   * - ``set_max_delay -ignore_clock_latency`` of 941 ps from ``rst_n``, 10 ns from ``presetn``
     - Both resets are asynchronous and go through their own synchronizers, so each is bounded
       to one period of its clock instead of being timed against an edge.
   * - ``set_max_delay -ignore_clock_latency`` of 941 ps between ``clk`` and ``pclk``
     - Every crossing ends on a two-flop synchronizer or comes from a register that stays still
       while its handshake request is open.
   * - ``set_false_path -hold`` from the resets and between the two clocks
     - No clock relation exists there. The synchronizers and the handshakes cover hold.
   * - Derates of 0.90 and 1.10 on the two macro masters
     - The macros have a typical view only, so they get 10% where the cells get 5%.


Resets
======

``rst_n`` resets the core and ``presetn`` the register block. Each goes through its own
synchronizer, asserts at the second rising edge of its clock after the pin falls and releases at the
fourth after the pin rises. The clock must run while a reset asserts and releases. At power-up
``presetn`` must be held low for at least two ``pclk`` periods and ``rst_n`` for at least three, so
that the register block's reset has cleared the apply request before the core leaves its own reset.
Apart from this, the two resets may come in any order. Software applies the configuration after
every core reset. The document Orpiment-GOB interface, section Resets, gives what each reset does
alone.

In shift mode ``test_mode`` bypasses both synchronizers, and the tester holds the reset pins still
while it shifts.


Scan and test
=============

Every flop is a scan flop except the sixteen flops of the two reset synchronizers and the two data
synchronizers. Each clock domain shifts its own chains, so no chain crosses between ``clk`` and
``pclk``. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. The
scan ports have 4 ns of the 10 ns shift period each way, against either clock. The scan flops
(SDFHx1 to SDFHx3) have an inverted output only, and chain 15 has an odd count of inversions, so
it shifts its data out inverted.

The chains are stitched after the clock tree is built. Each chain takes the tree's leaf buffers
of its share of the domain from the latest-clocked to the earliest, and the flops of one leaf by
nearest neighbour, so each shift path runs inside one leaf or from a later leaf to an earlier one.
The order of the flops in a chain therefore comes from the layout, and it must be read from the
final netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain
     - Inverting
   * - 0 to 13
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk``
     - 736
     - no
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk``
     - 726
     - no
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 75
     - yes

The chain table was traced from the final netlist of commit 0a5336b, built from a clean checkout by
``make signoff RECORD=1``. The chains hold 11,105 flops in all.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``orpiment_gob.lef``
     - Abstract: outline, signal pins, supply pins on M9, obstructions on M1 to M8 with the
       reserved M7 channels left open. Committed under ``views/``.
   * - ``orpiment_gob.gds``
     - Layout of the block. The ring and accumulator macros have no layout in the kit, so their
       cells are empty.
   * - ``orpiment_gob_ss.lib``, ``orpiment_gob_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF. Committed under ``views/``.
   * - ``orpiment_gob_ss.sdc``, ``orpiment_gob_ff.sdc``
     - Integration constraints of the functional mode at each corner.
   * - ``orpiment_gob.v``
     - Routed netlist without physical-only cells (fillers and taps) or supply connections.
   * - ``orpiment_gob_physical.v``
     - Routed netlist with every cell and the supply connections.
   * - ``orpiment_gob_ss.spef``, ``orpiment_gob_ff.spef``
     - Parasitics of the final stage's extraction.

The views come from the routed and filled database, so the clock insertion in the models is the
routed block's. Each Liberty model was written in a session that had its own corner alone loaded, so that the
fast model does not take the slow clock-to-output times. The clock pins had no driving cell in
that session, so the arcs start at the pins and carry no driver's delay. The early delays of each
arc stand in a second timing group marked ``sdf_cond : "1'b1"``. A timer that reads both groups
takes the later for setup and the earlier for hold, which is what they are meant for.


Checks of the views
-------------------

``make check-view-timing`` times the ports of the block from each Liberty model, in a wrapper
with the integration constraints, and compares every port's setup and hold slack and the clock
insertion with the routed block's own timing on its parasitics. ``make check-view-lef`` holds the
abstract's outline, pins (names, directions, edges, layers and positions) and reserved tracks to
the final DEF, and checks that M1 to M7 are closed everywhere else. Each has a case target
(``check-view-timing-case``, ``check-view-lef-case``) that shows it failing on a bad view.

The abstract check passed on this layout. Its 513 signal pins, its two supply pins, the outline
and the 1,079 reserved tracks agree with the final DEF.

The timing check fails where a model reads more than 1 ps better than the block. A model that
reads better could hide a miss at the top level, and interpolation in its tables explains no more
than a few tenths of a picosecond. A model that reads worse only costs the top level some margin,
so the check does not fail on it. Instead it lists every port that reads more than 5 ps worse as a
finding.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - West inputs and output
     - -4.5
     - +0.1
     - -0.3
     - +0.1
   * - East inputs
     - -9.5
     - -21.4
     - -3.4
     - -3.6
   * - East outputs
     - -0.5
     - -0.4
     - -0.3
     - -0.2
   * - APB inputs
     - -11.2
     - -5.6
     - -5.1
     - -2.4
   * - APB outputs
     - -10.7
     - -17.0
     - -4.9
     - -10.3
   * - Test ports (no paths in functional mode)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Clock insertion, ``clk`` and ``pclk``
     - 0.0
     - -0.1
     - 0.0
     - 0.0
   * - ``rst_n``
     - +202.4
     - 0.0
     - +117.7
     - 0.0
   * - ``presetn``
     - +67.9
     - 0.0
     - +37.2
     - 0.0

The table gives the model's slack less the block's, in ps, for the worst port of each group. For
the clock insertion, the setup columns give the most and the hold columns the least insertion.

The timing check passed on this layout and listed 36 findings, 29 at SS and 7 at FF. All of them
are on the APB ports and on ``m_beam_tready``. The next table groups them by cause and gives the
worst difference of each group, in ps, at each corner. A difference of 5 ps or less is not a
finding, but it is given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 24 8 9 9 50

   * - Ports
     - Check
     - SS
     - FF
     - Cause
   * - ``apb_paddr[11:2]``, ``apb_prdata[1:0]``
     - setup
     - -11.2
     - -5.1
     - The combinational arcs already hold part of the block's 5% derates, about 10 ps on a path
       of about 390 ps, and a top level that derates every cell derates them in full again.
   * - ``apb_prdata[0]``, ``apb_prdata[12:8]``
     - hold
     - -17.0
     - -10.3
     - Not settled. The models' early arcs from ``pclk`` to these outputs are 17 to 18 ps
       shorter at SS than the block's shortest paths, with the top level's derates and without
       them. The clock-to-output arcs of the east edge agree within 0.5 ps.
   * - ``m_beam_tready``
     - hold
     - -21.4
     - -3.6
     - Not settled. The SS model asks about 133 ps of hold for a rising input, where the block's
       worst path needs about 110 ps. The top level's derates move the model's reading by 0.1 ps
       only.
   * - ``m_beam_tready``
     - setup
     - -9.5
     - -3.4
     - Not settled.
   * - ``apb_paddr[11:4]``, ``apb_pwrite``
     - hold
     - -5.6
     - -2.4
     - Not settled. These hold constraints do not move with the top level's derates either, as
       on ``m_beam_tready``.

Every finding costs margin only. With the models at the top level, ``m_beam_tready`` keeps 60 ps of
hold at SS and 29 ps at FF, and the APB outputs keep at least 44 ps.


Limits of the views
-------------------

The reset pins are the one place where a model reads better than the block. Their bound is a
``set_max_delay -ignore_clock_latency``, which a Liberty arc cannot carry, so the model counts the
block's clock insertion as credit (202 ps on ``rst_n`` at SS). The check prints these two ports
but does not hold them to its limits. At the top level, a reset path into the block must be bounded
to the period less the block's most insertion, or be timed flat.

The combinational arcs, from ``apb_paddr`` to the APB outputs, already carry part of the block's
5% derates, and a top level that derates every cell derates them again. The models then read up
to 11 ps worse than the block on those paths, which have nearly 1.6 ns of slack. The hold findings
on ``m_beam_tready`` and on the APB ports have no known cause. They read worse than the block, so a
top level that closes hold on the models is safe, but it may add hold buffers that the block does
not need.

Both SPEF files are the same extraction. The kit's extraction rules hold a single model, so there
is no separate slow and fast extraction. The flow extracts with the kit's rules alone. Sign-off
extracts again with via resistances of its own, and the two extractions have not been compared
here.

The macros rest on the kit's typical views for timing, with 10% derates, and on given power
figures. Their LEF abstracts stand in for layout, so the GDS has empty macro cells, and checks of
the layout inside them were not run. The models cover the functional mode only, and the scan
ports have no arcs in them. Shift mode is covered by the budgets above.

The following were not run: the abstract in a top-level floorplan or route, the Liberty models in
a timer other than OpenSTA, and a flat timing of the block inside a top level.


Release 1.1
===========

Release 1.1 adds the rank-0 power to bits [123:102] of ``m_index_tdata`` (the document
Orpiment-GOB interface, section Rank-0 power). It is a functional ECO on release 1.0's layout,
and for the top level the block is the same hard macro. Outline, pins, pin order, reserved
tracks, supply pins and placement are unchanged, and the LEF abstract is byte for byte release
1.0's, so a floorplan or route made with release 1.0's abstract stands. The notes above hold for
release 1.1 but for the items below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``m_index_tdata[123:102]``
     - 0, driven from a tie cell
     - the rank-0 power, from 22 new flops of the gather's index register, each through a port
       buffer as every other output
   * - Liberty models
     - ``views/orpiment_gob_ss.lib``, ``views/orpiment_gob_ff.lib``
     - ``views/release-1.1/orpiment_gob_ss.lib``, ``views/release-1.1/orpiment_gob_ff.lib``, with
       clock-to-output arcs on the 22 bits
   * - scan chains
     - as in the table above
     - chain 11 holds 758 flops and chain 14 holds 748, 11,149 in all
   * - placed cells
     - 55,864
     - 55,998 (134 added, none moved)

The new bits leave 222 ps of setup at SS and 80 ps of hold at FF against the east edge's port
budget, less than the other index bits (249 ps on ``m_index_tdata[101]``), because their flops sit
about 60 um from the pins. Latency, skew and clock slew changed by less than 0.2 ps, and port
skew in functional mode at SS rose from 11.4 to 12.8 ps, set by a new index flop. Release 1.1's
figures come from ``make signoff RECORD=1`` of commit 0681a87, whose sign-off configuration is
``signoff/orpiment_gob_eco.toml``. The GDS, netlists, SPEF and integration constraints of
release 1.1 are built by ``make eco-views`` into ``build/eco/flow/views``.


Release 2.0
===========

Release 2.0 is the compact derivative of release 1.1: the same function, ports, clocks, modes,
budgets and constraints, laid out again in an outline 22.7% smaller (the document Orpiment-GOB
specification, section Compact derivative floorplan). For the top level it is a different hard
macro. Its abstract, Liberty models and integration constraints replace release 1.1's, and a
floorplan made for release 1.x must be changed where the table below says so. The notes above
hold for release 2.0 but for these items.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - Outline (die)
     - 207.144 x 139.860 um, 28,971 um\ :sup:`2`
     - 172.908 x 129.600 um, 22,409 um\ :sup:`2`
   * - Core inside the outline
     - 202.824 x 135.540 um
     - 168.588 x 125.280 um, 2.16 um from each edge
   * - West pins (IQ, M4)
     - y = 20.460 to 51.660 um
     - y = 10.236 to 41.436 um: the same order and spacing, 10.224 um lower
   * - East pins (beam and index, M4)
     - y = 5.100 to 81.324 um
     - the same places
   * - South pins (APB, clocks, resets, test, M5)
     - x = 5.100 to 201.804 um
     - x = 5.004 to 167.868 um: the same order, places scaled by 0.835 and kept at least
       0.096 um apart
   * - Supply pins (M9 straps)
     - 41 VDD and 40 VSS, every 4.992 um
     - 34 of each, every 4.992 um
   * - Reserved M7 tracks
     - 1,079 of 3,237
     - 901 of 2,702, x = 0.016 + 0.192 k um, one closed for a stretch by a supply stack
   * - Drop inside the block, worst rail
     - 1.72% (12.0 mV) on VSS
     - 1.81% (12.7 mV) on VSS, at a bank's clock buffer; 1.43% on VDD
   * - Liberty models
     - ``views/release-1.1/``
     - ``views/release-2.0/orpiment_gob_ss.lib`` and ``orpiment_gob_ff.lib``
   * - LEF abstract
     - ``views/orpiment_gob.lef``
     - ``views/release-2.0/orpiment_gob.lef``
   * - Hold at FF left to the top level
     - +10.4 ps
     - +10.7 ps

The pins keep their edges and their order along each edge, so the top level's routes to the FFT,
the packer and the register port keep their topology. The FFT abuts the west edge, so its facing
IQ pins must move down by 10.224 um to meet the block's, which now end below the ring macros of
the lower core. The east pins are where they were, measured from the block's south edge. The
south pins move with the narrower edge.

The block's drop and the top level's still add up to the chip's budget, and the block leaves
1.19% (about 8.3 mV) of its 3% share. The drop is an estimate for the same reason as release
1.x's.

The clock insertion changed with the new tree. The top level balances against these values
instead of those of the table in Clocks above:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, least
     - Insertion, most
     - Mean arrival
   * - ``clk``
     - SS
     - 163.0 ps
     - 211.8 ps
     - 186.5 ps
   * - ``clk``
     - FF
     - 103.0 ps
     - 133.8 ps
     - 115.7 ps
   * - ``pclk``
     - SS
     - 41.0 ps
     - 55.2 ps
     - 49.7 ps
   * - ``pclk``
     - FF
     - 25.3 ps
     - 33.0 ps
     - 29.8 ps

The FFT's and the packer's registers that talk to the block should therefore be clocked about 187
ps (SS) after the edge reaches ``clk``, 13 ps earlier than for release 1.x. Inside the block,
sign-off read a register skew of 31 ps and a port-register skew of 10 ps in functional mode at SS.

Release 2.0's figures come from ``make signoff RECORD=1`` of commit 9796f63 in a clean clone,
whose derivative layout equals that of commit 2e26284 (run record Compact closure), and the
insertion delays from the models that ``make compact-views`` wrote there. That target builds the GDS,
netlists, SPEF and integration constraints into ``build/compact/flow/views``. Its sign-off
configuration is ``signoff/orpiment_gob_compact.toml``.


Release 2.1
===========

Release 2.1 is release 2.0 with spare cells built in, as the base for changes made in metal alone
after the masks (the document Orpiment-GOB specification, section Spare cells). The function,
ports, outline, pins and pin order are release 2.0's, and its LEF abstract is byte for byte release
2.0's, so nothing changes at the chip top's pins, floorplan or routes. Its Liberty models and
integration constraints replace release 2.0's, because the layout was built again.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - Outline, pins, supply pins, reserved M7 tracks
     - as in the section Release 2.0
     - the same
   * - LEF abstract
     - ``views/release-2.0/orpiment_gob.lef``
     - ``views/release-2.1/orpiment_gob.lef``, the same bytes
   * - Liberty models
     - ``views/release-2.0/``
     - ``views/release-2.1/orpiment_gob_ss.lib`` and ``orpiment_gob_ff.lib``
   * - ``clk`` insertion at SS, least and most, and mean arrival
     - 163.0, 211.8 ps, 186.5 ps
     - 160.0, 200.9 ps, 178.2 ps
   * - ``clk`` insertion at FF, least and most, and mean arrival
     - 103.0, 133.8 ps, 115.7 ps
     - 97.8, 125.5 ps, 108.6 ps
   * - ``pclk`` insertion at SS, least and most, and mean arrival
     - 41.0, 55.2 ps, 49.7 ps
     - 62.8, 74.1 ps, 69.0 ps
   * - ``pclk`` insertion at FF, least and most, and mean arrival
     - 25.3, 33.0 ps, 29.8 ps
     - 37.7, 44.6 ps, 41.9 ps
   * - Drop inside the block, worst rail
     - 1.81% on VSS
     - 1.77% (12.4 mV) on VSS, at a bank's clock buffer; 1.43% on VDD
   * - Hold at FF left to the top level
     - +10.7 ps
     - +10.7 ps

The registers of the FFT and the packer that talk to the block should be clocked about 178 ps (SS)
after the edge reaches ``clk``, 8 ps earlier than for release 2.0. The ``pclk`` tree is 19 ps
later than release 2.0's at SS, since it now also clocks the eight ``pclk`` spare flops, which
the 4 ns APB port budgets absorb.

Release 2.1's figures come from ``make signoff RECORD=1`` of commit 6c6e690 in a clean clone, and
the insertion delays from the models that ``make spares-views`` wrote there, which equal those in
``views/release-2.1/``. That target builds the GDS, netlists, SPEF and integration constraints into
``build/spares/flow/views``. Its sign-off configuration is ``signoff/orpiment_gob_spares.toml``.

Spare cells
-----------

The block holds 1,545 spare cells, all LVT, in 73 clusters spread over the standard-cell rows and
four register groups:

.. list-table::
   :header-rows: 1

   * - Where
     - Cells in each
     - Clock of the flops
   * - 73 clusters, one every 15 um or closer, no standard cell more than 14.4 um from one
     - 4 INVx1, 2 BUFx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5, AO22x1, SDFHx1,
       TIELOx1, TIEHIx1
     - ``clk``
   * - group ``sorter``, on the sorter's power-field registers, about (168, 56) um
     - 24 SDFHx1, 24 INVx1, 24 BUFx2, 12 NOR2xp33, tie-low cells
     - ``clk``
   * - group ``gather``, on the gather's power-field registers, about (169, 52) um
     - 24 SDFHx1, 24 INVx1, 24 BUFx2, 12 NOR2xp33, tie-low cells
     - ``clk``
   * - group ``scheduler``, about (62, 6) um
     - 24 SDFHx1, 24 INVx1, 24 BUFx2, 12 NOR2xp33, tie-low cells
     - ``clk``
   * - group ``apb``, beside the APB registers, about (86, 4) um
     - 8 SDFHx1, 8 INVx1, 8 BUFx2, 4 NOR2xp33, tie-low cells
     - ``pclk``

A spare is named ``spare_GROUP_KIND_N``, where GROUP is ``cNN`` for a cluster. Its inputs are held
by the tie cells of its cluster or group, its output is open, and the spare flops are clocked by
the ungated tree of their clock and sit in the scan chains. ``make check-spares`` in release 2.1's
tree lists every spare with its place (``build/spares_check/cells.txt``). doc/spares.png shows
where they are.

Metal-only changes
------------------

A change to release 2.1 after its masks is asked for as a change to the RTL (a patch, as
release 1.1's in ``eco/``) or as a netlist patch. The block's team synthesizes the patched RTL,
takes the new cells as a patch against release 2.1's netlist, and maps each onto the nearest free
spare of its function within 25 um. A change that needs a function that no spare has, or more
spares of a kind than lie within reach, cannot be made in metal and is reported as such before any
layout work. Otherwise the mapped spares' inputs are cut from their tie nets and wired to the new
nets, a used spare flop's clock pin is moved onto the gated clock leaf of the register that it
extends, and only the changed nets are routed again, with every other wire held. The base layers,
the cell places and the fill stay as they are, and so does M1 but at the pins that the change
rewires, where the new vias land.

The change is delivered as a new GDS, whose base layers equal release 2.1's, with its netlist,
SPEF, Liberty models and integration constraints. The LEF abstract does not change, since no pin
moves. Its sign-off holds it to release 2.1's final layout with ``[frozen]`` keeping the base
layers, ports, pins, pin order, outline, and M1 on every net that it does not rewire, and with no
cell added or moved. The run record Spare ECO rehearsal describes a rehearsal of this flow on
release 2.1.

Release 2.2
===========

Release 2.2 is release 2.1 with the index beat's sequence number in bits [127:124] of
``m_index_tdata`` (the document Orpiment-GOB interface, section Sequence number). It is made in
metal alone on release 2.1's layout: the base layers, the cell places, the fill, the supply grid,
the pins, the pin order and the outline are release 2.1's, and its LEF abstract is byte for byte
release 2.1's. A production run that has release 2.1's base masks takes release 2.2 with new
masks for M2 to M7 and V1 to V6 only. The mask comparison (``make seq-masks``, run record Sequence
number in metal) finds every other layer equal to release 2.1's, M1 and the supply layers from V7
up included.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - Outline, pins, supply pins, reserved M7 tracks
     - as in the section Release 2.0
     - the same
   * - LEF abstract
     - ``views/release-2.1/orpiment_gob.lef``
     - ``views/release-2.2/orpiment_gob.lef``, the same bytes
   * - Liberty models
     - ``views/release-2.1/``
     - ``views/release-2.2/orpiment_gob_ss.lib`` and ``orpiment_gob_ff.lib``
   * - ``m_index_tdata[127:124]``
     - tied low, no timing arc
     - from registers on ``clk``, 322 to 366 ps after the ``clk`` pin at SS
   * - ``clk`` insertion at SS, least and most, and mean arrival
     - 160.0, 200.9 ps, 178.2 ps
     - 160.1, 200.9 ps, 178.2 ps
   * - ``clk`` insertion at FF, least and most, and mean arrival
     - 97.8, 125.5 ps, 108.6 ps
     - 98.1, 125.5 ps, 108.6 ps
   * - ``pclk`` insertion at SS and FF
     - as in the section Release 2.1
     - the same
   * - Drop inside the block, worst rail
     - 1.77% on VSS, 1.43% on VDD
     - 1.77% (12.4 mV) on VSS, 1.43% on VDD
   * - Hold at FF left to the top level
     - +10.7 ps
     - +10.7 ps

The four bits now toggle, once for each index beat, and their arcs fall under the east edge's
420 ps output budget like every other bit of the stream. A packer that read them as 0 must now
ignore them or check the count. Nothing else changes at the chip top: the other 124 bits, the
cycle of every beat, the beam stream, the APB registers and ``pclk`` are as in release 2.1.

Release 2.2's figures come from ``signoff run signoff/orpiment_gob_seq.toml --release`` at commit
a92cdd3, on the layout of ``make signoff RECORD=1`` of the same commit in a clean clone, and the insertion delays from the models that ``make seq-views`` wrote, which equal
those in ``views/release-2.2/``. ``make seq-views`` builds its GDS, netlists, SPEF
and integration constraints into ``build/seq/flow/views``, and ``make seq-copy-views`` first
compares the abstract with release 2.1's byte for byte. Its sign-off configuration is
``signoff/orpiment_gob_seq.toml``.

Spares left
-----------

Release 2.2 used 23 of release 2.1's 1,545 spares: four flops and four buffers of the gather's
register group (two buffers ahead of the scan inputs of two of the moved flops), 14 gates of
clusters c34, c35 and c40, and a buffer of cluster c40 as a hold buffer on a free flop's scan
input. The tie
cell of ``m_index_tdata[127:124]`` is left with no load. Every other spare is free and held to the
plan by the spare check, which reads the list of used spares (``build/seq/flow/used_spares.txt``).
A later change maps onto release 2.2's layout as it did onto release 2.1's, and the gather keeps
20 free flops of its group and 107 free ``clk`` spare flops within 25 um.
