First whole sign-off run
========================

The first routed layout (flow of the RTL at commit 05e93eb, the layout scripts of that session)
went through the whole sign-off command. It took 20 minutes at four threads.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 26 constant outputs not listed under [[allow]] what = "constant_output": m_index_tdata[102], ...
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.8067 % (at most 3), 40.6 mV at u_accumulator.g_bank[3].u_ram.u_macro (178.818, 123.6)
           fail drop/VSS: 6.7114 % (at most 3), 47 mV at u_accumulator.g_bank[1].u_ram.u_macro (150.098, 123.6)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL orpiment_gob (not signed off): 26 passed; failed: structure, ir, record

Every other check passed, among them slack in both modes at SS, TT and FF (setup +71.9 ps at SS in
func, the worst hold +0.02 ps at FF in shift), clocks, electrical, crossings, equivalence, the RTL
match, gate-level simulation, DRC (0 violations beyond the stock classes), LVS and routing (0
router violations).

The structure failures are the reserved upper bits of the index beat, which the interface fixes at
0, and the two byte-address bits of APB, which word registers ignore. Both are now listed under
[[allow]] with their reasons. The record error only says that runs/signoff.csv had no row yet.

The drop sits at the accumulator banks. A bank is 8.4 um wide and lies under a single M7 strap of
each net, so its supply (7.9 mW from Liberty and the 2 mW budget) came in through one strap's
single-cut stacks. The next run adds M5 and M6 stripes over each bank, joined to its M4 pins and to
the M7 straps, so that the current spreads over many stacks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +71.9 / +252.6 / +305.0 ps
   * - hold slack, func SS / TT / FF
     - +21.7 / +11.2 / +5.0 ps
   * - hold slack, shift SS / TT / FF
     - +8.3 / +4.8 / +0.02 ps
   * - placed cells, cell area, utilization
     - 59,116, 9,055 um2, 57.2%
   * - wire length, vias
     - 335,534 um, 546,224
   * - power (workload, TT), of it macros
     - 83.8 mW, 55.5 mW
   * - static drop VDD / VSS
     - 5.8% / 6.7%
   * - coverage, lines / branches
     - 100% / 99.6%
   * - mutants caught, all / control
     - 90% / 95%
