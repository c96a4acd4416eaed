Hold buffers after the clock tree
=================================

The first clock tree of the placed design (scratch run of the flow at 4 threads) was followed by
hold repair at FF that found 6,897 failing or marginal endpoints and added 10,979 buffers, 5.7% of
the area, and left setup at SS with only 1.2 ps.

The placement hook asked the router's timer to aim at sign-off with its default crosstalk
allowance (coupling 2). Sign-off times without crosstalk, so repair padded hold for coupling that no
check asks for. Most of the extra ends were scan paths (SI pins) and macro inputs.

The aim now counts coupling once, at the share the timer picks for the register files' slew
thresholds. Port buffers, which the aim drops where a port's driver and delay are given, are kept,
because sign-off wants a buffer at every switching port.

.. list-table::
   :header-rows: 1

   * - figure
     - coupling 2
     - coupling 1
   * - placement WNS at SS / hold at FF before the tree
     - +30.2 / -37.8 ps
     - +35.0 / -11.8 ps
   * - hold buffers after the tree (margin 5 ps)
     - 10,979
     - 4,854
   * - setup WNS at SS after repair
     - +1.2 ps
     - +17.4 ps

Not checked here: whether the timer with coupling 1 stays within a few ps of sign-off. The first
routed sign-off run read setup 47 ps better than the router's own figure.
