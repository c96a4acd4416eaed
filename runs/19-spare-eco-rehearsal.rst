Spare ECO rehearsal
===================

The metal-only ECO flow was rehearsed on release 2.1 with a change that keeps the function, so
that a whole sign-off run against release 2.1's synthesized netlist can judge it. The rehearsal
is not a release. ``make spare-gds`` builds it in ``build/spares_eco`` and ``make
spare-signoff`` judges it with ``signoff/orpiment_gob_rehearsal.toml``, whose ``[frozen]`` table
starts from release 2.1's final DEF and keeps the base layers, ports, pins, pin order, outline and
M1, with goals of no cell added and no cell moved.

Flow
----

``flow/spare_rehearsal.py`` picks the gated register of the gather whose fan-in cone has the most
gates of spare functions and writes it as a patch, in the form that release 1.1's patch has: the
register and its cone as new cells, and the old ones to be freed. ``flow/spare_map.py`` maps each
new cell onto the nearest free spare of its function within 25 um, the register onto a spare flop
of its own clock. ``flow/spare_eco.tcl`` then rewires a copy of release 2.1's database: the spares'
inputs leave their tie nets for the new nets, their outputs take the old cells' loads, the spare
flop's CLK moves from its ungated leaf onto a leaf of the register's clock gate, two spare buffers go
ahead of its scan input, and the old cells' inputs move onto the nearest spare tie nets, so that
they become spares. No cell is added, moved or removed, and the fill stays. Last, the freed
register and the spare flop that took it over exchange names, so that the RTL check and the
constraints find the register by its name.
``flow/spare_route.tcl`` routes only the changed nets in a scratch session read from that DEF, in
which every other signal net is made special with its wires as special wires, so that the router
takes them as fixed shapes. ``flow/spare_splice.py`` puts the new wires into the patched DEF, and
``flow/spare_compare.py`` compares every held net's wires, every cell and every supply wire with
release 2.1.

The change
----------

The script took ``u_gather.index_power[0]``, a bit of the index beat's power field on the gather's
index gate, with six gates in its cone:

.. code-block:: text

   eco__050382_  INVx1_ASAP7_75t_SL  (121.8 25.5)  spare_c20_invx1_1  6.0
   eco__051693_  INVx2_ASAP7_75t_SL  (87.2 12.4)  spare_apb_invx1_11  8.6
   eco__051811_  NOR2x1_ASAP7_75t_R  (156.4 38.7)  spare_c34_nor2xp33_9  5.8
   eco_hold20692  BUFx2_ASAP7_75t_R  (162.5 29.3)  spare_c35_bufx2_4  10.6
   eco_rebuffer1485  INVx1_ASAP7_75t_SL  (104.5 19.0)  spare_c19_invx1_0  3.7
   eco_rebuffer1488  BUFx4_ASAP7_75t_R  (139.1 32.1)  spare_c33_bufx2_5  2.8
   u_gather.index_power\[0\]$_DFF_P_  SDFHx1_ASAP7_75t_L  (165.5 25.0)  spare_c23_sdfhx1_14  8.3
   clocks: u_gather.index_power\[0\]$_DFF_P_  clknet_leaf_1__011933_  u_gather.u_index_gate.u_icg  29.6
   scan input buffers: spare_c23_bufx2_5 spare_c23_bufx2_4

Three old cells were freed (the register, the NOR2 and the hold buffer); the other four old gates
also drive logic outside the cone and stay in use. The layout step reported 7 cells on spares, 3
freed, 25 changed nets and 2 emptied nets removed, and the held-wire comparison:

.. code-block:: text

   cells                 206210 at the start, 206210 after, the same places and masters
   held nets             59645
   held nets unchanged   59645
   nets rerouted         25 (17 with other pins, 8 new)
   nets removed          2
   names exchanged       1

The router's scratch session took 12 s and left no violation on the changed nets. The final
check of the whole layout finds the same 6 markers as release 2.1. In the flow's own timer the
moved register meets setup by 253 ps into it and 262 ps from it to ``m_index_tdata[102]``, and
hold by 21.0 ps from it and 33.1 ps into its scan input at FF.

What failed on the way
----------------------

The first rehearsal ran on the first plan's layout, with ``u_gather.index_group[1]`` and a cone of
a NAND2 and a hold buffer.

- The first mapping put the ``clk`` register on a ``pclk`` spare, the nearest flop. The mapping
  now offers a register only the spare flops of its own clock.
- With the spare flop on the gate's leaf and nothing ahead of its scan input, shift hold at FF
  missed by 6.7 ps: the gated leaf is clocked about 34 ps after the ungated leaf of its scan
  predecessor. One spare buffer left +8.2 ps, under the 10 ps that the block keeps, and two left
  +18.1 ps, so the mapping puts two ahead of a moved flop's scan input unless its predecessor
  moves to the same gate. That finding is why each register group now has a buffer a bit.
- Editing the spares stopped on their dont_touch mark (ODB-0370). The layout step clears it while
  a pin moves and sets it again.
- The router's last check counted 52,606 violations on the held wires, because it reads them as
  separate special shapes. None touches a changed net, so the scratch step counts only those on the
  changed nets, and the whole layout is checked afterwards.
- The whole sign-off run failed ``frozen`` on ``layer/M1``: 15 changes, each a VIA12 new or gone on
  a changed net. Every cell pin is on M1, so each new connection lands a VIA12, whose M1
  enclosure (18 by 22 nm) is M1 of that net, and on many pins it reaches past the 18 nm pin bar. M1
  can therefore be held only outside the nets whose pins the change moves. The configuration
  lists those nets under ``except``, with that reason, and the check still holds every other net's
  M1 and VIA12 to release 2.1. It also failed ``record``, as a first run without ``--record`` does.

On release 2.1 as built now, a whole sign-off run with the names kept passed every check but
``rtl``, which found ``u_gather.index_power[0]`` and ``m_index_tdata[102]`` different from the
RTL and the spare flop without a partner: the check pairs registers by name, and the freed flop,
its D held low, still had the register's name. Equivalence with the synthesized netlist, which
pairs the flops by their logic, passed. With the names exchanged, ``signoff run --only frozen,rtl``
proved all 295 outputs and the registers equal to the RTL (831 of 34,969 points on random cycles,
as in release 2.1) and found no change on the base layers, but the figure ``cells_moved`` counts
the two exchanged names, 2 against the goal of 0, and ``frozen.except`` does not reach it. That
miss is listed in ``signoff/pending``. The whole run of ``make spare-signoff`` with ``--record``
then gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 418 s
   PASS  rtl          7 of 7 items passed, 1133 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail cells_moved: 2 (at most 0) [open: 2, the used spare flop and the freed register, ...]
   SIGNOFF OPEN orpiment_gob_rehearsal (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of release 2.1 and of the rehearsal
   :header-rows: 1

   * - figure
     - release 2.1
     - rehearsal
   * - setup, func SS
     - +58.5 ps
     - +58.5 ps
   * - hold, FF in both modes
     - +10.7 ps
     - +10.7 ps
   * - static drop, worst rail
     - 1.77%
     - 1.77%
   * - cells added, moved (by name), nets rerouted
     - 
     - 0, 2, 27
   * - frozen base layers, ports, pins, pin order, outline, M1 outside the rewired nets
     - 
     - 0 changes each

What the rehearsal did not prove
--------------------------------

- Seven cells moved. No gated register of the gather has a larger cone made only of spare
  functions, so a change of the size of release 1.1's was mapped (record Spare capacity probe)
  but not laid out.
- Changed ports, several registers at once and a change on ``pclk`` were not laid out.
- M1 is held only outside the changed nets: the new vias' M1 enclosures change the M1 mask at the
  rewired pins.
- The changed tie and clock nets are routed again whole, not trimmed, so the ungated leaf that the
  spare flop left and the gated leaf that it joined were rerouted in full.
- The router may stop on a pin it cannot reach. The step then fails, with no retry.
- The mapping is by distance alone, with no timing, and the two scan buffers rest on this
  rehearsal's hold figures.
- The freed old register keeps its gated clock, so it still costs a little clock power, and the
  free-spare test does not look at the clock.
