Compact closure
===============

The derivative at the fixed 1.35:1 outline (record Compact outline trials) closed without changes
to the flow. Its layout was built by ``make compact-gds`` from commit 2e26284 at four threads, and
its views by ``make compact-copy-views``. The whole sign-off command then ran on it with
``signoff/orpiment_gob_compact.toml``, without ``--record``.

First whole sign-off
--------------------

Every check passed but the record, which had no row for the derivative yet and is written by the
first run with ``--record``:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 371 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for orpiment_gob_compact: run once with --record, and commit it
   SIGNOFF FAIL orpiment_gob_compact (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check compares the ports and the order of the pins along each edge with release 1.1's
final layout, and found no change in either.

.. list-table:: Sign-off figures of release 1.1 and of the derivative
   :header-rows: 1

   * - figure
     - target
     - release 1.1
     - release 2.0
   * - die
     - at most 22,500 um2 (derivative)
     - 207.144 x 139.860 um, 28,971 um2
     - 172.908 x 129.600 um, 22,409 um2
   * - setup, func SS
     - met
     - +53.3 ps
     - +56.4 ps
   * - hold, FF in both modes
     - at least +10 ps
     - +10.4 ps
     - +10.7 ps
   * - hold, SS and TT
     - met
     - +29.3, +19.6 ps
     - +27.8, +17.4 ps
   * - clock skew, mean latency and slew at SS
     - skew at most 35 ps
     - 28.1 ps, 210 ps, 27.6 ps
     - 30.6 ps, 215 ps, 32.8 ps
   * - port skew (func SS, clk)
     -
     - 12.8 ps
     - 9.9 ps
   * - static drop, VSS and VDD
     - at most 3%
     - 1.72%, 1.48%
     - 1.81%, 1.43%
   * - power at TT, macros included
     -
     - 83.6 mW
     - 83.2 mW
   * - placed cells, cell area
     -
     - 55,998, 8,837 um2
     - 55,368, 8,790 um2
   * - utilization (cells and macros in the core)
     -
     - 56.4%
     - 73.1%
   * - wire length
     -
     - 345,725 um
     - 320,977 um

The shorter wires (7% less) gave back the setup that the denser placement cost.

.. list-table:: Worst paths by group at sign-off, func mode (ps)
   :header-rows: 1

   * - group
     - setup at SS
     - worst setup path
     - hold at FF
     - worst hold path
   * - register to register
     - +56.4
     - ``u_row_stage.butterfly[1].kx[1].beam_imag_q[1]`` to ``u_column_stage.kx[1].ky[1].odd_real_q[15]``
     - +11.0
     - ``u_sorter.g_entry[4].power_q[13]`` to ``u_gather.index_ranks[71]`` (SI)
   * - input to register
     - +157.2
     - ``m_beam_tready`` to ``u_gather.m_beam_tlast``
     - +12.5
     - ``apb_pwdata[28]`` to ``u_apb_regs.group_enable[28]``
   * - register to output
     - +198.9
     - ``u_gather.index_valid`` to ``m_index_tvalid``
     - +48.2
     - ``apb_psel`` to ``apb_pslverr``
   * - into the macros
     - +209.8
     - ``u_accumulator.g_hold.valid_q`` to bank 1 ``raddr_in[0]``
     - +10.7
     - ``u_ring.command_address[0]`` to ring macro 3 ``addr_in[0]``
   * - out of the macros
     - +591.4
     - ring macro 3 ``rd_out[83]`` to its ``data_q[83]``
     - +172.3
     - ring macro 2 ``rd_out[32]`` to its ``data_q[32]``
   * - clock-gate enables
     - +193.7
     - ``u_scheduler.index_pointer[0]`` to ``u_gather.u_next_gate`` ENA
     - +60.7
     - ``apb_pwrite`` to ``u_apb_regs.u_group_enable_gate`` ENA
   * - reset synchronizer bypass
     - +887.9
     - ``rst_n`` to ``u_core_reset.u_bypass``
     - none
     -

Clean run of all three layouts, commit 9796f63
----------------------------------------------

``make signoff RECORD=1`` in a clean clone of commit 9796f63 rebuilt the three layouts from
synthesis, at four threads, built their views, ran the three sign-off configurations with
``--record`` and the own checks on each final netlist, in 93 minutes. Release 1.0's and 1.1's
synthesized netlists, final DEFs and final netlists were byte for byte those of the landed
releases, and the derivative's were those of the working build above, so its figures are the
same.

.. code-block:: text

   SIGNOFF PASS orpiment_gob: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS orpiment_gob_eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       2 of 2 items passed, 423 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orpiment_gob_compact: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the derivative's final netlist: scan shift through 16 chains of 11,149
flops, four-state runs on RTL and netlist, idle 6.3% and a third of groups 41.0% of full load,
97.8% of flops gated, SLVT 23.0%, both view checks, and the floorplan check with 14 items.

Release run, commit 05960cc
---------------------------

The same clone, moved to commit 05960cc (which adds only the recorded figures and documents), ran
``signoff run signoff/orpiment_gob_compact.toml --release`` on the layout it had built: SIGNOFF
PASS with 31 checks, the record comparing all 22 of its items, as a release with nothing left
out.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orpiment_gob_compact: 31 passed; not applicable: antenna, levels, faults

Static drop
-----------

Sign-off charges the macros 55.5 mW (each macro's Liberty power and its given 3 or 2 mW). The worst
point on VSS is ``clkbuf_macro_610056``, the buffer that clocks bank 2's write port, at (142.83, 125.28) um in
the top row of the channel between banks 2 and 3, 12.7 mV (1.81%). The worst point on VDD is bank
1 itself at (127.69, 113.33) um, 10 mV (1.43%). Both are at the banks, as in release 1.x, and not
among the standard cells. The estimate of 2.2% had scaled the whole drop by the standard cells'
30% higher current per area, but the worst points are set by the banks and the buffers beside
them, whose current did not change, so the drop rose only 0.09 points.

Releases 1.0 and 1.1 after the change
-------------------------------------

The shared settings file gained the line that reads a derivative's settings, so every stage of
release 1.0 and 1.1 ran again. ``make gds`` and ``make eco-gds`` in a clean clone of commit
2e26284 gave release 1.0's and release 1.1's ``synth.v``, ``final.def`` and ``final.v`` byte for
byte equal to those of the landed releases (commit 277d0da).

Not checked
-----------

- The drop map was read at its worst points only. The macros have typical-only, abstract views, so
  their power, and with it the drop, is an estimate, as in release 1.x.
- DRC ran on 47 of the die's 234 windows, as the command draws them; 28,891 markers in ten rule
  classes that stock blocks also break are not judged.
- The RTL match rests on 20,000 random cycles for 835 of 34,922 compare points.
