Reset assertion at a clock edge
==============================

A second reading of the plan found that the reset synchronizers asserted their output as soon as
the pin fell (design review, row S2). That output is the synchronous reset of about 11,000 flops,
the enable of every clock gate and the gating of ``s_iq_tready``, ``m_beam_tvalid``,
``m_index_tvalid`` and ``apb_pready``, so a pin that fell shortly before an edge reached them
inside their setup windows. Timing never saw this, because the path from the pin is asynchronous.

The testbench now checks that every core output changes only at a rising ``clk`` edge and
``apb_pready`` only at a rising ``pclk`` edge, with the reset pins moved an eighth of a period or
more after an edge. On the RTL of commit 4772924, before the change, the resets and config runs
failed it at the first reset after start-up:

.. code-block:: text

   ERROR at 2413.313 ns (resets): core output changed 0.118 ns after a clk edge: s_iq_tready 0 m_beam_tvalid 0 m_index_tvalid 0
   ERROR at 22305.070 ns (config): apb_pready changed 1.700 ns after a pclk edge

Each reset synchronizer now has two plain flops after its two asynchronously set flops. The reset
asserts at the second edge after the pin falls and releases at the fourth after it rises, and
from the last flop on it is a timed register path. The two plain flops of each synchronizer stay
out of the scan chains (12 synchronizer flops left plain, 11,105 scan flops, as before). The
testbench follows the pins with the same latency, so its models reset at the edge at which the
design does. All ten runs pass, and so do the wrappers' unit testbench and the four-state run.

The same work added directed cases for the other rows of the second reading (S1, S3 to S5).
They passed on the design as it stood and were seen to fail on hand-made faults:

.. list-table::
   :header-rows: 1

   * - fault put into the RTL
     - run
     - first error
   * - the APB side's status acknowledge reset to 1
     - resets
     - STATUS after event sent during a register-block reset: sticky bits 00000000, expected
       00001000
   * - the core waits for the apply request to fall after its reset
     - config
     - STATUS.BUSY stays set
   * - no wait for the index beat before a group's first beam beat
     - short
     - 384 beam beats left while the index stream was stalled
   * - the accepted index beat counted one cycle earlier
     - short
     - beam beat of group 34 offered 3 cycles after its index beat was taken

The first of these is the mutant that the mutation check had left alive. It is now caught, and 3
mutants survive (28 of 30 and 19 of 20 caught).

The whole flow ran again from synthesis at commit 2e15fa9, and the sign-off command ran on its
layout with ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS orpiment_gob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run at RTL freeze
     - this run
   * - setup slack, func SS
     - +39.6 ps
     - +47.3 ps
   * - hold slack, SS, TT, FF
     - +20.8, +11.7, +6.2 ps
     - +22.8, +12.5, +6.5 ps
   * - hold buffers (flow count)
     - 6,024
     - 8,035
   * - placed cells, cell area
     - 59,492, 9,061 um2
     - 60,309, 9,168 um2
   * - utilization
     - 57.2%
     - 57.6%
   * - static drop
     - 1.75%
     - 1.79%
   * - power at TT
     - 83.4 mW
     - 83.6 mW
   * - clock latency (mean, SS), skew, port skew
     - 229 ps, 46 ps, 32 ps
     - 224 ps, 59 ps, 41 ps

A ``make signoff`` from a clean checkout of commit 3622702 rebuilt every stage with the same
flow figures (setup +1.1 ps and hold +7.6 ps by the router's timer, 8,035 hold buffers) and gave
SIGNOFF PASS with 29 checks, the record within its 2% among them. The own checks passed on its
final netlist: scan shift through all 16 chains, no unknown control output after reset, idle power
6.4% and a third of groups 41.2% of full load, 97.8% of flops gated, 19.4% SLVT.

Four flops changed the placement enough to give another clock tree. Its spread at FF after the
tree step was 120 to 203 ps, where the run at freeze had 118 to 174 ps, and hold repair added
about 2,000 more buffers. The late end of the tree is at ``u_ring.command_select[0]``. In the
final layout, 3,345 hold buffers drive a scan input, 1,448 a data input, 202 a macro input and
2,634 another hold buffer. The run at freeze was not counted the same way, and we did not look
further into why the tree came out longer, since every sign-off figure stayed within its limit.
