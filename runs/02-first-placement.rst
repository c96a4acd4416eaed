First placement at the real clock
=================================

The flow placed the full design (commit 211c35f RTL) in an outline computed from 52% starting
utilization at 1.5:1: core 204.444 by 136.620 um, die 208.764 by 140.940 um, 51.9% at the
floorplan. Scan flops were swapped in after the floorplan and stitched into 16 chains after a
first global placement (15 on clk of about 727 flops, one on pclk of 79).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS (estimated wires, ideal clocks)
     - +20.3 ps
   * - setup TNS at SS
     - 0
   * - hold WNS at FF, before the clock tree
     - -37.8 ps, 992 endpoints
   * - cells after placement
     - 52,085
   * - SLVT share
     - 17.7%
   * - utilization after placement
     - 53.3%

The placement meets the first placement's target, setup no worse than -47 ps (5% of the period),
with room to spare. The hold misses lie at the inputs of the ring macros (552), the accumulator banks (312) and the input ports
(128). They are left to the clock tree stage, where hold repair runs with the real clock arrivals.

The worst setup paths, with about 31 to 37 ps of slack, were:

- column stage: the 4-point sum, rounding and saturation in one cycle, 28 logic levels, almost all
  SLVT, with the saturation select fanning out to 13 loads;
- row stage: the tag bit that selects the twiddle, which needs about 165 ps of buffering before any
  logic;
- power unit: the square and the I^2 + Q^2 sum as a ripple of about ten full adders.

None needed an RTL change at this point. Per-row copies of the row stage's tag bit are the first
fix to make if the routed timing falls short there.
