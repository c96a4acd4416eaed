Closure at the fixed outline
============================

The locked limits now bound the die at 28,972 um2, the outline frozen at RTL freeze (207.144 by
139.860 um). This record covers the whole runs that closed the block at that outline with the
changes of the records Clock tree balance and scan chains after the tree, and Flow timing against
sign-off, and the ECO stage. Each run is ``make signoff RECORD=1`` in a clean clone, which builds
every stage from synthesis to GDS at four threads, builds the hand-off views, runs the whole
sign-off command with ``--record`` and then the project's own checks.

First run, commit 5e82a74
-------------------------

SIGNOFF PASS with 29 checks, setup +53.3 ps at SS, skew 28.1 ps, 3,570 hold buffers. Hold at FF
was +9.8 ps, on ``u_ring.command_select[1]`` to the ``ce_in`` pin of ring macro 1, in both modes.
The ECO stage had aimed at 11 ps and its own timer read that end 1.3 ps better than sign-off, so
the aim of 10 ps was missed by 0.16 ps. The ECO stage now aims at 12 ps. Every own check passed
on this run's final netlist.

Final run, commit 0a5336b
-------------------------

The flow is the same as in 5e82a74 but for the ECO's hold aim, and every stage up to the ECO gave
the same database. The stages were built by ``make gds`` in a clean clone of 05690a0, the commit
before 0a5336b, whose flow inputs are the same. The clone was then moved to 0a5336b, which adds
only the views made from that layout, and ``make signoff RECORD=1`` found every stage's inputs
unchanged. The ECO stage added 84 hold buffers in one round and routed 172 nets again.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   SIGNOFF PASS orpiment_gob: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - figure
     - aim
     - 2e15fa9 (before)
     - 0a5336b (after)
   * - setup, func SS
     - at least +37 ps
     - +47.3 ps
     - +53.3 ps
   * - hold, FF, func and shift
     - at least +10 ps
     - +6.5 ps
     - +10.5 ps
   * - hold, SS and TT
     -
     - +22.8, +12.5 ps
     - +29.3, +19.6 ps
   * - clock skew at SS
     - at most 35 ps
     - 59.2 ps
     - 28.1 ps
   * - port skew
     -
     - 41 ps (shift), 11 ps (func)
     - 16 ps (shift), 11 ps (func)
   * - mean clock latency at SS, clock slew
     -
     - 224 ps, 33.1 ps
     - 210 ps, 27.6 ps
   * - hold buffers (flow count)
     - fewer than 4,000
     - 8,035
     - 3,586
   * - placed cells, cell area
     -
     - 60,309, 9,168 um2
     - 55,864, 8,815 um2
   * - utilization (cells and macros in the core)
     -
     - 57.6%
     - 56.4%
   * - SLVT share (own check)
     - at most 25%
     - 19.4%
     - 23.5%
   * - die area
     - at most 28,972 um2
     - 28,971 um2
     - 28,971 um2
   * - static drop, VSS and VDD
     - at most 3%
     - 1.79% (12.6 mV)
     - 1.72% (12.0 mV), 1.48%
   * - power at TT, workload
     -
     - 83.6 mW
     - 83.6 mW
   * - DRC, LVS
     - clean
     - 0, pass
     - 0, pass

The final stage's own timer read +45.1 ps of setup and +12.1 ps of hold, within 8.2 and 1.6 ps of
sign-off. The setup difference is larger than on the layout of da0783b (3.3 ps), and we did not
look into its cause. It stays on the safe side, while hold reads 1.6 ps better in the flow, which
the ECO's aim of 12 ps covers.

.. list-table:: Worst paths by group at sign-off, func mode (``scripts/path_groups.py``)
   :header-rows: 1

   * - group
     - setup SS
     - worst setup path
     - hold FF
     - worst hold path
   * - register to register
     - +53.3 ps
     - ``u_column_stage.kx[1].ky[1].odd_imag_q[0]`` to ``gather_low_q[24]``
     - +11.3 ps
     - ``u_gather.g_rank[8].g_polarization[1].slot_q[7]`` to ``u_gather.holding[775]``
   * - input to register
     - +171.6 ps
     - ``m_beam_tready`` to ``u_gather.m_beam_tdata[30]``
     - +10.5 ps
     - ``s_iq_tdata[85]`` to ``u_iq_input.beat_data[85]``
   * - register to output
     - +214.3 ps
     - ``u_core_reset.assert_stage2`` to ``m_beam_tvalid``
     - +44.5 ps
     - ``apb_psel`` to ``apb_pslverr``
   * - into the macros
     - +244.8 ps
     - ``u_accumulator.g_hold.valid_q`` to bank 0 ``raddr_in[0]``
     - +11.5 ps
     - ``u_ring.command_data[10]`` to ring macro 1 ``wd_in[10]``
   * - out of the macros
     - +611.9 ps
     - ring macro 1 ``rd_out[66]`` to ``u_ring.g_macro[1].u_ram.data_q[66]``
     - +180.8 ps
     - ring macro 0 ``rd_out[79]`` to ``data_q[79]``
   * - clock-gate enables
     - +200.8 ps
     - ``s_iq_tvalid`` to ``u_iq_input.u_beat_gate.u_icg/ENA``
     - +59.8 ps
     - ``apb_pwrite`` to ``u_apb_regs.u_group_enable_gate.u_icg/ENA``

The layout of da0783b, which equals that of 2e15fa9, read by group before the changes
(sign-off with ``--only slack,clocks,electrical``):

.. list-table:: Worst paths by group before, func mode
   :header-rows: 1

   * - group
     - setup SS
     - hold FF
     - worst hold path
   * - register to register
     - +47.3 ps
     - +6.5 ps
     - ``u_iq_input.g_slot[0].slot_q[123]`` to ``u_ring.command_data[121]`` SI
   * - input to register
     - +117.1 ps
     - +8.6 ps
     - ``apb_pwdata[17]`` to ``u_apb_regs.group_enable[17]``
   * - register to output
     - +175.8 ps
     - +35.0 ps
     - ``apb_psel`` to ``apb_pslverr``
   * - into the macros
     - +324.6 ps
     - +14.8 ps
     - ``u_ring.command_data[20]`` to ring macro 1 ``wd_in[20]``
   * - out of the macros
     - +565.5 ps
     - +142.5 ps
     - bank 1 ``rdata_out[54]`` to ``data_q[54]``
   * - clock-gate enables
     - +182.1 ps
     - +56.5 ps
     - ``apb_pwrite`` to ``u_apb_regs.u_group_enable_gate.u_icg/ENA``

In shift mode the worst hold is the same +10.5 ps, on the same input path, and setup has at least
1.58 ns to spare (``apb_paddr`` to ``apb_pslverr``).

The own checks all passed on the final netlist: the scan shift through all 16 chains (14 of 736
flops and one of 726 on ``clk``, 75 on ``pclk``), the four-state runs on the RTL and the netlist,
idle power 6.1% and a third of groups 40.9% of full load, 97.8% of flops gated, 23.5% SLVT, and
both view checks. The timing-view check lists 36 port checks where a model reads more than 5 ps
worse than the block (up to 21.4 ps on the hold of ``m_beam_tready`` at SS), which the integration
notes give with what is known of their cause. None reads better than the block.

What stays open
---------------

- SLVT rose from 19.4% to 23.5% of cells, close to the 25% limit. The repairs now aim at a 40 ps
  setup margin as sign-off reads it instead of the old aim's factor, and part of that is paid in
  SLVT cells. We did not try to trade the margin against the share.
- The chip top should still keep a few ps of its own hold margin: flat timing at a top is often
  worse on hold than the block alone, and +10.5 ps is what the block leaves.
- The RTL match proves 10,292 of 11,121 registers' next states, and the rest rest on 64 random
  runs of 20,000 cycles.
- DRC ran the kit's deck on the windows that the command draws, with 30,377 markers of the rule
  classes that stock blocks also break left unjudged. The macros have no layout.
- Three mutants survive in the sign-off count, as before.
