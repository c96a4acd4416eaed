Spare capacity probe
====================

The probe asks whether release 2.1's spares could take a change the size of release 1.1's near
its cone. ``make spare-probe`` runs the mapping step of the metal-only ECO flow on release 1.1's
patch (``build/eco/flow/patch.tcl``, 134 cells: 44 flops, 53 inverters, 23 NOR2 gates, one AOI22
and 13 cells of other functions) against release 2.1's final DEF, with every cell taken as new.
Release 2.1 already holds that change, so each new register is aimed at its namesake's place and
each gate at the mean place of the pins on its nets, the registers' included. Reach is 25 um,
measured as the Manhattan distance from that place to the spare's centre, since that is the wire a
metal-only change adds. A cell that finds no spare is listed as a finding, and the probe goes on.

First plan
----------

On the layout of the first plan (66 clusters with two inverters each, the sorter's and gather's
groups at the middle of their result and index registers, no buffers in the groups) 93 of the 134
cells found a spare:

.. code-block:: text

   kind     cells mapped  free  min um mean um  max um
   INV         53     38   212     0.7     8.8    24.9
   NOR2        23     23   172     0.6     8.6    16.1
   SDFH        44     31   146     6.8    16.9    24.5
   spare map: 93 of 134 new cells on spares, 48 findings

- 13 of the 22 ``index_power`` flops were aimed at about (170, 50) um and lay 25.0 to 29.1 um from
  the nearest free spare flop, the gather group's, whose centre stood 15 to 20 um north-west of
  them.
- 15 inverters that drive the index pins, aimed at about (170, 28) to (170, 39) um, lay 27.2 to
  29.9 um from a free inverter. The cluster grid's last column stood 11.1 um inside the east
  edge.
- Seven mapped flops found fewer than two free buffers within reach for their scan inputs,
  since the groups held none.
- 13 cells have functions that no spare kind has: three AND2, two AND3, one AND4, three OA22, two
  OR2 and two OR3.

Each finding pointed at the plan's sizing, which was changed as the record Spare cells describes:
the groups moved onto the registers of the power field and gained a buffer a bit, clusters got
four inverters, and the grid was centred in the core.

Plan sized again
----------------

On release 2.1 as built now (73 clusters), with the mapping's augmenting step, ``make
spare-probe`` reports:

.. code-block:: text

   kind     cells mapped  free  min um mean um  max um
   AND2         3      0     0       -       -       -
   AND3         2      0     0       -       -       -
   AND4         1      0     0       -       -       -
   AOI22        1      1    73    10.7    10.7    10.7
   INV         53     53   372     0.7    12.8    24.9
   NOR2        23     23   186     0.3     2.8     6.4
   OA22         3      0     0       -       -       -
   OR2          2      0     0       -       -       -
   OR3          2      0     0       -       -       -
   SDFH        44     44   153     0.4     4.5    13.8
   spare map: 121 of 134 new cells on spares, 13 findings

Every cell of a spare function is now within reach. The 44 flops lie at most 13.8 um from their
spares, and each takes a leaf of its register's clock gate (``u_sorter.u_result_gate`` or
``u_gather.u_index_gate``) within 11 um. The mapping first pairs cells and spares nearest first. On
this layout that left one inverter 25.6 um from a free spare, because a neighbour had taken the
one in reach although it had others, so an augmenting step now hands such spares on.

The 13 cells of other functions remain findings. A metal-only change can only build them from
spare functions (an AND2 as a NAND2 and an inverter, an AND3 as a NAND2, an inverter and a NOR2,
an OA22 as an OAI22 and an inverter), which the change's netlist must do before the mapping, since
the mapping takes cells one for one. Written so, the 13 cells become 31 spare gates (nine NAND2,
twelve inverters, seven NOR2 and three OAI22) near the scheduler, where they sit.

Synthesized onto the spare functions
------------------------------------

For release 2.2 the probe was run again the way a real change is made (``make spare-probe``):
``flow/spare_cone.py`` writes release 1.1's patch as a module, each cell from its Liberty function,
with the 33 existing nets that it reads as inputs, the 44 registers under their names and the 22
changed ports as outputs. Synthesis then maps it with only the spare functions allowed, as for
release 2.2's own logic, and ``flow/spare_patch.py`` binds the result to release 2.1's netlist. The
patch came out at 127 cells, 44 flops and 83 gates, and every one maps within 25 um:

.. code-block:: text

   kind     cells mapped  free  min um mean um  max um
   AO22         1      1    73     6.2     6.2     6.2
   INV         48     48   372     1.1    13.6    24.9
   NAND2        4      4   146     9.5    10.3    10.8
   NOR2        26     26   186     0.1     3.6     9.0
   OAI22        4      4    73     6.4    14.0    21.1
   SDFH        44     44   153     0.4     4.5    13.8

The 23 cells of the scheduler's side (the 13 of other functions and 10 of spare functions) became
17 spare gates, which lie at most 21.1 um from their aimed places, fewer than the 31 worked out by
hand for the 13 cells alone. Five inverters sit at 24.9 um, just inside the reach. A throwaway run of
5,000 random input vectors found no difference between the patch and its resynthesized form; that
comparison is not part of the target.

What the probe does not show
----------------------------

The probe maps cells only. It does not lay out or time the change: the rehearsal (record Spare ECO
rehearsal) does that for a small one. The aimed places come from release 2.1, which already holds
the change, so a change elsewhere meets only the clusters and groups near it. The whole cone is
synthesized again, not only the 13 cells, so the mapped patch is not the one release 1.1 laid out.
