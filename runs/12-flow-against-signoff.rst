Flow timing against sign-off, and the ECO stage
===============================================

On the routed layout of 2e15fa9 the flow's last timer read +1.1 ps of setup at SS, where
sign-off read +47.3 ps, and at RTL freeze -6.9 against +39.6 ps. Hold agreed within about 1 ps.
We timed the layout of da0783b, which is the same, in sessions of the router with one part of
its timing switched off at a time, and compared each with sign-off's reading (``--only
slack,electrical,parasitics``).

.. list-table:: Setup at SS and hold at FF of one layout, func mode (ps)
   :header-rows: 1

   * - timing of the layout
     - setup
     - hold
   * - final stage as committed (sign-off aim share 1.04 with stacking, flow's extraction)
     - +1.1
     - +7.6
   * - share 1, stacking still counted
     - +35.7
     - +7.6
   * - share 1, no stacking
     - +43.5
     - +7.6
   * - the same on sign-off's parasitics
     - +47.4
     - +6.5
   * - sign-off
     - +47.3
     - +6.5

The 46 ps split three ways. The aim that placement stores in the database puts a factor of 1.04
on late data (34.6 ps on the worst path), and its allowance for gates whose other inputs switch
too weighs on the full-adder chains of the power unit (7.8 ps). Sign-off reads the cells' tables
as they stand. On the worst path, from ``u_power.lane[15].magnitude_q[0]`` to ``power_q[16]``,
each FAx1 stage took 38.5 ps in the flow against 34.6 ps at sign-off, and the data path 899.6
against 851.8 ps. The remaining 3.9 ps are extraction. The flow's extraction gives 9.8% more
capacitance (54.0 against 49.2 pF over 64,753 nets) and 1.9% less resistance than sign-off's,
which also moves hold by about 1 ps. Derates, the macros' views and the per-corner reading of the
parasitics were the same in both.

.. list-table:: Paths where the two timers part, func mode (ps)
   :header-rows: 1

   * - path
     - flow
     - new aim
     - on sign-off's parasitics
     - sign-off
     - cause
   * - setup SS, ``u_power.lane[15].magnitude_q[0]`` to ``power_q[16]`` (worst)
     - +1.1
     - +43.5
     - +47.4
     - +47.3
     - aim, then extraction
   * - setup SS, ``m_beam_tready`` to ``u_gather.m_beam_tlast``
     - +102.7
     - +115.2
     - +117.8
     - +117.1
     - aim 12.5, extraction 2.6
   * - setup SS, ``u_core_reset.assert_stage2`` to ``m_index_tvalid``
     - +136.4
     - +149.5
     - +156.6
     - +175.8
     - aim, extraction, and 19 ps from the reference of the port budget
   * - hold FF, ``u_iq_input.g_slot[0].slot_q[123]`` to ``u_ring.command_data[121]`` SI
     - +7.7
     - +7.7
     - +6.5
     - +6.5
     - extraction
   * - hold FF, ``apb_psel`` to ``apb_pslverr``
     - +27.6
     - +27.6
     - +27.6
     - +35.0
     - reference of the port budget
   * - hold FF, ``u_column_stage.kx[1].ky[3].even_real_q[12]`` to ``gather_low_q[12]``
     - +95.8
     - +95.8
     - +94.4
     - +86.5
     - not settled

The placement aim is now share 1 without the stacking allowance, and the final stage sets the same
aim again, so that its figures read as sign-off's whatever the database carries. The setup margin
that we keep for the chip top is then an explicit repair margin (``SETUP_SLACK_MARGIN``).

Two differences stay. The router reads every output port about 30 ps worse at setup and 16 ps
worse at hold than sign-off, because it takes the early arrival of the port budget's reference
register where sign-off takes the late one, and the two timers pick different reference
registers. Sign-off has 175 ps of setup and 35 ps of hold left there. On a few cones of the column
stage the router reads hold 7.9 ps better than sign-off on the same parasitics. Its early path
takes other edges through an AO21 and an XOR2, and it warns that the FF view of the RVT XOR2 lacks
an arc that the linked cell has. Those ends have more than 80 ps of hold, and we did not settle
the cause.

What the changed aim gives back
-------------------------------

One whole flow of each aim, compared at the detailed-route stage before any ECO, with the old tree
scripts:

.. list-table::
   :header-rows: 1

   * - route stage
     - aim share 1.04 with stacking
     - share 1, no stacking, margin 0
   * - setup SS (flow)
     - +1.1 ps
     - +19.4 ps
   * - placed cells
     - 60,309
     - 59,104
   * - hold buffers
     - 8,035
     - 7,392
   * - logic cells
     - 49,496
     - 48,677
   * - SLVT cells
     - 11,674 (19.4%)
     - 12,110 (20.5%)
   * - setup SS at sign-off
     - +47.3 ps
     - +22.1 ps

Cells and hold buffers come back, SLVT did not, and the setup margin at sign-off fell to +22 ps,
which the repairs no longer overshoot. This is one run of each, and the tree changed between
them too (SS skew 112.5 against 76.9 ps in the tree stage's report), so run-to-run spread is in
these figures. With the balanced tree, a margin of 25 ps ended one whole flow at +17.2 ps in the
flow, since repair does not bring every path up to its margin, and a margin of 40 ps ended at
+45.1 ps with 23.5% SLVT. The flow keeps 40.

ECO stage
---------

``flow/eco.tcl`` reads the routed database with the SS, TT and FF views, extracts once (the kit
has one set of extraction rules, and sign-off's three parasitics files are one extraction too),
and reads the result at each corner. While hold at FF, with the scan paths freed, is under 11 ps
or a slew, capacitance or fanout limit is broken, it repairs, legalizes the new and resized cells
with every other cell locked, destroys the wires of every net whose pins changed, routes them
incrementally, and extracts again, for up to three rounds. It stops the flow if hold misses at
the end, setup turns into a miss, or a limit count rises, and it writes the database that the
final stage reads.

.. list-table:: ECO stage on the routed layout of da0783b (flow figures)
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold FF, func and scan paths freed
     - +7.6 ps
     - +11.0 ps
   * - setup SS (the old aim)
     - +1.1 ps
     - +0.7 ps
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - hold buffers
     - 8,035
     - 8,686
   * - nets routed again, rounds
     -
     - 1,332, 2
   * - sign-off hold FF, setup SS
     - +6.5, +47.3 ps
     - +10.4, +46.7 ps

The flow reads hold about 0.7 ps better than sign-off near the margin, so a target of 10 ps left
sign-off at +9.3 ps, and the stage aims at 11. Without ``-hold_missed_only`` the repair also pads
ends that already meet the margin: on one layout its first round took 1,476 buffers instead of
240, and a second round for one end at 9.7 ps took 1,122 more. The same option now limits the
repair after detailed routing, which had taken 519 buffers for 2 failing ends on one layout. On a
layout that needs nothing the stage passes the database through.

The hold stop was seen to fail once, on a copy of the functional constraints with 300 ps of hold
uncertainty: three rounds added 46,681 buffers and the stage stopped with ``hold at FF misses by
285.8 ps after the ECO``. Since release 1.1, ``make check-eco-stops-case`` keeps a bad input for
each stop and passes only when each ends on its own stop, on a copy of release 1.0's routed
layout: that SDC (``hold at FF misses by 288.9 ps after the ECO``), an edit ahead of the repair
that moves every SLVT cell to LVT (``setup at SS went from 45.1 to -140.6 ps in the ECO``), and one
that cuts the most loaded inverter with setup to spare to size x1 and keeps it there
(``slew_violations rose from 0 to 48 in the ECO``). A case that lets the hold repair break setup
was tried first and missed setup by 2 to 3 ps at best, too close to keep. No run met the router's
pin-access error on an ECO route, and this stage has no handling for it: a failed route fails the
stage. Release 1.1's layout ECO does handle it (record Release 1.1). Only slack, electrical and
parasitics were run at sign-off on the layouts of this record.
