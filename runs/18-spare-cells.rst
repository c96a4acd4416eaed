Spare cells
===========

Release 2.1 is release 2.0's layout built again with spare cells for metal-only changes (the
document Orpiment-GOB specification, section Spare cells). The spare step runs in placement,
after global placement, with ``VARIANT="compact spares"``, and every other stage is the
derivative's. Each build below was made by ``make spares-gds`` at four threads.

First plan
----------

The first build set each register group at the middle of its unit's flops. That put the sorter's
group at (154, 92) um, in the middle of the sorter's 608 entry flops, while the registers that
release 1.1 widened (the sorter's ``sort_power`` and the gather's ``index_power``) lie on the east
edge at about (168, 52) to (168, 62) um, 38 um away. The groups were moved beside the sorter's
result registers (``u_sorter.sort_*``) and the gather's index registers (``u_gather.*index*``),
and the second build reported:

.. code-block:: text

   clusters 66 (64 on the 15 um grid, 2 in gaps over 15 um)
   group sorter     clk    60 cells at (158.3, 71.3), beside 119 flops of u_sorter.sort_*
   group gather     clk    60 cells at (155.9, 68.0), beside 322 flops of u_gather.*index*
   cells 1207, area 125.2 um2

That layout passed every check of a whole sign-off run but the record (setup +45.8 ps at SS, hold
+11.5 ps at FF, drop 1.78%), and every own check (idle 7.5%, a third 41.8%, gated 96.5%). The
spare check passed on it too.

Capacity
--------

The mapping step of the metal-only ECO flow, run on release 1.1's patch with its 134 cells taken as
new, then placed only 93 of them (record Spare capacity probe). 13 of the 44 flops of the power
field lay 25.0 to 29.1 um from the nearest free spare flop, since the groups stood 15 to 20 um
north-west of the field's registers, 15 inverters that drive the index pins lay 27.2 to 29.9 um
from a free inverter, and seven used flops found fewer than two free buffers in reach for their
scan inputs. The cluster grid started
half a pitch from the west and south core edges, so its last column stood 11.1 um from the east
edge, where the output registers are.

The plan was sized again:

- The sorter's and gather's groups are centred on the registers of the index beat's power field
  (``u_sorter.sort_power``, ``u_gather.index_power``), the registers that release 1.1's change
  widened.
- Each group bit has a buffer as well, because the mapping puts up to two spare buffers ahead of
  a used flop's scan input. The flop moves from the ungated tree onto its register's gated leaf,
  so it is clocked later than its predecessor in the chain.
- A cluster has four inverters instead of two. The scan flops have only QN, so inverters were 54 of
  the 90 gates of release 1.1's change.
- The grid is centred in the core, 12 columns by 9 rows, so the east edge is as well covered as
  the west.

The third build reported:

.. code-block:: text

   clusters 73 (58 on the 15 um grid, 15 in gaps over 15 um)
   group sorter     clk    84 cells at (167.9, 55.6), beside 22 flops of u_sorter.sort_power*
   group gather     clk    84 cells at (169.1, 52.3), beside 22 flops of u_gather.index_power*
   group scheduler  clk    84 cells at (62.2, 5.6), beside 182 flops of u_scheduler.*
   group apb        pclk   28 cells at (85.7, 4.1), beside 75 flops of u_apb_regs.*
   cells 1545, area 147.2 um2

and the same mapping placed 120 of the 134 cells. One inverter lies 25.6 um from the nearest free
inverter, and the 13 cells whose functions no spare has stay as they were (AND2, AND3, AND4, OR2,
OR3 and OA22).

.. list-table:: Flow figures at the final stage
   :header-rows: 1

   * - build
     - spare cells
     - setup SS
     - hold FF
     - hold buffers
     - SLVT
   * - release 2.0
     - 0
     - +52.0 ps
     - +12.1 ps
     - 3,865
     - 23.0%
   * - first plan (second build)
     - 1,207
     - +38.6 ps
     - +12.1 ps
     - 3,665
     - 17.6%
   * - plan sized again (third build)
     - 1,545
     - +53.4 ps
     - +12.0 ps
     - 2,850
     - 20.4%

The spares cost the flow no setup. The spread in setup, hold buffers and SLVT between the builds
comes from the repairs, which start from a different legal placement each time.

Sign-off
--------

``make signoff RECORD=1`` in a clean clone of commit 6c6e690 rebuilt all four layouts in 2 hours 8
minutes. Release 2.1's final DEF, netlist and GDS there equal the third build's byte for byte, and
releases 1.0, 1.1 and 2.0 equal the release checksums. Every configuration passed, release 2.1's
with 30 checks and the record written, and every own check passed on its final netlist, the spare
check among them. ``signoff run signoff/orpiment_gob_spares.toml --release`` in the same clone,
at commit b8bce34, then passed 31 checks, the record included (22 of 22 figures within 2%), as a
release with nothing open.

.. list-table:: Sign-off figures of release 2.0 and release 2.1
   :header-rows: 1

   * - figure
     - target
     - release 2.0
     - release 2.1
   * - setup, func SS
     - met
     - +56.4 ps
     - +58.5 ps
   * - hold, SS, TT and FF in both modes
     - FF at least +10 ps
     - +27.8, +17.4, +10.7 ps
     - +31.1, +18.1, +10.7 ps
   * - clock skew and mean latency at SS
     - skew at most 35 ps
     - 30.6 ps, 215 ps
     - 25.5 ps, 203 ps
   * - port skew, SS, func and shift
     -
     - 9.9, 15.6 ps
     - 9.5, 11.8 ps
   * - static drop, VSS and VDD
     - at most 3%
     - 1.81%, 1.43%
     - 1.77%, 1.43%
   * - power at TT
     -
     - 83.2 mW
     - 83.5 mW
   * - placed cells, routed utilization
     -
     - 55,368, 73.1%
     - 56,424, 73.6%
   * - SLVT share
     - at most 25%
     - 23.0%
     - 20.4%
   * - idle, a third of groups
     - at most 14%, 45%
     - 6.3%, 41.0%
     - 7.8%, 42.0%
   * - gated flops
     - at least 92%
     - 97.8%
     - 96.4% (10,916 of 11,318)
   * - scan flops shifted
     - every chain
     - 11,149
     - 11,302

The spare flops raise the idle share, since the 402 flops on ungated trees, 153 of them spares,
keep toggling their clock pins when every group is off. The ``pclk`` tree now also clocks eight
spare flops and is 19 ps later at SS, well inside the 4 ns APB budgets. The timing models read up
to 17.3 ps worse than the routed block on 53 port checks (the APB outputs' hold at SS the most),
and none reads better.

What was not checked
--------------------

The spares were not tried in use here: the rehearsal and the probe have records of their own. The
groups sit where release 1.1's change and the unit registers put them, so a change far from them
has only the clusters near it.
