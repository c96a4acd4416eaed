Release 1.0
===========

Release 1.0 is the layout of commit 0a5336b (record Closure at the fixed outline) with the
hand-off views, the integration notes and the records that follow it.

The sign-off command ran with ``--release`` at commit 74adc01, on the build of that layout in the
clone where ``make signoff RECORD=1`` had run, and so with the recorded figures in place:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS orpiment_gob: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out. Not applicable were ``frozen``
(the configuration freezes no start database), ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block of ours) and ``faults`` (no project fault is listed).
Every figure equalled that of the recorded run: setup +53.3 ps at SS, hold +10.5 ps at FF, skew
28.1 ps, 55,864 placed cells, static drop 1.72%, 83.6 mW.

``make signoff`` then ran in a fresh clone of commit e5d29c1, whose flow inputs are those of
0a5336b, and rebuilt every stage from synthesis. Its final DEF and netlist are byte for byte
those of the recorded run (the GDS differs only in its header's date). The sign-off command gave
SIGNOFF PASS with 30 checks, the record among them, and every own check passed again on the final
netlist, including both view checks. Their bad inputs still fail: the timing check on a Liberty
whose ``s_iq_tvalid`` setup arc was cut by 10 ps (the model then reads 9.9 ps better than the
block), and the abstract check on a moved pin and on an obstructed reserved track.

What stays open in the release is listed in the release notes, section Release 1.0: three surviving
mutants, proved equivalent by our own check but counted by the sign-off command, an RTL match that
rests on random cycles for 829 of 34,790 compare points, DRC on the windows that the command draws,
macro figures that rest on typical-only abstract views, 10.5 ps of hold and 23.5% of SLVT against
their limits, timing models that read up to 21 ps worse than the block on a few ports, LANES = 8
not signed off, and the locked cell limit of twice the statement of work's estimate
(``signoff/pending``).
