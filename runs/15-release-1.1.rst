Release 1.1, the rank-0 power as a functional ECO
=================================================

Release 1.1 puts bits [21:0] of the rank-0 beam's accumulated power into bits [123:102] of every
index beat (the document Orpiment-GOB interface, section Rank-0 power). It is made as a change
after release: release 1.0's sources, flow and sign-off configuration stay as they are and still
rebuild release 1.0's layout, and release 1.1 is an ECO on that layout's final database.

How the ECO is built
--------------------

``make eco-tree`` copies the tree to ``build/eco/tree`` and applies the patches in ``eco/``: the
RTL (22 flops added to the sorter's result register and 22 to the gather's index register), the
model and the testbench. ``make eco-gds`` then runs these stages into ``build/eco/flow``:

#. Synthesis of the patched RTL with release 1.0's script and constraints.
#. ``flow/eco_patch.py`` compares that netlist with release 1.0's final netlist. The 44 registers
   that release 1.0 lacks are the new ones. Their D inputs are traced back to registers, ports
   and constants, and every gate found is taken. An output port whose cone ends on other
   registers than before has changed, and its driver is taken too. Registers match by name,
   gates and nets do not, so the patch names every new cell and net itself.
#. ``flow/functional_eco.tcl`` reads release 1.0's ``final.odb``, takes out the fillers, makes the
   new cells and nets and connects them to the existing registers. Each changed port keeps its
   port buffer, whose input moves from the tie cell to the new driver. The new cells are placed
   at the mean of the pins they join, with every start cell locked, and legalized. Each new flop
   gets a leaf of its register's gated clock. A leaf takes new flops, nearest first, until it
   clocks as many registers as the gate's largest leaf did before, and once every leaf is that
   full the least loaded one takes the next. The flops of each register form a run, latest leaf
   first, which goes into the nearest chain ahead of a scan flop whose clock comes no later than
   the run's end. Every
   net whose pins changed is routed, and a router stop on a pin without an access point
   (DRT-1231) removes that net's wires too and routes again.
#. ``flow/eco.tcl`` and ``flow/final.tcl``, unchanged from release 1.0: hold and limit repair on
   extracted parasitics at SS, TT and FF, then fill and the final views.

What changed in the layout
--------------------------

The patch has 134 cells: the 44 new flops (SDFHx1, the scan twin of what synthesis mapped), 22
inverters from the result register's D inputs to list entry 0's power flops, 22 NOR2 gates that
zero the field for an empty beat, 22 port inverters, and 24 gates that rebuild the empty flag
from the scheduler's descriptor entries. The last 24 duplicate logic that release 1.0 already
has, because the patch takes whole cones back to registers and does not match gates. The ECO
stage found hold at FF at +12.1 ps by its own reading and added no hold buffer. Every start cell
kept its place and master. The fillers are placed again by the final stage, and sign-off's
freeze found nothing among them to excuse.

The patch changed the pins of 194 nets: 134 new nets, 33 outputs of existing registers that the
cones read (22 of list entry 0's power and 11 of the scheduler), 10 clock leaves, 14 scan-enable
nets, the two scan nets at the insertion points and the tie net that the 22 port buffers left.
Sign-off counts 238 nets whose wires changed, so the router also moved the wires of 44
neighbouring nets while it cleaned up its spacing. The goal allows a quarter more than the 194,
242 nets.

.. list-table:: Clock leaves that took new flops
   :header-rows: 1

   * - clock gate
     - leaves
     - new flops by leaf
     - registers on those leaves after the ECO
   * - ``u_sorter.u_result_gate`` (result register)
     - 4, clocking 22 to 25 registers
     - 5, 5, 7, 5
     - 29 or 30
   * - ``u_gather.u_index_gate`` (index register)
     - 8, clocking 3 to 18 registers
     - 10 on a leaf of 3, and 1 to 3 on five leaves of 15 to 17
     - 13 and 18

The index register's leaf of 3 registers lies about 40 um south-west of the other index flops,
so the 10 new flops it took sit there, and the 24 empty-flag gates sit beside the scheduler's
descriptor entries near the south edge. The picture ``doc/eco.png`` (``make doc-eco-picture``)
shows where every new cell went.

The result register's four leaves were full from the start, so each took about a quarter of
the new flops and now clocks 5 to 7 more registers than before. The sorter's run of 22 went
into chain 11 ahead of ``u_gather.g_rank[7].g_polarization[1].slot_q[28]``, 26.9 um from the run's end, and the
gather's run into chain 14 ahead of ``u_gather.stage_data[25]``, 5.0 um away. For the gather's
run no nearby scan flop had the clocks asked for, and the nearest was taken. Chains 11 and 14
now hold 758 and 748 flops, the others 736 and the APB chain 75.

Timing
------

.. list-table:: Worst paths by group at sign-off, func mode (``scripts/path_groups.py``)
   :header-rows: 1

   * - group
     - setup at SS, 1.0
     - setup at SS, 1.1
     - hold at FF, 1.0
     - hold at FF, 1.1
   * - register to register
     - +53.3
     - +53.3
     - +11.3
     - +11.2
   * - input to register
     - +171.6
     - +170.7
     - +10.5
     - +10.4
   * - register to output
     - +214.3
     - +214.2
     - +44.5
     - +44.5
   * - into the macros
     - +244.8
     - +244.8
     - +11.5
     - +11.5
   * - out of the macros
     - +611.9
     - +611.9
     - +180.8
     - +180.8
   * - clock-gate enables
     - +200.8
     - +178.2
     - +59.8
     - +59.8

The worst paths of each group are the same as in release 1.0 but for the clock-gate enables,
where ``u_scheduler.index_pointer[2]`` to the enable of the gather's ``u_next_gate`` went from
+229.3 to +178.2 ps: the pointer's output now also drives the duplicated empty-flag gates near
the south edge. Input hold moved by 0.1 ps because the port budgets count from the mean clock
arrival, which the 44 flops shifted.

.. list-table:: The new paths at sign-off, func mode (shift reads the same hold)
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at FF
   * - sorter's list to the result register's new flops
     - +719 ps
     - +25.1 ps
   * - empty flag and result register to the index register's new flops
     - +412 ps
     - +20.0 ps
   * - new index flops to ``m_index_tdata[123:102]``
     - +222.5 ps
     - +80.5 ps
   * - scan shift into, through and out of the new runs
     -
     - +16.8 ps

The port paths have less setup than ``m_index_tdata[101]`` (+249.5 ps), because the new flops sit
about 60 um from their ports at the south end of the east edge. The budget is 420 ps of the
941 ps period.

Sign-off
--------

``make signoff RECORD=1`` ran in a clean clone of 0681a87. It rebuilt release 1.0 from synthesis
and the ECO from release 1.0's final database, built both releases' views, and ran the whole
sign-off command and the own checks on each, in 54 minutes at four threads. Release 1.0 gave
SIGNOFF PASS with 29 checks and the figures of its release, and release 1.1:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 394 s
   PASS  clocks       16 of 16 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 851 s
   PASS  drc          3 of 3 items passed, 868 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orpiment_gob_eco: 30 passed; not applicable: antenna, levels, faults, record

Both final DEFs and netlists are byte for byte those built in the working checkout, where the
record's other figures were read.

``signoff run signoff/orpiment_gob_eco.toml --release`` then ran in the same clone, with the
recorded figures in place, and gave SIGNOFF PASS with 31 checks, the record among them (22 of 22
figures within their bounds), marked as a release with no check left out.

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS orpiment_gob_eco: 31 passed; not applicable: antenna, levels, faults

.. list-table:: Release 1.1's targets
   :header-rows: 1

   * - figure
     - goal
     - release 1.1
   * - start cells moved
     - 0
     - 0
   * - cells added, hold buffers included
     - fewer than 300
     - 134
   * - nets rerouted
     - at most 242
     - 238
   * - setup, func SS
     - at least +37 ps
     - +53.3 ps
   * - hold, FF, func and shift
     - at least +10 ps
     - +10.4 ps

The abstract that ``make views`` builds from the ECO's layout is byte for byte release 1.0's,
and the Liberty files carry clock-to-output arcs on ``m_index_tdata[123:102]``. Every own check
passed on the ECO's final netlist: scan shift through 16 chains of 11,149 flops, four-state runs
on the patched RTL and the netlist, idle power 6.1% and a third of groups 40.9% of full load,
97.8% of flops gated, 23.4% SLVT, and both view checks.

What failed on the way
----------------------

The first layout named the new cells with plain brackets, where the database keeps the
brackets of escaped names as ``\[`` and ``\]``. The DEF then named them differently from the
extraction, sign-off read 42 new nets without parasitics (STA-1650), and hold on the scan path
out of ``u_gather.index_power[10]`` read +5.9 ps, against +21.8 ps in the flow. The patch now
writes names as the database keeps them. The same layout hung each flop on the nearest leaf,
which put 19 of the index register's 22 on one leaf of 37 registers, 6 ps later than its
neighbour, and its runs followed placement order, from an early leaf to a late one. The leaf
limit and the run order came from that. The first configuration excused fillers from the
placement freeze, which sign-off rejected as matching no change.

What went unchecked
-------------------

- The router never stopped on a pin without an access point in these runs. That branch ran only
  under ``make check-eco-pin-access-case``, whose hook makes the router stop once, and with a
  router that stops every time the stage fails on its third attempt.
- The limit of 242 rerouted nets rests on this layout's count of neighbours; there is no
  derivation of how far the router's cleanup may spread.
- The 24 duplicated empty-flag gates could have been the existing ones, which a gate match would
  find; the patch does not try.
