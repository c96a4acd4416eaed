Power-up resets
===============

The documents asked only that ``presetn`` be held low for two ``pclk`` periods at power-up and let
the two resets come in any order. With a short core reset the block could then start with a random
configuration. This record gives the cause, the limit that now stands in the documents
Orpiment-GOB interface and Orpiment-GOB integration notes (both in section Resets), and the runs
that show it. No RTL, constraint or layout changed, so every release stands as signed off.

Cause
-----

The apply request and the holding register of the register block have no value at power-up. The
request is cleared by the register block's synchronous reset, which reaches it at the third
``pclk`` edge with ``presetn`` low (the synchronizer asserts at the second edge). The core's side
of the exchange starts with its acknowledge low and takes a request that is already high as a new
apply, which is what keeps the handshake from locking after a reset on either side. A core reset
that ends before that third ``pclk`` edge (it ends four ``clk`` edges after ``rst_n`` rises) can
therefore see a request that powered up high, copy the holding register, and run the next symbol
with groups that were never enabled and a random output shift.

We read this in the register block, the core side of the crossing and the reset synchronizer.
Holding ``rst_n`` low for three ``pclk`` periods covers the third edge at any phase of ``pclk``, and
the two ``clk`` flops of the request's synchronizer have long settled by the time the core's reset
ends. The four-state check already held ``rst_n`` for 40 ``clk`` cycles (about 38 ns) against
``presetn`` for three ``pclk`` periods at 10 ns, so it never met the case.

Runs
----

``make probe-power-up`` (commit ea5e7a4, in a clean clone and in the working tree, with equal
counts) runs the power-up case on the RTL with every register of the block from a random start
state, 100 seeds a case. Both pins fall just after time 0. ``clk`` runs at 941 ps and ``pclk`` at
20 ns with its first rising edge at 5 ns, so the third edge is at 45 ns. No APPLY is written, and
one symbol of 8 subcarriers starts at 300 ns with both sinks always ready. The expected output is
one empty index beat with ``m_index_tlast`` (``0x0000002000000000_0000000000000000``) and no beams.

.. code-block:: text

   short: rst_n released at 2.5 ns, presetn at 50 ns: 72 empty, 28 configured
   together: rst_n released at 40 ns, presetn at 40 ns: 99 empty, 1 configured
   limit: rst_n released at 60.2 ns, presetn at 40.2 ns: 100 empty, 0 configured
   limit_late: rst_n released at 60.2 ns, presetn at 50 ns: 100 empty, 0 configured
   long: rst_n released at 80 ns, presetn at 50 ns: 100 empty, 0 configured
   PASS probe-power-up: 100 seeds a case

A configured seed sends a full group in place of the empty beat, for example
``0x000000005ff94c43_111693056861d34e`` (group 0, no beat empty) and 64 beam beats.

.. list-table::
   :header-rows: 1

   * - Power-up
     - Seeds that sent only the empty beat
   * - ``rst_n`` released after three ``clk`` edges, ``presetn`` after 2.5 ``pclk`` periods
     - 72 of 100
   * - both released together after two ``pclk`` periods, as the documents allowed
     - 99 of 100
   * - ``rst_n`` held for three ``pclk`` periods or more, ``presetn`` for two to four
     - 300 of 300

The probe fails when a case that keeps the limit takes a configuration (run with the short case
listed among them, 20 seeds), when the short case never takes one (run with ``rst_n`` at 80 ns in
both lists), and when the simulator gives no verdict (run with a simulator command that exits 1).
All three failed as they should.

Notes
-----

- A first version of the case set the pins low at time 0 by their initial value. The simulator
  then saw no falling edge, so the synchronizers' asynchronous set did not act on a start value of
  0 and the reset came one edge late, which gave 1 configured seed in 50 with ``rst_n`` held for
  three periods. The pins now start high and fall at 10 ps, as a level-sensitive set would act in
  silicon.
- Beats offered before the core's reset has asserted come from the random start state (at 0.5
  and 1.4 ns in the first version of the case) and are not counted. A sink is expected to be in
  reset then as well.
- The seeds cover one phase of ``pclk`` against ``clk`` and one pair of clock periods. Other phases
  rest on the reading above.
- The case is not part of CI or ``make signoff``, and it runs on the repository's RTL, whose
  register block, crossing and reset synchronizers every release shares.
- The other changes of the same commit (``apb_prdata`` and ``apb_pslverr`` combinational in the
  access phase, the bounds on BUSY and on status events, and the rules left open) were read in the
  RTL and not simulated. The worst case of an event's path to STATUS read there is 9 ``pclk``
  periods plus about 70 ``clk`` cycles, against the stated bound of 10 periods plus 80 cycles.
