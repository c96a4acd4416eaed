Sustained workload rate with one buffer A
=========================================

The first integrated RTL (22:48 build) ran the testbench's workload (all groups enabled, source
always valid, sink always ready) at 65.92 subcarriers/us, below the goal of 66.0.

Every group lost 6 cycles: the interval before the tenth subcarrier of each group was 22 cycles
instead of 16. The sort of a group takes longer at full rate (108 cycles on average, 121 at worst)
than while pass 1 runs alone at start-up (70), so the lag of pass 2 behind pass 1 that forms at the
first group was a few cycles short of the sort time. At every group start pass 2 then waited about
5 cycles for its selection, and with one buffer A pass 1 cannot use those cycles.

The scheduler now waits 48 more cycles once pass 2 has had to wait for a selection. The lag then
grows to about 59 subcarriers, selections arrive about 59 cycles before they are needed, and no
transform cycle is lost. A second buffer A was not needed.

.. list-table::
   :header-rows: 1

   * - RTL
     - cycles per subcarrier
     - subcarriers/us
     - ring occupancy
   * - before
     - 16.12
     - 65.92
     -
   * - after (commit 211c35f)
     - 16.000
     - 66.42
     - 59 to 60 subcarriers

The cost is 48 cycles of extra latency per group at low input rates. The 48-cycle wait leaves about
three subcarrier periods of margin against the present sorter.
