=============
Release notes
=============

Orpiment-GOB has five releases, each a layout of the same block with its own sign-off
configuration in ``signoff/``. Release 1.0 is the block as first laid out. Release 1.1 adds the
rank-0 power to the index beat as a functional ECO on release 1.0's routed database, release 2.0
lays release 1.1 out again in a smaller die, release 2.1 adds spare cells to release 2.0, and
release 2.2 adds a sequence number as a change in metal alone on release 2.1's spares. ``make
signoff`` rebuilds every release and signs each one off again, so an older release stays signed
off while newer ones are made. The figures of each release against its targets are in the
README's table (section Targets and results).

A release counts as signed off only when the sign-off command ends in SIGNOFF PASS. In the tables
below, a run named "``make signoff RECORD=1``" rebuilt the layouts from synthesis in a clean clone
of the commit given, and "``--release``" is ``signoff run <configuration> --release`` on the build
of that run.


Testbench at any period
=======================

After release 2.2 the testbench was made to hold at any core clock period and with more latency
in the core, ahead of the faster speed grade, which runs release 2.2's testbench at 800 ps. No
RTL, model or layout changed, so every release keeps its layout, checksums and sign-off.

The racing applies of the config and sequence runs now let the held symbol start go a number of
core cycles from the transfer, the ``pclk`` edge that completes the CONTROL write, and model 0
takes the new configuration as the write begins. Each run halves its way to the first release
that takes the apply, releases around it, and fails unless symbols took both configurations. The
register-block and core resets during an apply and the register-block resets during a status
exchange print what they hit and fail when they hit nothing. On commit d566081:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-periods``, every run of release 2.2 at 0.941, 0.800 and 0.700 ns
     - 36 of 36 pass; workload 66.42, 78.12 and 89.29 subcarriers/us
   * - ``make check-latency-case``, two more cycles of core latency, at 0.941 and 0.800 ns
     - 24 of 24 pass; first index and beam beats two cycles later
   * - ``make check-eco-bench-cases``, ``make check-seq-bench-cases`` at 0.941 and 0.800 ns
     - every bad patch fails with its own message
   * - sign-off groups lock, design, bench, coverage and mutants of the five configurations
     - pass, with the coverage and mutant figures of releases 1.0 to 2.2 unchanged

The same check on the testbench of commit 4c62513 failed the sequence run at 0.800 and 0.700 ns
(run record Testbench at any period). ``make signoff`` in a clean clone of d566081 rebuilt the five
layouts equal to the release checksums and gave SIGNOFF PASS for all five configurations on the new
testbench.


Release 2.2, sequence number in metal
=====================================

Release 2.2 numbers the index beats. Bits [127:124] of every index beat, 0 until release 2.1,
carry a count modulo 16 of the index beats formed since the last core reset (document
Orpiment-GOB interface, section Sequence number). It is the first change made in metal alone on
release 2.1. Its RTL, model and testbench are patches in ``eco/seq`` on top of release 1.1's
patched tree. The count's own logic (4 flops, 14 gates) is synthesized onto the spare functions
and mapped onto release 2.1's spares within 25 um, with its reset taken from the gather's reset
net as it stands, and only the 38 changed nets are routed, with every other wire held. No cell
is added, moved or renamed, and the base layers, fill, supply grid, pins and outline are release
2.1's.

The mask comparison with release 2.1 (``make seq-masks``) finds M2 to M7 and V1 to V6 changed and
every other layer the same, M1 included, and the LEF abstract is byte for byte release 2.1's
(record Sequence number in metal).

.. figure:: seq.png
   :alt: Release 2.2's change on release 2.1's spare cells

   Release 2.2's change on 23 of release 2.1's spares, drawn with its rewired nets from its routed
   layout (``doc/seq.png``, made by ``make doc-seq-picture`` with ``flow/seq_picture.py``).

Sign-off
--------

The machine was replaced after the last landing. On the new one, ``make signoff RECORD=1`` in a
clean clone of commit a92cdd3 (the testbench with its racing applies for review row S2) rebuilt
all five layouts from synthesis in 3 hours 6 minutes and gave SIGNOFF PASS for every
configuration. Every own check passed on each final netlist, and releases 1.0 to 2.2 equalled the
release checksums (20 files), so the layouts are byte for byte those of the earlier runs of
b825bf2 and e91f602, made on the replaced machine. Its ``--record`` left release 2.2's rows of
``runs/signoff.csv`` unchanged. In that clone, ``signoff run signoff/orpiment_gob_seq.toml
--release`` at the same commit then gave SIGNOFF PASS as a release with nothing open.

.. list-table:: Sign-off runs of release 2.2 on the new machine, commit a92cdd3
   :header-rows: 1

   * - run
     - configuration
     - result
   * - ``make signoff RECORD=1``
     - ``signoff/orpiment_gob.toml``
     - SIGNOFF PASS, 29 checks
   * - ``make signoff RECORD=1``
     - ``signoff/orpiment_gob_eco.toml``
     - SIGNOFF PASS, 30 checks
   * - ``make signoff RECORD=1``
     - ``signoff/orpiment_gob_compact.toml``
     - SIGNOFF PASS, 30 checks
   * - ``make signoff RECORD=1``
     - ``signoff/orpiment_gob_spares.toml``
     - SIGNOFF PASS, 30 checks
   * - ``make signoff RECORD=1``
     - ``signoff/orpiment_gob_seq.toml``
     - SIGNOFF PASS, 30 checks
   * - ``--release``
     - ``signoff/orpiment_gob_seq.toml``
     - SIGNOFF PASS, 31 checks, the record included (22 of 22 figures)

The figures of release 2.2's column in the README come from that release run: setup +58.5 ps at
SS, hold +10.7 ps at FF in both modes, skew 25 ps, IR 1.77%, SLVT 20.4%, idle 7.8% and gated
96.5%. Its own-check figures come from the clean run of ``make signoff RECORD=1`` at a92cdd3.

CI (``.ci/run``, 17 steps) passed on a clean clone of commit a92cdd3 on the new machine in 20
minutes, before the clean ``make signoff``. An earlier CI run on commit 8647cfe stopped in its
release 2.2 sources step on a full disk, and CI now checks the free space before its first step.

Build
-----

Release 2.2 is built in its own copy of the patched tree under ``build/seq/``, from release 2.1's
final database.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make seq-tree``, ``seq-synth``, ``seq-patch``, ``seq-map``, ``seq-layout``, ``seq-gds``
     - its copy of the patched tree with ``eco/seq``, the whole tree's synthesis, the change's own
       logic synthesized onto the spare functions and bound to release 2.1's netlist, the mapping,
       the layout with the timing step and the held wires, and the GDS, under ``build/seq/``
   * - ``make seq-views``, ``seq-copy-views``, ``seq-own-checks``, ``seq-masks``
     - release 2.2's views (its LEF must equal release 2.1's), the copy into
       ``views/release-2.2/``, the own checks on its final netlist (the spare check with the used
       spares among them), and the mask comparison with release 2.1
   * - ``make check-seq-bench-cases``
     - release 2.2's testbench on five bad patches (four of the design, one of the testbench's
       model join)
   * - ``make check-spare-patch-cases``
     - the patch steps on five bad inputs
   * - ``make check-spare-timing-cases``
     - the timing step on a raised hold margin and with no buffer in reach
   * - ``make check-spares-used-case``
     - the spare check on a wrong used list
   * - ``make check-seq-masks-case``
     - the mask comparison on a moved cell and a lost layer
   * - ``make doc-seq-picture``
     - the picture of release 2.2's change

What stays open
---------------

- Release 2.2's testbench carries the beat count with the queues when it joins two models
  (document Orpiment-GOB design review, row S2). Up to commit 4c62513 the sequence run's racing
  applies put one outcome on a model whose count came from a join, at one of twelve release
  points (one clock cycle wide), and the run failed at 0.800 ns, where every point came before
  the apply's transfer. Since commit d566081 the releases are placed from the transfer (section
  Testbench at any period).
- Release 2.2's bad patch in which a core reset leaves the number alone is caught because the
  count before each reset is not 15. A changed stimulus could hit the one case in 16 where it is.
- The timing step before routing estimates the changed nets from placement. On the first layout
  (commit 60c385e by the run table) it read the reset path 7 ps better than the routed result
  (record Sequence number in metal), and it asks for no setup margin, so sign-off is the judge of
  setup.
- The two spare buffers ahead of a moved flop's scan input follow the rehearsal's rule, which
  assumed gated leaves later than ungated ones. In release 2.2 they are earlier, and a hold
  buffer went on the next flop's scan input instead.
- Release 2.2's ``[frozen]`` exception list (the 37 nets whose M1 the new vias change) is copied
  from the ECO's run into ``signoff/orpiment_gob_seq.toml``.
- Release 2.2's final database is read back from the DEF, so it lacks release 2.1's dont_touch
  marks on the spares. A later change made from release 2.2's database must set them again.
- The spare patch step refuses constants. A change that needs one would have to be bound to
  spare tie nets, which is not written.
- The mask comparison judges the base layers only. The metal layers are reported, and held to
  release 2.1 net by net by the held-wire comparison and sign-off's frozen check.
- A metal-only change holds M1 only outside the nets it rewires, because every pin is on M1 and
  the new vias' M1 enclosures reach past the 18 nm pin bars.
- The bad input of the spare check's used list (``make check-spares-used-case``) needs a layout
  of a change, so it runs in ``make signoff``, not in CI.


Release 2.1, spare cells
========================

Release 2.1 is release 2.0 with spare cells for metal-only changes. It is release 2.0's function,
outline, pins and pin order, laid out again with 1,545 spare cells (147.2 um2). They stand in 73
clusters of 17 cells on a 15 um grid centred in the core, and in four register groups of flops,
inverters, buffers and NOR2 gates beside the registers of the index beat's power field, the
scheduler and the APB registers, the last on ``pclk`` (document Orpiment-GOB specification,
section Spare cells).

.. figure:: spares.png
   :alt: Release 2.1's spare cells in its routed layout

   Release 2.1's 1,545 spare cells, marked in its routed layout (``doc/spares.png``, made by
   ``make doc-spares-picture`` with ``flow/spares_picture.py``).

Sign-off
--------

``make signoff RECORD=1`` in a clean clone of commit 6c6e690 rebuilt all four layouts from
synthesis in 2 hours 8 minutes and gave SIGNOFF PASS for every configuration. Every own check
passed on each final netlist, and the synthesized netlists, final DEFs, final netlists and GDS of
releases 1.0, 1.1 and 2.0 equalled the release checksums. It wrote release 2.1's rows of
``runs/signoff.csv``, and the figures of release 2.1's column in the README come from it: setup
+58.5 ps at SS, hold +10.7 ps at FF in both modes, skew 25 ps, IR 1.77%, SLVT 20.4%, idle 7.8% and
gated 96.4%. The frozen check found no change to the ports, pin shapes, pin order or outline
against release 2.0, and the abstract is byte for byte release 2.0's. In the same clone, at commit
b8bce34, the release run then gave SIGNOFF PASS as a release with nothing open.

.. list-table:: Sign-off runs of release 2.1
   :header-rows: 1

   * - run
     - commit
     - configuration
     - result
   * - ``make signoff RECORD=1``
     - 6c6e690
     - ``signoff/orpiment_gob.toml``
     - SIGNOFF PASS, 29 checks
   * - ``make signoff RECORD=1``
     - 6c6e690
     - ``signoff/orpiment_gob_eco.toml``
     - SIGNOFF PASS, 30 checks
   * - ``make signoff RECORD=1``
     - 6c6e690
     - ``signoff/orpiment_gob_compact.toml``
     - SIGNOFF PASS, 30 checks
   * - ``make signoff RECORD=1``
     - 6c6e690
     - ``signoff/orpiment_gob_spares.toml``
     - SIGNOFF PASS, 30 checks, the record written
   * - ``--release``
     - b8bce34
     - ``signoff/orpiment_gob_spares.toml``
     - SIGNOFF PASS, 31 checks, the record included (22 of 22 figures within 2%)

CI (``.ci/run``, 14 steps) passed on a clean clone of commit b8bce34 in 22 minutes, with the
release run beside it.

The spares
----------

The spares are added by a step of their own in placement, right after global placement
(``flow/spares.tcl`` and ``flow/spares_place.tcl``). The flow runs it with ``VARIANT="compact
spares"`` in its own copy of the patched tree (``build/spares/tree``, whose ``build/flow`` is
``build/spares/flow``). Gates and tie cells are kept from every repair, and the spare flops hang
on the ungated trees and are stitched into the scan chains like every other flop. Every other
stage is shared, and releases 1.0, 1.1 and 2.0 rebuild byte for byte, which ``make signoff``
checks against the release checksums (document Orpiment-GOB release checksums).

The project's spare check (``scripts/check_spares.py``, ``make check-spares``) holds the final DEF
to the plan. Every spare must keep its cell and its tie nets, no spare gate output may be loaded,
every spare flop must be on its domain's ungated tree and in a chain of one clock, no standard
cell may be more than 14.4 um from a cluster, and each unit must have spares within 25 um. ``make
check-spares-case`` shows it failing on three bad inputs.

The metal-only ECO flow
-----------------------

The metal-only ECO flow (``flow/spare_*``, ``make spare-map``, ``spare-gds``, ``spare-signoff``)
maps a patch's new cells onto the nearest free spares of their function within 25 um, rewires them
on a copy of release 2.1's database, moves a used spare flop onto its register's gated clock leaf,
and routes only the changed nets with every other wire held. It stops on a function that no spare
has and on a kind with no free spare in reach (``make check-spare-map-cases``).

Its rehearsal moves ``u_gather.index_power[0]`` and six gates of its cone onto spares, with no
cell added, none moved from its place and all 59,645 other nets' wires unchanged. The rehearsal's
whole sign-off (``make spare-signoff``, ``signoff/orpiment_gob_rehearsal.toml``, at commit cbfa675
by the run table) passed 28 checks, with setup +58.5 ps and hold +10.7 ps, and is open on one
goal. ``cells_moved`` counts 2, the used spare flop and the freed register, which exchange names
so that the RTL check finds the register, while the base-layer check finds every cell in place
(row in ``signoff/pending``). M1 is held on every net but the 27 that the change rewires, whose
pins take new vias (record Spare ECO rehearsal).

The capacity probe (``make spare-probe``) maps release 1.1's 134 cells, taken as new. In its run at
commit 780e3ff (by the run table), all 121 of spare functions find a spare within 25 um, and the 13
of other functions (AND2, AND3, AND4, OR2, OR3, OA22) would have to be written in spare functions
first. The probe now synthesizes release 1.1's patch onto the spare functions, and in its run at
commit 60c385e all 127 cells of the result map within 25 um (records Spare cells and Spare capacity
probe).

Build
-----

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make spares-tree``, ``spares-place``, ``spares-cts``, ``spares-gds``
     - its copy of the patched tree and the flow with the spare step to placement, the clock tree
       or GDS, under ``build/spares/``
   * - ``make spares-views``, ``spares-copy-views``, ``spares-own-checks``,
       ``spares-floorplan-check``
     - release 2.1's views, the copy of its LEF and Liberty into ``views/release-2.1/``, the own
       checks on its final netlist (the spare check among them), and its floorplan check
   * - ``make check-spares``, ``check-spares-case``
     - the spare check on a DEF of release 2.1 (``SPARE_DEF``, in its tree) and on its three bad
       inputs
   * - ``make doc-spares-picture``
     - the picture of release 2.1's spare cells
   * - ``make spare-patch``, ``spare-map``, ``spare-layout``, ``spare-final``, ``spare-gds``,
       ``spare-signoff``
     - the metal-only ECO flow on release 2.1 and its rehearsal, under ``build/spares_eco/``: the
       patch, the mapping onto spares, the rewiring with every other wire held and its
       comparison, the netlist and parasitics, the GDS and the rehearsal's sign-off
   * - ``make spare-probe``
     - the mapping of release 1.1's patch onto release 2.1's spares
   * - ``make check-spare-map-cases``, ``check-spare-layout-case``, ``check-spare-held-case``
     - the mapping's two stops (no spare in reach, no spare function), the layout step's stop on
       a spare that is not free, and the held-wire comparison on a moved wire and a moved cell

What stays open
---------------

- The metal-only ECO rehearsal is open on its ``cells_moved`` goal, as above. It moved seven
  cells. Changed ports, several registers at once and a change on ``pclk`` were not laid out, the
  changed tie and clock nets are routed again whole, the router's stop on a pin without access is
  not retried, and the mapping weighs distance and not timing, which only the timing step after
  it checks (record Spare ECO rehearsal).
- In the capacity probe that synthesizes release 1.1's patch onto the spare functions (commit
  60c385e by the run table), all 127 cells of the result map within 25 um, five inverters at
  24.9 um. The registers are still aimed at their namesakes in release 2.1, which already holds
  that change, so the places are those of a layout built for it (record Spare capacity probe).
- The spare check counts a unit's cells by their names, which synthesis keeps mostly on
  registers, so a unit's reach is that of its flops. It reads the plan's counts from
  ``scripts/spare_targets.toml``, which repeats ``flow/spares.tcl``. After a change it takes the
  list of used spares that the ECO writes.
- Spare flops are not kept from repair, because the tree builder stops on a kept flop. The spare
  check shows they kept their cells. In the clean run of 6c6e690, the 153 spare flops on ungated
  trees raise the idle share to 7.8% (release 2.0: 6.3%) and lower the gated share to 96.4%, and
  the ``pclk`` tree is 19 ps later (record Spare cells).


Release 2.0, compact derivative
===============================

Release 2.0 is release 1.1's function laid out again in a die 22.7% smaller. It lays out release
1.1's patched tree again at 68% starting utilization, with the same pins in the same order along
each edge.

.. list-table:: Outline of release 2.0
   :header-rows: 1

   * - item
     - value
   * - core
     - 168.588 by 125.280 um (1.35:1)
   * - die
     - 172.908 by 129.600 um
   * - die area
     - 22,409 um2 against the goal of 22,500, 22.7% below release 1.x

.. figure:: compact.png
   :alt: Release 2.0's routed layout

   Release 2.0's routed layout, drawn at the same scale as release 1.0's (``doc/compact.png``,
   made by ``make doc-compact-picture``).

Sign-off
--------

``make signoff RECORD=1`` in a clean clone of commit 9796f63 rebuilt all three layouts from
synthesis in 93 minutes and gave SIGNOFF PASS for every configuration, and every own check passed
on each final netlist. It wrote release 2.0's rows of ``runs/signoff.csv``, and the figures of
release 2.0's column in the README come from it: setup +56.4 ps at SS, hold +10.7 ps at FF in both
modes, skew 30.6 ps and IR 1.81% (records Compact outline trials and Compact closure). Release
1.0's and release 1.1's synthesized netlists, final DEFs and final netlists in that clone were
byte for byte equal to those of the landed releases, as they were in a clean clone of commit
2e26284, the first with the derivative's steps. In the same clone, at commit 05960cc, the release
run then gave SIGNOFF PASS as a release with nothing open.

.. list-table:: Sign-off runs of release 2.0
   :header-rows: 1

   * - run
     - commit
     - configuration
     - result
   * - ``make signoff RECORD=1``
     - 9796f63
     - ``signoff/orpiment_gob.toml``
     - SIGNOFF PASS, 29 checks
   * - ``make signoff RECORD=1``
     - 9796f63
     - ``signoff/orpiment_gob_eco.toml``
     - SIGNOFF PASS, 30 checks
   * - ``make signoff RECORD=1``
     - 9796f63
     - ``signoff/orpiment_gob_compact.toml``
     - SIGNOFF PASS, 30 checks, the record written
   * - ``--release``
     - 05960cc
     - ``signoff/orpiment_gob_compact.toml``
     - SIGNOFF PASS, 31 checks, the record included

CI (``.ci/run``) passed on a clean clone of commit 05960cc in 25 minutes with the release run
beside it, and in 17 minutes on commit 6ba8138 with a whole sign-off beside it.

Build
-----

The derivative is built by ``make compact-gds`` in its own copy of the patched tree
(``build/compact/tree``, whose ``build/flow`` is ``build/compact/flow``) with ``VARIANT=compact``.
The flow then reads ``flow/compact.tcl`` after the shared settings and runs its own floorplan,
macro and pin steps (``flow/compact_*.tcl``). Every other stage is shared and unchanged, so
releases 1.0 and 1.1 are built as before.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make compact-tree``, ``compact-place``, ``compact-cts``, ``compact-gds``
     - its copy of the patched tree and the derivative's flow to placement, the clock tree or GDS,
       under ``build/compact/``
   * - ``make compact-views``, ``compact-copy-views``, ``compact-own-checks``,
       ``compact-floorplan-check``
     - release 2.0's views, the copy of its LEF and Liberty into ``views/release-2.0/``, the own
       checks on its final netlist, and its floorplan check with both bad inputs
   * - ``make doc-compact-picture``
     - the picture of release 2.0's routed layout

What stays open
---------------

- In the clean run of 9796f63, release 2.0 keeps 10.7 ps of hold at FF and 23.0% SLVT, as close
  to their limits as release 1.x.
- Release 2.0's timing models read up to 16.9 ps worse than the routed block on 49 port checks
  (APB outputs' hold at SS the most), and none better (``make check-view-timing``).
- Of the three outline trials only the chosen one (1.35:1) was signed off. The trials at 1.2:1 and
  1.5:1 were judged by the flow's own timer and router (record Compact outline trials).


Release 1.1, rank-0 power
=========================

Release 1.1 puts the rank-0 beam's accumulated power into bits [123:102] of every index beat
(document Orpiment-GOB interface, section Rank-0 power). It is a functional ECO on release 1.0's
routed database, with 134 cells added, none moved, and the outline, pins and abstract unchanged.

.. figure:: eco.png
   :alt: Release 1.1's new cells over release 1.0's cells

   Release 1.1's 134 new cells over release 1.0's cells, none of which moved (``doc/eco.png``,
   made by ``make doc-eco-picture`` with ``flow/eco_picture.py``).

Sign-off
--------

``make signoff RECORD=1`` in a clean clone of commit 0681a87 rebuilt release 1.0 from synthesis
and release 1.1 from its patched sources and release 1.0's final database, and both
configurations gave SIGNOFF PASS, the record check writing the figures rather than comparing
them. Every own check passed on both final netlists. The whole run took 54 minutes. The figures
of the README's release 1.0 and 1.1 columns come from it, and it wrote both releases' rows of
``runs/signoff.csv`` (record Release 1.1). Both final DEFs and netlists equal those built in the
working checkout. In the same clone, the release run then gave SIGNOFF PASS as a release with
nothing open.

.. list-table:: Sign-off runs of release 1.1
   :header-rows: 1

   * - run
     - commit
     - configuration
     - result
   * - ``make signoff RECORD=1``
     - 0681a87
     - ``signoff/orpiment_gob.toml``
     - SIGNOFF PASS, 29 checks
   * - ``make signoff RECORD=1``
     - 0681a87
     - ``signoff/orpiment_gob_eco.toml``
     - SIGNOFF PASS, 30 checks
   * - ``--release``
     - 0681a87
     - ``signoff/orpiment_gob_eco.toml``
     - SIGNOFF PASS, 31 checks, the record included

CI (``.ci/run``) passed on a clean clone of commit 596919e.

Build
-----

Release 1.1's RTL, model and testbench are patches in ``eco/``, which ``make eco-tree`` applies to
a copy of the tree in ``build/eco/tree``, so release 1.0's sources and flow stay as they are and
still rebuild release 1.0's layout. The layout ECO (``flow/eco_patch.py``,
``flow/functional_eco.tcl``) takes the new registers' fan-in cones and the changed port drivers
from the synthesized patched RTL and places them with every start cell locked. It hangs each new
flop on a leaf of its register's gated clock, stitches the new flops into the nearest chains,
routes the changed nets and then runs the flow's own ECO and final stages.

Sign-off of release 1.1 holds it to release 1.0's final layout (``[frozen]``: ports, pins, pin
order, outline, placement) and to the ECO's targets as goals.

.. list-table:: Goals of release 1.1's sign-off
   :header-rows: 1

   * - goal
     - limit
   * - start cells moved
     - none
   * - cells added
     - fewer than 300
   * - nets rerouted
     - at most 242
   * - setup at SS
     - at least +37 ps
   * - hold at FF
     - at least +10 ps

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-tree``, ``eco-synth``, ``eco-patch``, ``eco-layout``, ``eco-gds``
     - the patched tree, synthesis of its RTL, the patch, the layout ECO on release 1.0's final
       database, and the flow's ECO and final stages, under ``build/eco/``
   * - ``make eco-views``, ``eco-copy-views``, ``eco-own-checks``
     - release 1.1's views (built in the patched tree), the copy of its Liberty into
       ``views/release-1.1/``, and the own checks on its final netlist
   * - ``make check-eco-bench-cases``
     - release 1.1's testbench on four bad patches of the patched tree
   * - ``make check-eco-stops-case``
     - the ECO stage stopped on a bad input for each of its three stops
   * - ``make check-eco-pin-access-case``
     - a router stop made once in the layout ECO, which must route again
   * - ``make doc-eco-picture``
     - the picture of release 1.1's new cells

What stays open
---------------

- Release 1.1's patch takes whole cones back to registers and matches no gates, so 24 gates of
  the empty flag duplicate logic that release 1.0 already has. The extra load on
  ``u_scheduler.index_pointer[2]`` cost a clock-gate enable path 51 ps of setup (+178.2 ps left,
  record Release 1.1).
- Release 1.1's limit of 242 rerouted nets is the 194 nets whose pins the patch changes plus a
  quarter for the router's cleanup, which in the clean run of 0681a87 moved 44 neighbouring nets
  (238 in all). How far that cleanup may spread was not derived.
- The layout ECO's handling of a router stop on a pin without an access point ran only on a stop
  that a test hook makes (``make check-eco-pin-access-case``). The real error did not occur.
- For the gather's run of new flops no nearby scan flop had the clocks that the stitching asks
  for, and the nearest was taken. That shift path holds +17.8 ps at FF (record Release 1.1).
- Release 1.1's hold and SLVT margins and its timing models are listed with release 1.0's below.


Release 1.0
===========

Release 1.0 stays signed off as it was. Its RTL was frozen at commit 05e93eb and has changed once
since, when the reset synchronizers gained two plain flops. The outline is core 202.824 by
135.540 um and die 207.144 by 139.860 um. Every row of the design review (document Orpiment-GOB
design review) names the test or run that covers it, rows E1 to E7 those of release 1.1.

.. figure:: layout.png
   :alt: Release 1.0's routed layout

   Release 1.0's routed layout (``doc/layout.png``), drawn by ``flow/picture.tcl`` with ``make
   doc-picture``.

The specification's picture of the placed units in colour (``doc/units.png``) is drawn by ``make
doc-units-picture``.

Sign-off
--------

``signoff run --release`` on the layout of commit 0a5336b (at commit 74adc01 by the run table)
gave SIGNOFF PASS with 30 checks and nothing open (record Release 1.0). Its sign-off
configuration, ``signoff/orpiment_gob.toml``, passed again with 29 checks in the clean runs of
``make signoff RECORD=1`` at 0681a87, 9796f63, 6c6e690 and a92cdd3. Release 1.0's figures in the
README come from ``make signoff RECORD=1`` in a clean clone of 0681a87, and they equal those of
its release run.

Build
-----

Release 1.0 is the flow in ``flow/`` on the sources in ``rtl/``, with one database per stage under
``build/flow/`` (``make synth``, ``place``, ``cts``, ``route``, ``eco``, ``final``, ``gds``). The
README lists the targets of the flow, the views and the project's own checks.

What stays open
---------------

- In the clean run of 0681a87 the mutant check passes (28 of 30 and 19 of 20), but three mutants
  survive. Two are in the column stage's saturation arithmetic (bit 33 of a difference stuck at 0 in
  the saturation test, bit 10 of the shifted constant operand inverted), and the third is the enable
  of the sorter's ``slot_free_slot``. No test can catch them, because none changes an output. The
  first needs a sum below -3 x 2^31 that the operand ranges never reach, the second changes only
  bits below those that the rounding reads, and the third loads the same slot number one cycle
  earlier, before anything reads it. ``make check-equivalent-mutants`` proves each equivalent to the
  original unit, with two limits. The first proof rests on sign copies that synthesis joins as equal
  from reset on, and the third is proved on a view of the sorter that shows the slot only as the
  scheduler reads it (``tools/README.rst``). The sign-off command still counts all three as
  survivors (record Release 1.0).
- The RTL match is not a full proof. 829 of 34,790 compare points (830 of 34,922 in release 1.1)
  rest on 20,000 random cycles. Release 1.0's count is given in record Release 1.0.
- DRC ran on 59 of the die's 294 windows, as the command draws them. 30,377 markers (30,585 in
  release 1.1) in nine rule classes that stock blocks also break are not judged. The macros have
  no layout in the kit, so DRC and LVS take them as their LEF pins.
- Figures that involve the macros (their timing paths, their power, the static drop) rest on the
  kit's typical-only, abstract SRAM views and are estimates.
- Hold at FF has 10.5 ps of margin in release 1.0 and 10.4 ps in release 1.1, which is what the
  block leaves a chip top. SLVT is at 23.5% and 23.4% of cells against a limit of 25%, up from
  19.4% before release 1.0 (record Closure at the fixed outline), since the repairs now hold a
  real 40 ps setup margin. The partial-load power ratio has 4 points of margin. These figures come
  from the clean run of 0681a87.
- On the layout of 0a5336b (``make signoff RECORD=1``), the timing models read up to 21 ps worse
  than the routed block on a few APB and ``m_beam_tready`` checks, which the integration notes
  list (document Orpiment-GOB integration, section Checks of the views). None reads better.
- The floorplan check's bad inputs for the macro pairs, the pins and the settings are cut from
  the layout's own DEF, so ``make check-floorplan-case`` needs a built layout (CI has the clock
  tree stage's). Its expected lines name the 513 ports and the ring macros' instances, its pins
  item reads the top module's port list only in the RTL's present style (another style fails),
  and it runs the settings files, so a settings file that called a layout command would stop it.
- LANES = 8 is not signed off. Its top-level testbench runs (``make check-lanes8``) pass all but
  the workload run, which at half the lanes runs past its time limit, since the rate halves.
- The locked limits plan 104,000 cells, twice the statement of work's estimate of about 52,000
  (row ``lock/cells`` in ``signoff/pending``).


Hand-off views
==============

``make views``, ``make eco-views``, ``make compact-views``, ``make spares-views`` and ``make
seq-views`` build the hand-off views of each release: GDS, LEF abstract, Liberty at SS and FF,
netlists, SPEF and the integration constraints. The LEF and Liberty files are committed under
``views/``, and sign-off holds every committed view equal to a fresh build.

.. list-table::
   :header-rows: 1

   * - release
     - views built by
     - copied by
     - LEF
     - Liberty
   * - 1.0
     - ``make views``
     - ``make copy-views``
     - ``views/``
     - ``views/``
   * - 1.1
     - ``make eco-views``
     - ``make eco-copy-views``
     - release 1.0's, committed once under ``views/``
     - ``views/release-1.1/``
   * - 2.0
     - ``make compact-views``
     - ``make compact-copy-views``
     - ``views/release-2.0/``
     - ``views/release-2.0/``
   * - 2.1
     - ``make spares-views``
     - ``make spares-copy-views``
     - release 2.0's
     - ``views/release-2.1/``
   * - 2.2
     - ``make seq-views``
     - ``make seq-copy-views``
     - release 2.1's
     - ``views/release-2.2/``

The document Orpiment-GOB release checksums gives the SHA-256 of each release's synthesized
netlist, final DEF, final netlist and GDS. The integration notes (document Orpiment-GOB
integration) are written for the team that places the block, with sections on what releases 1.1,
2.0, 2.1 and 2.2 change. For 2.0 they give the outline, the IQ pins 10.224 um lower, the south
pins' new places, the drop and the insertion delays. For 2.1 they give the new insertion delays,
the spare list and how a metal-only change is asked for and delivered, and for 2.2 the masks that
change, the four outputs' new arcs and the spares left.
