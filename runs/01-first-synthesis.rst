First full-size synthesis and the choice of LANES
=================================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) against the 941 ps clock,
with registers kept as written, first at LANES = 16 and then, in a scratch run, at LANES = 8.
The run used the flow's synthesis step on the RTL of commit 211c35f.

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
     - all cells
     - flops
     - clock gates
     - SLVT share
   * - 16
     - 47,706
     - 47,836
     - 11,014
     - 87
     - 17.7%
   * - 8
     - 36,980
     -
     -
     -
     -

Both counts lie below the plan's estimates (57,000 and 38,000). At 16 lanes the count is 4,300
cells short of the planned 52,000, and at 8 lanes it is 15,000 short, so 16 is nearer. It is also
the only setting that meets the throughput goal, since 8 lanes halve the rate to 33.2 M
subcarriers/s. LANES stays at 16. Nothing was added to reach a size.

Area by class at 16 lanes: flops 3,212 um2 (4,015 um2 once swapped to scan flops), clock gates
23 um2, buffers and ties 16 um2, other logic 3,878 um2, macros 6,554 um2. The design met the clock
by 12 ps on synthesis's own estimate. The Vt mix was SLVT 17.7%, RVT 43.8%, LVT 38.5%.

Not checked at this step: timing after placement, and the equivalence of the netlist.
