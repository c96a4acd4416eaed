Static drop at the accumulator banks
====================================

The first whole sign-off run read a static drop of 5.81% on VDD and 6.71% on VSS, against 3%, in
both cases at an accumulator bank. Standard cells alone dropped at most 11 mV.

Sign-off charges each bank 7.85 mW (its Liberty power plus the 2 mW budget) and each ring macro
6.0 mW. A bank is 8.4 um wide and lay under one minimum-width M7 strap of each net, so its current
went down through three or four single-cut M4-to-M7 stacks (V4, V5 and V6, about 32 ohm each) at
about 1 mA each, and then along thin M7 to the M8 crossings every 10 um. We rebuilt the grid from
the pin stage in scratch runs and timed the drop with macro power alone to rank the fixes:

.. list-table::
   :header-rows: 1

   * - grid variant (macro power only, VDD)
     - drop
   * - as built
     - 5.75%
   * - M8 mesh at a 5 um pitch over the whole core
     - 4.0% (scaled)
   * - M7 straps at a 2.5 um pitch over the whole core
     - 2.3% (scaled)
   * - bank grid of M5 and M6 stripes at a 4 um pitch
     - 3.21%
   * - the same at 2 um
     - 1.68%
   * - the same at 1.2 um
     - 1.21%

Each bank now has a grid of its own: M5 and M6 stripes at a 1.2 um pitch, joined to its M4 pins
and to the M7 straps. The ring macros keep the plain M4-to-M7 stacks. With that alone, sign-off
read VDD 1.55% and VSS 2.76%: the worst VSS point had moved to two macro clock buffers in the top
row of the channel between banks 0 and 1, about 2.5 um along a thin M1 rail from the nearest stack.
The rails are now doubled on M2, as the stock grid of the kit does, with stacks from M2 to M7.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
   * - first whole sign-off
     - 5.81%
     - 6.71%
   * - bank grid at 2 um
     - 2.00%
     - 2.82%
   * - bank grid at 1.2 um
     - 1.55%
     - 2.76%
   * - bank grid at 1.2 um and M2 rails (whole sign-off run)
     - 1.48%
     - 1.79%

The drop is an estimate: the macros have only the kit's typical-only views, and sign-off takes
their power from Liberty and the budget of the statement of work.
