Macro clock pins on the register tree
=====================================

The plan hangs the eight macros' clock pins on the register tree rather than on a macro tree of
their own. The flow disconnects them before clock tree synthesis and joins them afterwards. Three
ways of joining them were tried on the same placement.

.. list-table::
   :header-rows: 1

   * - join
     - macro clock against the registers at FF
     - hold at the macro inputs
   * - pin straight to the nearest register leaf net
     - late, with 25 fF at the end of up to 60 um of M4/M5
     - -108 ps at the ring inputs
   * - own buffer beside the pin, fed from the net above the nearest leaf
     - 30 to 45 ps late (57 ps at bank 3)
     - -30 to -60 ps, about 430 endpoints
   * - the same buffer, its input moved up the tree while the macro is later than the registers' mean early arrival
     - -12 to +16 ps of the mean
     - repaired with about five buffers an input

The third is kept. Clocking the macros 20 ps ahead of the mean, to ease their 50 ps hold, took
4,382 hold buffers against 3,923 for the balanced tree, so it was dropped.

The tree uses a BUFx12f root and tree buffers, clock wire RC of M5 and a skew bound of 40 ps. The
builder reported 230 to 245 ps of insertion on clk, 14.5 ps of its own skew and 37 to 45 ps of leaf
slew at SS. The clock gates were moved to the centroid of their registers before the tree (they had
been up to 135 um away); their enable paths kept 87 to 101 ps of slack after repair.
