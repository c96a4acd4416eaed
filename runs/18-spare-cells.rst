Spare cells
===========

Release 2.1 is release 2.0's layout built again with spare cells for metal-only changes (the
document Orpiment-GOB specification, section Spare cells). The spare step runs in placement,
after global placement, with ``VARIANT="compact spares"``, and every other stage is the
derivative's. Release 2.1 was built by ``make spares-gds`` at four threads, its views by ``make
spares-copy-views``, and the whole sign-off command then ran on it with
``signoff/orpiment_gob_spares.toml``, without ``--record``.

Spare step
----------

The first build set each register group at the middle of its unit's flops. That put the sorter's
group at (154, 92) um, in the middle of the sorter's 608 entry flops, while the registers that
release 1.1 widened (the sorter's ``sort_power`` and the gather's ``index_power``) lie on the east
edge at about (168, 52) to (168, 62) um, 38 um away. A change of that kind would have found
neither group in reach. The groups were therefore moved beside the registers that a width change
extends, the sorter's result registers (``u_sorter.sort_*``, 119 flops) and the gather's index
registers (``u_gather.*index*``, 322 flops). The second build's step reported:

.. code-block:: text

   clusters 66 (64 on the 15 um grid, 2 in gaps over 15 um)
   group sorter     clk    60 cells at (158.3, 71.3), beside 119 flops of u_sorter.sort_*
   group gather     clk    60 cells at (155.9, 68.0), beside 322 flops of u_gather.*index*
   group scheduler  clk    60 cells at (62.2, 5.6), beside 182 flops of u_scheduler.*
   group apb        pclk   20 cells at (85.7, 4.1), beside 75 flops of u_apb_regs.*
   cells 1207, area 125.2 um2

Both builds reached the final stage with setup at +38.6 ps and hold at +12.1 ps in the flow's own
timer, and with 3,665 hold buffers, 200 fewer than release 2.0. The spare check (``make
check-spares``) on the final DEF of the second build:

.. code-block:: text

   PASS kinds: 1207 spare cells (planned 1207) in 66 clusters (planned 66) and 4 groups (planned 4)
   PASS clusters: cluster cells within 4.17 um of their centre (limit 7.5 um), group cells within 6.69 um of their centre (limit 10.0 um)
   PASS ties: 1876 inputs of 912 spare gates, 792 held high and 1084 low on 149 tie nets, 912 outputs open
   PASS spare flops: 146 spare flops, 138 on the ungated clk tree, 8 on the ungated pclk tree through 2 to 6 buffers, 146 with QN on the next scan input or a scan-out gate only
   PASS scan chains: 16 chains hold 11295 of 11295 scan flops, 146 of them spare, lengths 83 to 748
   PASS coverage: 54135 standard cells, the farthest 12.84 um from a cluster centre (limit 20.0 um)
   PASS reach: 13 units, spares within 25.0 um, spare flops in reach: u_sorter 90 on clk (at least 24), u_gather 104 on clk (at least 24), u_scheduler 33 on clk (at least 24), u_apb_regs 8 on pclk (at least 8)

Every spare kept its cell and its tie nets through repair, the clock tree, hold repair and the
ECO stage, and no spare gate output is loaded. ``make check-spares-case`` fails the check on a
spare input moved onto a functional net, on a spare QN wired to a D pin and on a lost cluster.

First whole sign-off
--------------------

Every check passed but the record, which has no row for release 2.1 until the first run with
``--record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 407 s
   PASS  clocks       16 of 16 items passed, 882 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL orpiment_gob_spares (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check found no change to the ports, pin shapes, pin order or outline against release
2.0's final layout, and the abstract that ``make spares-views`` writes is byte for byte release
2.0's.

.. list-table:: Sign-off figures of release 2.0 and release 2.1
   :header-rows: 1

   * - figure
     - target
     - release 2.0
     - release 2.1
   * - setup, func SS
     - met
     - +56.4 ps
     - +45.8 ps
   * - hold, FF in both modes
     - at least +10 ps
     - +10.7 ps
     - +11.5 ps
   * - hold, SS and TT
     - met
     - +27.8, +17.4 ps
     - +32.5, +19.3 ps
   * - clock skew and mean latency at SS
     - skew at most 35 ps
     - 30.6 ps, 215 ps
     - 32.0 ps, 201 ps
   * - port skew, SS, func and shift
     -
     - 9.9, 15.6 ps
     - 9.4, 19.1 ps
   * - static drop, VSS and VDD
     - at most 3%
     - 1.81%, 1.43%
     - 1.78%, 1.43%
   * - power at TT
     -
     - 83.2 mW
     - 82.8 mW
   * - placed cells, routed utilization
     -
     - 55,368, 73.1%
     - 55,603, 73.1%

Setup lost 10.6 ps against release 2.0 and stays 45.8 ps clear. The worst shift-mode port skew is
now a spare flop at the end of a chain (``spare_c11_sdfhx1_12``, 19 ps after the mean), which is
harmless at the 100 MHz shift clock. The latest clock sink in the flow's report is a spare flop
in the gap cluster at the north-east corner (241 ps at SS), which lies outside every register's
path.

What was not checked
--------------------

The spares were not tried in use by this run: the metal-only ECO flow and its rehearsal are
recorded in Spare ECO rehearsal, and the capacity against release 1.1's change in Spare capacity
probe. The groups sit where release 1.1's change and the unit registers put them, so a change far
from them has only the clusters' one flop each near it.
