Clock tree balance and scan chains after the tree
=================================================

The layout of commit 2e15fa9 passed sign-off with a clock skew of 59.2 ps at SS, a port skew of
40.9 ps, 8,035 hold buffers (13% of its 60,309 placed cells) and 6.5 ps of hold at FF. The same
layout was routed again at commit da0783b with identical figures, and the runs below start from
it. All timing figures of this record are from the sign-off command with ``--only
slack,clocks,electrical`` on each layout, unless a row says the flow.

Causes
------

We read the clock arrivals by subtree on the tree stage's database of da0783b (placement
parasitics) and on the routed layout with sign-off's parasitics.

- The tree builder itself reports 18.3 ps of skew. The spread comes after it, when the twelve
  macro clock pins are hung on the tree. Each macro gets a buffer beside its pin, fed from a
  register leaf's net, and that long feed wire slows everything under the net. The latest end,
  ``u_ring.command_select[0]``, sits below ``clkbuf_leaf_27``, whose net also feeds the buffer of a
  ring macro, and arrived at 175 ps at FF and 310 ps at SS. Its leaf ended 39 ps after the mean at
  sign-off.
- A few subtrees hang one buffer too deep. The sorter's queue gate drives its 24 flops directly
  but sits at the depth of a register, and arrived 22 to 27 ps late at FF. The accumulator's hold
  gate was 18 ps late.
- Gated and free leaves are otherwise balanced. 360 of the 370 leaves lay within 5 ps of the mean
  at FF, with four or five buffers before a gate and one or two after it against seven levels for
  a free leaf.
- The scan chains were stitched by location before the tree, so a shift path often ran from one
  leaf to a later-clocked one. The SDFHx1 scan input needs about 10 ps of hold and clock-to-QN is
  about 28 ps at FF, so a capture leaf a few ps later than the launch leaf needs a buffer. 3,345
  hold buffers ended on a scan input.

Changes
-------

After the macros are hung, a balance pass moves every clock gate, and then every leaf buffer,
whose registers arrive more than 14 ps from their clock's mean (late arrivals at SS) one buffer up
the tree, or puts a delay buffer in front of it when it is early. A move is kept only if it gains
half the limit and the register-weighted squared distance of all leaves from the mean falls. The
chains are stitched after the tree, walking the leaves from the latest to the earliest. Placement
keeps each scan input on its own flop's output until then, because the equivalence check rejects
an open input.

.. list-table:: Ideas tried at the tree stage
   :header-rows: 1

   * - idea
     - result
     - kept
   * - chains stitched after the tree, latest leaf first
     - hold buffers at the tree stage 5,578 to 2,873, chains of hold buffers ending on a scan input
       2,541 to 37
     - yes
   * - the router's tree repair command after the macros
     - changed no clock cell, skew 80 ps before and after (flow estimate)
     - no
   * - a skew limit of 20 ps
     - the builder's latency rose from 237-254 ps to 265-281 ps and the spread did not fall
     - no
   * - BUFx16f buffers, or a slew aim of 55 ps
     - latency 250-270 ps, or a late spread of 133 ps at SS after the macros
     - no
   * - macros hung 40 ps early
     - the trunk was loaded and the registers' mean rose by 140 ps at SS
     - no
   * - balance before the macros
     - no subtree to move, since the lateness comes with the macros
     - no
   * - balance after the macros, moves up only
     - FF arrivals 127-185 ps became 118-167 ps
     - in part
   * - and delay buffers for early subtrees
     - late spread at SS 56.5 to 20.5 ps on the same placement
     - yes
   * - a 4 ps limit without the guard
     - moves cascaded under the index gate, spread 84.6 ps
     - no
   * - balance on FF arrivals
     - skew 48.3 ps at sign-off, since a leaf 6 ps early at FF was 30 ps early at SS
     - no

Results
-------

.. list-table:: Sign-off figures, before and after (flow figures marked)
   :header-rows: 1

   * - figure
     - da0783b
     - balanced tree, margin 0
     - balanced tree, hold margin 12
   * - clock skew at SS
     - 59.2 ps
     - 24.4 ps
     - 24.2 ps
   * - port skew
     - 40.9 ps
     - 14.0 ps
     - 13.6 ps
   * - mean latency at SS
     - 223.6 ps
     - 215.4 ps
     - 214.6 ps
   * - setup, func SS
     - +47.3 ps
     - +20.6 ps
     - +18.8 ps
   * - hold, FF (func and shift)
     - +6.5 ps
     - +3.6 ps
     - +12.9 ps
   * - hold buffers (flow)
     - 8,035
     - 3,643
     - 4,786

The two right columns were run with the changed sign-off aim of placement (record Flow timing
against sign-off, and the ECO stage) and before the ECO stage existed. Setup fell there because the repairs no
longer read 42 ps of pessimism, not because of the tree. A control run with the old tree scripts
and the new aim also ended at +19.4 ps in the flow. Hold is now closed by the ECO stage, which
costs far fewer buffers than a larger margin at every stage. The whole flow with all changes and
its sign-off figures are in the record Closure at the fixed outline.

Chains of hold buffers by the pin they end on, on the final layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - scan input
     - D
     - macro
     - other
   * - da0783b
     - 3,345
     - 1,448
     - 174
     - 548
   * - old tree scripts, new aim
     - 3,661
     - 1,245
     - 175
     - 593
   * - balanced tree, chains after the tree
     - 112
     - 1,807
     - 167
     - 448

What limits it
--------------

Most hold buffers left end on D pins. The 128 data bits from ``s_iq_tdata`` have a minimum input
delay of 0 ps against the mean clock arrival. About 950 chains go into ``u_gather.holding``, whose
gate branches from the slot gates' launch registers at the tree's second level, so about 110 ps
of the clock path is not shared and the 5% derates cost about 11 ps on each such path. A tree that
clusters talking registers deeper would help, and the builder's own options did not lower the
latency. The leaf spread left at FF is about -5 to +10 ps, below one buffer step of 16 to 22 ps.

Not settled: the chains ending on D pins rose from 1,245 to about 1,830 between the control run
and the balanced tree. The placements differ, since placement no longer has chains, and we did
not find which change caused it.

The floorplan check now reads the tree stage's DEF, where the chains are, and passes there (12 of
12). On a placed DEF its scan-chain item fails, as it must, since no chain exists yet. The scan
shift check passed through all 16 chains (11,105 flops) on the balanced tree's final netlist.
