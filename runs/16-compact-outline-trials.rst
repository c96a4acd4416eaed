Compact outline trials
======================

Release 2.0 lays out release 1.1's function at about 68% starting utilization. The outline sum
(specification, section Compact derivative floorplan) gives a core of 21,050 um2, and the aspect
was left to trials between the two bounds and the middle: 1.2, 1.35 and 1.5. Every trial is the
derivative's flow (``make compact-gds``) at four threads in a copy of the patched tree, with
``core_width_over_height`` edited in that copy's ``flow/compact.tcl`` before the outline was
fixed. The flow scripts are those of commit 2e26284, and the placement density was 0.78 in all
three. The macro rows, the pin step and every later stage are the same in all three.

Each trial was judged at global route from the worst paths by group (``make path-groups``), the
global router's congestion report and the layout picture, and then carried on to the final stage
to see that it routed.

.. list-table:: Outlines
   :header-rows: 1

   * - aspect
     - core (um)
     - die (um2)
     - strip below the ring
     - room beside the bank row
     - west pins (y, um)
   * - 1.20
     - 158.976 x 132.840
     - 22,398
     - 48.8 um
     - 5.3 um a side
     - 17.8 to 49.0
   * - 1.35
     - 168.588 x 125.280
     - 22,409
     - 41.3 um
     - 10.1 um a side
     - 10.2 to 41.4
   * - 1.50
     - 177.714 x 118.800
     - 22,412
     - 34.8 um
     - 14.7 um a side
     - 5.0 to 35.0 (packed closer)

At 1.5:1 the west pins no longer fit below the ring at release 1.x's spacing, and the pin step
packed the top 10 of them at the 0.096 um minimum.

.. list-table:: Flow figures by stage (setup at SS, hold at FF, in ps)
   :header-rows: 1

   * - stage
     - release 1.0
     - 1.20
     - 1.35
     - 1.50
   * - placement, setup
     - +28.0
     - +36.4
     - -16.2
     - +38.1
   * - clock tree, setup / hold
     - +39.7 / +2.7
     - +23.0 / +2.5
     - +31.8 / +2.9
     - +23.9 / +2.8
   * - clock tree, SLVT share
     - 21.2%
     - 23.9%
     - 21.6%
     - 19.7%
   * - clock tree, skew at SS (flow's report, macros included)
     - 66.0
     - 78.8
     - 76.2
     - 98.3
   * - global route, setup / hold
     - +40.9 / +0.6
     - +15.5 / -0.3
     - +44.1 / +3.6
     - +22.4 / -6.6
   * - global route, hold buffers
     - 3,498
     - 2,741
     - 3,697
     - 3,125
   * - global route, SLVT share
     - 23.5%
     - 25.5%
     - 23.0%
     - 19.5%
   * - global route, gcell edges over adjusted capacity (first / second route)
     - 
     - 2 / 2
     - 7 / 4
     - 5 / 8
   * - final stage, setup / hold
     - +45.1 / +12.1
     - +34.5 / +12.0
     - +52.0 / +12.1
     - +27.6 / +12.1
   * - final stage, placed cells, SLVT, utilization
     - 55,864, 23.5%, 56.4%
     - 55,607, 25.3%, 72.8%
     - 55,368, 23.0%, 72.6%
     - 54,054, 19.3%, 71.9%

No trial overflowed. The global router's congestion report lists 2, 4 and 8 gcells at capacity, all
with free tracks on another layer and all in the south-east quarter (x = 120 to 148 um, y = 20 to
56 um). Every trial
routed with the same 6 router markers as release 1.x's, where VSS supply vias meet the reserved M7
tracks' obstructions (the decks read the GDS clean there in release 1.x).

.. list-table:: Worst paths by group at global route (ps)
   :header-rows: 1

   * - group
     - 1.20 setup / hold
     - 1.35 setup / hold
     - 1.50 setup / hold
     - release 1.0 setup / hold
   * - register to register
     - +15.5 / +6.0
     - +44.1 / +9.0
     - +22.4 / +6.6
     - +40.9 / +7.6
   * - input to register
     - +122.2 / +4.0
     - +147.0 / +3.6
     - +116.9 / +3.3
     - +138.7 / +3.1
   * - register to output
     - +175.6 / +31.2
     - +151.8 / +38.0
     - +162.4 / +37.8
     - +170.7 / +32.4
   * - into the macros
     - +183.5 / -0.3
     - +186.0 / +6.4
     - +272.3 / -6.6
     - +234.0 / +0.6
   * - out of the macros
     - +595.5 / +155.5
     - +588.8 / +172.4
     - +577.7 / +142.9
     - +604.7 / +179.2
   * - clock-gate enables
     - +158.0 / +64.4
     - +165.8 / +63.0
     - +113.9 / +63.2
     - +182.7 / +62.0

The worst register path of the 1.2:1 trial runs from the row stage's ``input_tag[2]`` to
``row[2].even_real_q[15]``. The tag fans out to all four rows, and in the taller core the row stage
spreads north and south of the strip below the ring, so its wires are longer. The worst of the
1.5:1 trial is inside the column stage (``kx[1].ky[3].odd_real_q[0]`` to ``power_low_q[14]``):
the lower core squeezes the column stage and the power unit into a band of 97 um below the banks,
and the repairs spent the slack there. In every trial the worst hold path at global route ends on
a ring macro's write data (``u_ring.command_data`` to ``wd_in``), and at 1.2:1 and 1.5:1 it is
still short there (-0.3 and -6.6 ps) before the ECO stage repairs it.

In the pictures the ring's registers fill the two pin channels and the strip below the ring in all
three trials, and the row and column stages run east along the south half into the middle of the
block, below the banks, as in release 1.x. At 1.2:1 the logic east of the ring is squeezed into the
10 um beside the banks and the 104 um below them.

Decision
--------

The 1.35:1 outline gave the best register slack at global route (+44.1 ps, 3.2 ps better than
release 1.0 at the same stage) and at the final stage (+52.0 ps), an SLVT share of 23.0%, and
routed. The 1.2:1 trial crossed the 25% SLVT limit (25.3% at the final stage) and the 1.5:1 trial
kept 24 ps less setup slack. The outline was fixed at 1.35:1: a core of 168.588 by 125.280 um
and a die of 172.908 by 129.600 um (22,409 um2), in ``compact_core_width`` and
``compact_core_height``. The build of the fixed outline gave a final DEF equal to the 1.35 trial's.

What failed on the way
----------------------

- The derivative's first macro step stopped with a ring macro "not flush with the north edge": the
  macro's place on the M4 pitch was rounded down one pitch too far, since (core top - 84 um) / 0.048
  is a whole number that floating point put just below. The step now adds 1e-6 before rounding.
  Release 1.x's macro step has the same expression, but its outline does not meet the case.
- A build of the fixed outline was started at eight threads and stopped. Every trial and every
  build of record runs at the flow's default of four, so that the stages repeat exactly.

Not checked
-----------

The trials were not signed off; only the flow's own timer and the router read them. Hold at the
flow's final stage aims at 12 ps, and sign-off reads the chosen outline in record Compact closure.
