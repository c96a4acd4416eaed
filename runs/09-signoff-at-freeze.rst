Sign-off run at RTL freeze
==========================

After the outline was fixed and each scan output gated with scan_en and buffered, the layout of
commit 0413d58 went through the whole sign-off command with ``--record``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS orpiment_gob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two runs before it failed on what the last changes brought in. The run of commit 455d61c's first
flow failed electrical (``port_buffers``: 16 ports meet logic with no buffer or pad between), since
the new AND gate drove each scan_out port directly; a buffer now stands between them. The next
failed exceptions (``1 of 14 exceptions match no path in any mode: set_false_path at
constraints/func.sdc:16``): with scan_out constant in func, the false path to it had nothing left
to cover, and it was removed.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - setup slack, func SS
     - +71.9 ps
     - +39.6 ps
   * - hold slack, worst (FF)
     - +0.02 ps (shift)
     - +6.2 ps
   * - static drop
     - 6.71%
     - 1.75%
   * - placed cells, cell area
     - 59,116, 9,055 um2
     - 59,492, 9,061 um2
   * - utilization
     - 57.2%
     - 57.2%
   * - power at TT, of it macros
     - 83.8 mW, 55.5 mW
     - 83.4 mW, 55.5 mW

The setup slack fell by 32 ps between the two runs. The worst paths of the two runs were not
compared, so the cause is not known. The router's own timer read -6.9 ps on this layout, about
46 ps below sign-off.

A ``make signoff`` from a clean checkout of commit 37f1207 then rebuilt every stage and gave the
same figures, with the record check comparing them against runs/signoff.csv:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS orpiment_gob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on its final netlist: scan shift through all 16 chains, no unknown
control output after reset on the RTL and the netlist, idle power 6.4% and a third of groups 41.0%
of full load (28.74 mW of standard cells), 97.8% of flops gated, 20.9% SLVT.
