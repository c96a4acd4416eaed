Runs
====

One row for each run that decided something. Timing is in ps: setup at SS in func, hold at FF
(the worst mode), as the row's source read it. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, area
     - record
   * - first full-size synthesis
     - 211c35f
     - synthesis
     - +12 (estimate)
     -
     -
     -
     -
     - 47,836 cells, 7,129 um2 of cells
     - First full-size synthesis and the choice of LANES
   * - first placement
     - 211c35f
     - placement
     - +20.3
     - 0
     - -37.8 before the tree
     -
     -
     - 52,085 cells, 53.3% utilization
     - First placement at the real clock
   * - clock tree, crosstalk counted twice (scratch)
     - work tree after 211c35f
     - clock tree
     - +1.2
     - 0
     - repaired, 10,979 buffers
     -
     -
     -
     - Hold buffers after the clock tree
   * - clock tree, crosstalk counted once (scratch)
     - work tree after 211c35f
     - clock tree
     - +17.4
     - 0
     - repaired, 4,854 buffers
     -
     -
     -
     - Hold buffers after the clock tree
   * - first routed layout, layout checks of sign-off
     - work tree after 05e93eb
     - routing
     - +59.9
     - 0
     - -5.9 (shift, scan inputs)
     - 0
     - 0
     - 58,168 cells, 56.9% utilization
     - First whole sign-off run
   * - first whole sign-off run
     - work tree after 05e93eb
     - sign-off
     - +71.9
     - 0
     - +0.02 (shift)
     - 0
     - 0
     - 59,116 cells, 9,055 um2, 57.2%
     - First whole sign-off run
   * - bank grid and M2 rails, whole sign-off run
     - work tree after 291d353
     - sign-off
     - +57.9
     - 0
     - +3.5
     - 0
     - 0
     - 58,118 cells, 8,981 um2, 56.95%
     - Static drop at the accumulator banks
   * - frozen outline, gated scan outputs, whole sign-off run
     - 0413d58
     - sign-off
     - +39.6
     - 0
     - +6.2
     - 0
     - 0
     - 59,492 cells, 9,061 um2, 57.2%
     - Sign-off run at RTL freeze
   * - clean rebuild, make signoff
     - 37f1207
     - sign-off, own checks
     - +39.6
     - 0
     - +6.2
     - 0
     - 0
     - 59,492 cells, 9,061 um2, 57.2%
     - Sign-off run at RTL freeze
   * - reset asserted at a clock edge, whole sign-off run
     - 2e15fa9
     - sign-off
     - +47.3
     - 0
     - +6.5
     - 0
     - 0
     - 60,309 cells, 9,168 um2, 57.6%
     - Reset assertion at a clock edge
   * - clean rebuild, make signoff
     - 3622702
     - sign-off, own checks
     - +47.3
     - 0
     - +6.5
     - 0
     - 0
     - 60,309 cells, 9,168 um2, 57.6%
     - Reset assertion at a clock edge
   * - balanced tree, chains after the tree, new placement aim (scratch, slack and clocks only)
     - work tree after da0783b
     - sign-off slack, clocks
     - +20.6
     - 0
     - +3.6
     - 0
     - not run
     - 3,643 hold buffers, skew 24.4 ps
     - Clock tree balance and scan chains after the tree
   * - ECO stage on the routed layout of da0783b (scratch, slack only)
     - work tree after da0783b
     - sign-off slack
     - +46.7
     - 0
     - +10.4
     - 0
     - not run
     - 8,686 hold buffers
     - Flow timing against sign-off, and the ECO stage
   * - closure, make signoff RECORD=1
     - 5e82a74
     - sign-off, own checks
     - +53.3
     - 0
     - +9.8
     - 0
     - 0
     - 55,848 cells, 8,814 um2, 56.3%
     - Closure at the fixed outline
   * - closure, ECO hold aim 12 ps, make signoff RECORD=1
     - 0a5336b
     - sign-off, own checks
     - +53.3
     - 0
     - +10.5
     - 0
     - 0
     - 55,864 cells, 8,815 um2, 56.4%
     - Closure at the fixed outline
   * - release 1.0, signoff run --release
     - 74adc01 (layout of 0a5336b)
     - sign-off
     - +53.3
     - 0
     - +10.5
     - 0
     - 0
     - 55,864 cells, 8,815 um2, 56.4%
     - Release 1.0
   * - release 1.0, make signoff from a fresh clone
     - e5d29c1
     - sign-off, own checks
     - +53.3
     - 0
     - +10.5
     - 0
     - 0
     - 55,864 cells, 8,815 um2, 56.4%
     - Release 1.0
   * - release 1.1, functional ECO on release 1.0, first layout (scratch)
     - uncommitted
     - slack, frozen, equiv, clocks
     - +53.3
     - 0
     - +5.9
     - 0
     -
     - 55,998 cells
     - Release 1.1
   * - release 1.1, make signoff RECORD=1 from a clean clone, both releases
     - 0681a87
     - sign-off, own checks
     - +53.3
     - 0
     - +10.4
     - 0
     - 0
     - 55,998 cells, 8,837 um2, 56.4%
     - Release 1.1
   * - release 1.1, signoff run --release in the same clone
     - 0681a87
     - sign-off, record compared
     - +53.3
     - 0
     - +10.4
     - 0
     - 0
     - 55,998 cells, 8,837 um2, 56.4%
     - Release 1.1
   * - release 2.0 outline trial at 1.2:1 (scratch)
     - work tree before 2e26284
     - global route, then final stage
     - +15.5 (global route), +34.5 (final)
     - 0
     - -0.3 (global route), +12.0 (final)
     - 0
     -
     - 55,607 cells, 25.3% SLVT, 72.8%
     - Compact outline trials
   * - release 2.0 outline trial at 1.35:1 (scratch)
     - work tree before 2e26284
     - global route, then final stage
     - +44.1 (global route), +52.0 (final)
     - 0
     - +3.6 (global route), +12.1 (final)
     - 0
     -
     - 55,368 cells, 23.0% SLVT, 72.6%
     - Compact outline trials
   * - release 2.0 outline trial at 1.5:1 (scratch)
     - work tree before 2e26284
     - global route, then final stage
     - +22.4 (global route), +27.6 (final)
     - 0
     - -6.6 (global route), +12.1 (final)
     - 0
     -
     - 54,054 cells, 19.3% SLVT, 71.9%
     - Compact outline trials
   * - release 2.0 at the fixed outline, first whole sign-off (record missing)
     - 2e26284
     - sign-off, own checks
     - +56.4
     - 0
     - +10.7
     - 0
     - 0
     - 55,368 cells, 8,790 um2, 73.1%
     - Compact closure
   * - release 2.0, make signoff RECORD=1 from a clean clone, three releases
     - 9796f63
     - sign-off, own checks
     - +56.4
     - 0
     - +10.7
     - 0
     - 0
     - 55,368 cells, 8,790 um2, 73.1%
     - Compact closure
   * - release 2.0, signoff run --release in the same clone
     - 05960cc
     - sign-off, record compared
     - +56.4
     - 0
     - +10.7
     - 0
     - 0
     - 55,368 cells, 8,790 um2, 73.1%
     - Compact closure
   * - release 2.1, first plan, spare groups at their units' flops
     - 029ce93
     - final stage
     - +38.6
     - 0
     - +12.1
     - 0
     - 6 markers
     - 55,638 cells, 72.7%
     - Spare cells
   * - release 2.1, first plan, groups beside the result and index registers, whole sign-off
     - 1097205
     - sign-off, record missing
     - +45.8
     - 0
     - +11.5
     - 0
     - 0
     - 55,603 cells, 8,789 um2, 73.1%
     - Spare cells
   * - capacity probe on the first plan
     - layout 1097205, scripts 913a17a
     - mapping of release 1.1's 134 cells
     -
     -
     -
     -
     -
     - 93 of 134 cells on spares within 25 um
     - Spare capacity probe
   * - rehearsal on the first plan, whole sign-off
     - layout 1097205, scripts 913a17a
     - sign-off, frozen layer/M1 and record failed
     - +45.8
     - 0
     - +11.5
     - 0
     - 0
     - 0 cells added or moved, 17 nets rerouted
     - Spare ECO rehearsal
   * - release 2.1, plan sized again
     - 6c6e690
     - final stage
     - +53.4
     - 0
     - +12.0
     - 0
     - 6 markers
     - 56,424 cells, 73.1%
     - Spare cells
   * - capacity probe on the plan sized again, augmenting step
     - 780e3ff
     - mapping of release 1.1's 134 cells
     -
     -
     -
     -
     -
     - 121 of 134 cells on spares within 25 um; 13 of functions no spare has
     - Spare capacity probe
   * - release 2.1, make signoff RECORD=1 from a clean clone, four releases
     - 6c6e690
     - sign-off, own checks
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Spare cells
   * - release 2.1, signoff run --release in the same clone
     - b8bce34
     - sign-off, record compared
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Spare cells
   * - rehearsal on release 2.1, names exchanged, whole sign-off with the record
     - cbfa675
     - sign-off, open on the goal cells_moved
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 0 cells added, 2 moved by name, 27 nets rerouted
     - Spare ECO rehearsal
   * - capacity probe, release 1.1's patch synthesized onto the spare functions
     - 60c385e
     - mapping of release 1.1's patch
     -
     -
     -
     -
     -
     - 127 of 127 cells on spares within 25 um
     - Spare capacity probe
   * - release 2.2, first layout, reset inverter halfway to its loads
     - 60c385e
     - metal-only ECO, final netlist
     - +9.2 (flow)
     - 0
     - +12.0
     - 0
     - 6 markers
     - 18 cells on spares and 5 buffers, 38 nets rerouted
     - Sequence number in metal
   * - release 2.2, first layout, whole sign-off
     - 60c385e
     - sign-off, frozen except and record failed
     - +32.2
     - 0
     - +10.7
     - 0
     - 0
     - 0 cells added or moved, 38 nets rerouted
     - Sequence number in metal
   * - release 2.2, gates aimed by their new nets, whole sign-off
     - 7710e5b
     - sign-off, record failed
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 0 cells added or moved, 38 nets rerouted
     - Sequence number in metal
   * - release 2.2, make signoff RECORD=1 from a clean clone, five releases
     - b825bf2
     - sign-off, own checks
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Sequence number in metal
   * - release 2.2, signoff run --release on the same files
     - 4b9bdb6
     - sign-off, record compared
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Sequence number in metal
   * - release 2.2, testbench with racing applies, make signoff RECORD=1 from a clean clone
     - e91f602
     - sign-off, own checks
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Sequence number in metal
   * - release 2.2, signoff run --release in that clone
     - aff38b7
     - sign-off, record compared
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Sequence number in metal
   * - release 2.2 on the replaced machine, make signoff RECORD=1 from a clean clone
     - a92cdd3
     - sign-off, own checks, release checksums
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Sequence number in metal
   * - release 2.2 on the replaced machine, signoff run --release in that clone
     - a92cdd3
     - sign-off, record compared
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Sequence number in metal
   * - release 2.2's testbench at 0.941, 0.800 and 0.700 ns (make check-periods), as it was
     - 4c62513
     - RTL simulation, 34 of 36 runs (sequence fails at 0.800 and 0.700 ns)
     -
     -
     -
     -
     -
     -
     - Testbench at any period
   * - testbench placed from the transfer: every period, two more cycles of latency, bad patches
       at two periods, sign-off groups of the five configurations
     - d566081
     - RTL simulation, 36 of 36 and 24 of 24 runs
     -
     -
     -
     -
     -
     -
     - Testbench at any period
   * - testbench placed from the transfer, make signoff from a clean clone, five releases
     - d566081
     - sign-off, own checks, release checksums
     - +58.5
     - 0
     - +10.7
     - 0
     - 0
     - 56,424 cells, 8,894 um2, 73.6%
     - Testbench at any period
   * - power-up with short resets, random start state, five cases of 100 seeds
     - ea5e7a4
     - RTL simulation, 471 of 500 runs sent the empty beat, and the 29 others had a core reset
       shorter than three pclk periods
     -
     -
     -
     -
     -
     -
     - Power-up resets

Until the record Flow timing against sign-off, and the ECO stage, the router's own timer read
setup about 50 ps worse than sign-off on the routed layouts, and hold within about 1 ps. Since
then the final stage reads setup within 10 ps and hold within 2 ps of sign-off.
