Sequence number in metal
========================

Release 2.2 puts a sequence number into bits [127:124] of every index beat, as a change in metal
alone on release 2.1 (the document Orpiment-GOB specification, section Sequence number). Its RTL,
model and testbench are patches in ``eco/seq`` on top of release 1.1's patched tree. ``make
seq-gds`` builds its layout in ``build/seq/flow`` from release 2.1's final database, and
``signoff/orpiment_gob_seq.toml`` judges it against release 2.1's final DEF. This record follows
the change from its patch to sign-off.

Patch
-----

The new tree was synthesized whole (``make seq-synth``), which gives the reference for
equivalence and the registers' names. The change's own logic, the module ``gob_index_sequence``,
was then synthesized alone with only the spare functions allowed and no tie cells (``make
seq-patch``):

.. code-block:: text

   kind     cells
   DFFHQN       4
   INV          5
   NAND2        5
   NOR2         1
   OAI22        2
   XOR2         1
   cells 18: 4 registers, 14 gates; 18 new nets, 1 boundary nets, 4 ports

``flow/spare_patch.py`` bound the module to release 2.1's netlist and named its boundary nets:

.. code-block:: text

   clk    clock leaves of u_gather.u_index_gate.u_icg
   reset  net1844  rebuffer1844/Y  input A of _050390_ (OR2x2_ASAP7_75t_SL) into
          u_gather.u_index_gate.u_icg/ENA, 7 buffers and inverters from u_core_reset.u_bypass, 2 inversions
   number[0..3] -> m_index_tdata[124..127], port buffers _082779_ to _082782_,
          whose A leaves _049214_ (TIELOx1_ASAP7_75t_L _082777_)

The reset is found by a query, not by name: the input of the gate ahead of the index gate's enable
whose driver chain of buffers and inverters reaches the reset synchronizer, with an even number of
inversions. It is taken as it stands, so the patch stops there and never reaches the
synchronizer's test bypass (review row S1). ``make check-spare-patch-cases`` shows the binding
stopping on a layout without such a chain and on one where it arrives inverted, synthesis stopping
on a constant output, and the binding stopping on an AND2. With DFFHQNx1 for the flops, the
patch has no scan pins and no tie cell (review row S3).

Mapping
-------

Each cell took the nearest free spare of its function within 25 um (``make seq-map``). The new
registers have no namesake in the layout, and their nets alone aimed them at the port buffers at
about (170, 7) um, 44 to 59 um from every leaf of the index gate, so they are aimed at the nearest
leaf instead and take their flops from the gather's register group only. Two leaves of
``u_gather.u_index_gate`` lie 1.5 to 3.0 um from the four flops. Two of the flops follow one that
moved onto the same gate in their scan chain and need no buffer, and the other two get two spare
buffers ahead of their scan input.

.. code-block:: text

   kind     cells mapped  free  min um mean um  max um
   INV          5      5   372     2.6     5.8    10.5
   NAND2        5      5   146     3.1     8.7    22.2
   NOR2         1      1   186     4.4     4.4     4.4
   OAI22        2      2    73     0.5     7.6    14.8
   SDFH         4      4   153     3.0     3.5     4.0
   XOR2         1      1    73     3.0     3.0     3.0

   number[0]  spare_gather_sdfhx1_21  clknet_leaf_1__011933_  scan buffers spare_gather_bufx2_19, _44
   number[1]  spare_gather_sdfhx1_42  clknet_leaf_2__011933_
   number[2]  spare_gather_sdfhx1_17  clknet_leaf_2__011933_  scan buffers spare_gather_bufx2_65, _40
   number[3]  spare_gather_sdfhx1_66  clknet_leaf_2__011933_

Timing before routing
---------------------

After the connections are made on a copy of the database, ``flow/spare_timing.tcl`` times every
path through a changed net at SS and FF in the functional and the shift mode, with release 2.1's
extraction for the held nets and the placer's estimate for the changed ones. It asks for a setup
slack of at least 0 and a hold slack of at least 12 ps, the flow's hold margin. One hold miss came
up: the gated leaves are clocked 19 to 25 ps before the ungated leaf of the moved flop's scan
successor at FF, the reverse of the rehearsal's case, so the free flop ``spare_c40_sdfhx1_14``
after it read 6.2 ps on its scan input. A spare buffer of the same cluster, 1.2 um away, went ahead
of that pin and left 21.3 ps.

.. code-block:: text

   worst: check, slack, net, endpoint
     hold func FF         12.6  clknet_leaf_60_clk  spare_gather_sdfhx1_10/SI
     hold shift FF        12.6  clknet_leaf_60_clk  spare_gather_sdfhx1_10/SI
     setup func SS        52.3  clknet_leaf_2__011933_  spare_gather_sdfhx1_42/D
     setup shift SS     5759.8  clknet_leaf_1__011933_  scan_out[14]
   hold buffers: round, load pin, slack before (ps), scene, spare, um from the pin
     1  spare_c40_sdfhx1_14/SI   6.2  func FF   spare_c40_bufx2_5  1.2

``make check-spare-timing-cases`` shows the step mending a hold margin raised to 20 ps on the
rehearsal with 11 spare buffers, and stopping when no free buffer lies within 5 um of a failing
pin.

The reset path
--------------

The first layout aimed every gate at the mean of all its nets. The reset inverter then sat halfway
between the reset net's BUFx4 at (69.6, 11.5) um and its four NAND2 loads on the east edge, in
cluster c20, and its INVx1 drove 55 um of wire:

.. code-block:: text

   rebuffer1844/Y (BUFx4_ASAP7_75t_R)           106.0   703.9
   spare_c20_invx1_0/Y (INVx1_ASAP7_75t_L)      122.7   826.6
   spare_c35_nand2xp5_7/Y (NAND2xp5_ASAP7_75t_L) 135.6  962.2
   ...
   spare_gather_sdfhx1_42/D                              1055.8   slack 9.2 (MET)

The gate reads an existing net whose own driver is stronger than any spare, so the mapping now
aims the gates by their new nets alone (``--aim-at-new-nets`` for release 2.2). The inverter moved
to cluster c40 beside its loads, the BUFx4 carries the reset the whole way, and the new paths left
the worst slack of the layout to release 2.1's own paths.

.. list-table:: The reset path, before and after
   :header-rows: 1

   * - figure
     - inverter in c20
     - inverter in c40
   * - setup at SS before routing, worst changed path
     - +16.3 ps
     - +52.3 ps
   * - setup at SS after routing, flow's timer
     - +9.2 ps
     - +53.4 ps (release 2.1's own worst)
   * - setup at SS, sign-off
     - +32.2 ps
     - +58.5 ps (release 2.1's own worst)
   * - hold at FF, flow's timer
     - +12.0 ps
     - +11.9 ps

Routing and held wires
----------------------

Only the changed nets were routed, with every other net held as special wires. The router left no
violation on them, and the check of the whole layout finds the same 6 markers as release 2.1. The
comparison with release 2.1's final DEF:

.. code-block:: text

   cells                 206210 at the start, 206210 after, the same places and masters
   held nets             59645
   held nets unchanged   59645
   nets rerouted         38 (19 with other pins, 19 new)
   nets removed          0
   names exchanged       0

The GDS comparison (``make seq-masks``) finds every base layer equal to release 2.1's and 12
layers changed, M2 to M7 and V1 to V6. M1 does not change in the GDS, because every new via's M1
enclosure falls inside an existing M1 shape of the merged cell layout, and V7, M8, V8 and M9 are
untouched:

.. code-block:: text

   layer      GDS     kind   shapes before  shapes after  XOR area (um2)  changed regions
   M2         20/0    metal  745936         746043        1.6642          194
   V1         21/0    metal  1745371        1745389       0.0486          150
   V2         25/0    metal  239923         239976        0.0859          265
   M3         30/0    metal  532531         532733        2.7904          189
   V3         35/0    metal  93810          93890         0.0708          164
   M4         40/0    metal  223436         223723        4.9642          137
   V4         45/0    metal  50111          50213         0.0772          134
   M5         50/0    metal  119448         119706        7.1467          86
   V5         55/0    metal  49052          49092         0.0384          50
   M6         60/0    metal  79564          79604         3.3340          32
   V6         65/0    metal  24143          24130         0.0174          17
   M7         70/0    metal  29427          29407         2.0762          8
   PASS: 46 layers in both files, 12 metal and via layers changed, 34 the same

The comparison fails on a copy of release 2.1 with one inverter moved by a site (on 14 base
layers) and on one without the M9 pin layer (``make check-seq-masks-case``).

Sign-off
--------

The first whole run, on the first layout, passed ``rtl`` and ``equiv`` with the four spare flops
under their own names: equivalence pairs the flops by their logic, and the RTL check found the new
registers too, since no flop of the layout holds their names. So the spares keep their names, and
the goals ``cells_added`` and ``cells_moved`` stand at 0 as they are. The same run failed
``frozen``: the configuration held M1 on every net but those that the change rewires, and one of
them, ``scan_wait_53650``, has no M1 change, because its new via lies inside the pin bar, so the
exception named no change. It is no longer listed. The run also failed ``record``, as a first run
without ``--record`` does.

The second whole run, on the layout with the inverter beside its loads, passed every check but
``record`` (``signoff run signoff/orpiment_gob_seq.toml`` at commit 7710e5b on the working build):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 412 s
           note: layer/M1: frozen.except allows 37 changes
   PASS  rtl          7 of 7 items passed, 1140 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL orpiment_gob_seq (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

.. list-table:: Sign-off figures of release 2.1 and release 2.2
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup, func SS
     - +58.5 ps
     - +58.5 ps
   * - hold, SS / TT / FF in both modes
     - +31.1 / +18.1 / +10.7 ps
     - +31.2 / +18.1 / +10.7 ps
   * - clock skew, latency at SS
     - 25.5 ps, 203 ps
     - 25.5 ps, 203 ps
   * - static drop, worst rail
     - 1.77%
     - 1.77%
   * - power at TT
     - 83.5 mW
     - 83.5 mW
   * - placed cells, cells added, moved, resized
     - 56,424
     - 56,424, 0, 0, 0
   * - nets rerouted
     -
     - 38
   * - synthesized cells (equivalence reference)
     - 44,837
     - 45,188

The own checks on the final netlist (``make seq-own-checks``) passed: 16 chains and 11,302 flops
shifted with the four moved flops in them, no unknown control output after reset, idle 7.8% and a
third of groups 42.0% of full load, 96.5% of flops gated, SLVT 20.4%, the views' timing and
abstract, the floorplan check, and the spare check with 23 used spares (4 flops on a gated leaf).

Testbench and the joined count
------------------------------

The testbench runs a second model where the specification leaves an outcome open, and joins the
two when the outputs have drained; since this release the join also copies the index beat count
(review row S2). The first sequence runs passed with and without that copy, since no outcome had
gone to a model whose count the join had changed. The sequence run now ends with 24 racing
applies of group 1 alone against all groups, on symbols of two groups, which give one index beat
under the first configuration and two under the second. The even steps let the symbol go 60
cycles after the apply is written, which the new configuration wins; the odd steps let it go 20
to 31 cycles after, around the apply's transfer to the core. A join marks a model whose count it
changed, and the run fails unless an outcome goes to such a model. The sign-off groups design,
bench, coverage and mutants of ``signoff/orpiment_gob_seq.toml`` at commit 968b21c, on the working
build:

.. code-block:: text

   sequence: outcomes left open by the specification went to model 0 13 times, model 1 1 times
   sequence: 3 outcomes went to a model whose beat count came from the other model
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed     (lines 684 of 684, branches 281 of 282)
   PASS  mutants      2 of 2 items passed     (29 of 30, control 19 of 20)

With the copy taken out of the join (bad patch ``seq_count_not_joined``), the same run fails
where the model with the copied count decides, on a number-only mismatch:

.. code-block:: text

   ERROR at 60214.120 ns (sequence): index beat 63: got group 1 number 2 power 114659 last [...],
         expected group 1 number 13 power 114659 last [...]

Only the release at 30 cycles (step 21) gave the old configuration; from 20 to 29 cycles no
outcome was open, and at 31 the new configuration won. A change of the apply's latency can move
that point, and the run then fails instead of passing unexercised.

Release runs
------------

``make signoff RECORD=1`` in a clean clone of commit b825bf2 rebuilt all five layouts from
synthesis, and release 2.2's synthesized netlist, final DEF, final netlist and GDS there equal those
of the working build above. Releases 1.0 to 2.1 equalled their checksums, and the mask comparison
passed as above. Every configuration gave SIGNOFF PASS, release 2.2's with 30 checks, and its own
checks and the cases of its new steps passed. On the working build, ``signoff run
signoff/orpiment_gob_seq.toml --record`` wrote release 2.2's rows of ``runs/signoff.csv``, and at
commit 4b9bdb6 ``signoff run signoff/orpiment_gob_seq.toml --release`` passed with 31 checks.

The testbench then gained its racing applies (section Testbench and the joined count above), and
both runs were made again. ``make signoff RECORD=1`` in a clean clone of commit e91f602 rebuilt the
five layouts, which equalled the release checksums of 1.0 to 2.2 (20 files), gave SIGNOFF PASS for
all five configurations and left ``runs/signoff.csv`` unchanged; its own checks and the cases of
the new steps passed. In that clone, at commit aff38b7, ``signoff run
signoff/orpiment_gob_seq.toml --release`` gave:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 367 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orpiment_gob_seq: 31 passed; not applicable: antenna, levels, faults

The machine was then replaced, and both runs were made again on the new one from a clean clone of
commit a92cdd3, which differs from e91f602 in documents alone. CI (``.ci/run``, 17 steps) passed
in 20 minutes. ``make signoff RECORD=1`` took 3 hours 6 minutes, gave SIGNOFF PASS for all five
configurations, passed every own check and the cases of the new steps, found releases 1.0 to 2.2
equal to their checksums (20 files) and left ``runs/signoff.csv`` unchanged, so the new machine
rebuilds every release byte for byte. In that clone, at the same commit, ``signoff run
signoff/orpiment_gob_seq.toml --release`` gave:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 484 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orpiment_gob_seq: 31 passed; not applicable: antenna, levels, faults

What was not checked
--------------------

- The timing step's estimate for the changed nets read 7 ps optimistic on the first layout's reset
  path, and it asks for no setup margin. Sign-off is the judge.
- The two buffers ahead of each moved flop's scan input follow the rehearsal's rule, which assumed
  gated leaves later than the ungated ones. Here they are earlier, so the buffers only cost shift
  setup, of which there is over 5 us.
- The used list of the spare check needs a layout of a change, so its bad input runs in ``make
  signoff``, not in CI.
