# Orpiment-GOB

Orpiment-GOB is the uplink grid-of-beams transform and beam selector of a 32T32R massive-MIMO
radio unit. For every subcarrier it forms 64 spatial beams per polarization of a 4x4
dual-polarized array with a 2x-oversampled 2D DFT, measures beam power over each four-PRB group,
keeps the 16 strongest beams, and streams those beams and their indices to the fronthaul packer.
It is one flat ASAP7 block clocked at 1.0625 GHz (941 ps), with four 256x128 ring macros and four
64x64 accumulator banks.

![Routed layout](doc/layout.png)

The picture is release 1.0's routed layout, drawn by `flow/picture.tcl` (`make doc-picture`).
Release 1.1 adds 134 cells to it without moving any, shown below over release 1.0's cells
(`flow/eco_picture.py`, `make doc-eco-picture`).

![Release 1.1's new cells](doc/eco.png)

Release 2.0 is release 1.1's function laid out again in a die 22.7% smaller, drawn at the same
scale from its routed layout (`make doc-compact-picture`).

![Release 2.0's routed layout](doc/compact.png)

Release 2.1 is release 2.0 built again with 1,545 spare cells for changes in metal alone, marked
below in its routed layout (`flow/spares_picture.py`, `make doc-spares-picture`).

![Release 2.1's spare cells](doc/spares.png)

Release 2.2 numbers the index beats, a change made in metal alone on 23 of release 2.1's spares,
drawn with its rewired nets from its routed layout (`flow/seq_picture.py`, `make doc-seq-picture`).

![Release 2.2's change on release 2.1's spares](doc/seq.png)

## Status

**Release 2.2**, the index beat's sequence number, is signed off (tag `v2.2`). Bits [127:124] of every index
beat, 0 until release 2.1, carry a count modulo 16 of the index beats formed since the last core
reset (`doc/interface.rst`, section Sequence number). It is the first change made in metal alone
on release 2.1: its RTL, model and testbench are patches in `eco/seq` on top of release 1.1's
patched tree, the count's own logic (4 flops, 14 gates) is synthesized onto the spare functions and
mapped onto release 2.1's spares within 25 um, with its reset taken from the gather's reset net as
it stands, and only the 38 changed nets are routed, with every other wire held. No cell is added,
moved or renamed, and the base layers, fill, supply grid, pins and outline are release 2.1's. The
mask comparison with release 2.1 (`make seq-masks`) finds M2 to M7 and V1 to V6 changed and every
other layer the same, M1 included, and the LEF abstract is byte for byte release 2.1's (record
Sequence number in metal). The machine was replaced after the last landing, and on the new one
`make signoff RECORD=1` in a clean clone of commit a92cdd3 (the testbench with its racing applies
for review row S2) rebuilt all five layouts from synthesis in 3 hours 6 minutes and gave
**SIGNOFF PASS** for
`signoff/orpiment_gob.toml` (29 checks), `signoff/orpiment_gob_eco.toml` (30),
`signoff/orpiment_gob_compact.toml` (30), `signoff/orpiment_gob_spares.toml` (30) and
`signoff/orpiment_gob_seq.toml` (30); every own check passed on each final netlist, and releases
1.0 to 2.2 equalled the release checksums (20 files), so the layouts are byte for byte those of
the earlier runs of b825bf2 and e91f602, made on the replaced machine. Its `--record` left release 2.2's
rows of `runs/signoff.csv` unchanged, and in that clone `signoff run signoff/orpiment_gob_seq.toml
--release` at the same commit then gave **SIGNOFF PASS** with 31 checks, the record included (22
of 22 figures), as a release with nothing open. The figures of its column below come from that
release run: setup +58.5 ps at SS, hold +10.7 ps at FF in both modes, skew 25 ps, IR 1.77%, SLVT
20.4%, idle 7.8%, gated 96.5%. CI (`.ci/run`, 17 steps) passed on a clean clone of commit a92cdd3
on the new machine in 20 minutes, before the clean `make signoff`. An earlier CI run on commit
8647cfe stopped in its release 2.2 sources step on a full disk; CI now checks the free space
before its first step.

**Release 2.1**, release 2.0 with spare cells for metal-only changes, is signed off (tag `v2.1`).
It is release 2.0's function, outline, pins and pin order, laid out again with 1,545 spare cells
(147.2 um2): 73 clusters of 17 cells on a 15 um grid centred in the core, and four register groups
of flops, inverters, buffers and NOR2 gates beside the registers of the index beat's power field,
the scheduler and the APB registers, the last on `pclk` (`doc/specification.rst`, section Spare
cells). `make signoff RECORD=1` in a clean clone of commit
6c6e690 rebuilt all four layouts from synthesis in 2 hours 8 minutes and gave **SIGNOFF PASS** for
`signoff/orpiment_gob.toml` (29 checks), `signoff/orpiment_gob_eco.toml` (30),
`signoff/orpiment_gob_compact.toml` (30) and `signoff/orpiment_gob_spares.toml` (30, the record
written). Every own check passed on each final netlist, and the synthesized netlists, final DEFs,
final netlists and GDS of releases 1.0, 1.1 and 2.0 equalled the release checksums. It wrote
release 2.1's rows of `runs/signoff.csv`, and the figures of its column below come from it: setup
+58.5 ps at SS, hold +10.7 ps at FF in both modes, skew 25 ps, IR 1.77%, SLVT 20.4%, idle 7.8%,
gated 96.4%. The frozen check found no change to the ports, pin shapes, pin order or outline
against release 2.0, and the abstract is byte for byte release 2.0's. `signoff run
signoff/orpiment_gob_spares.toml --release` in the same clone, at commit b8bce34, then gave
**SIGNOFF PASS** with 31 checks, the record included (22 of 22 figures within 2%), as a release
with nothing open. CI (`.ci/run`, 14 steps) passed on a clean clone of commit b8bce34 in 22
minutes, with the release run beside it.

The spares are added by a step of their own in placement, right after global placement, which
the flow runs with `VARIANT="compact spares"` in its own copy of the patched tree
(`build/spares/tree`, whose `build/flow` is `build/spares/flow`): `flow/spares.tcl` and
`flow/spares_place.tcl`. Gates and tie cells are kept from every repair, and the spare flops hang
on the ungated trees and are stitched into the scan chains like every other flop. Every other
stage is shared, and releases 1.0, 1.1 and 2.0 rebuild byte for byte, which `make signoff` checks
against `doc/release_checksums.rst`. The project's spare check (`scripts/check_spares.py`, `make
check-spares`) holds the final DEF to the plan: every spare keeps its cell and its tie nets, no
spare gate output is loaded, every spare flop is on its domain's ungated tree and in a chain of
one clock, no standard cell is more than 14.4 um from a cluster, and each unit has spares within
25 um. `make check-spares-case` shows it failing on three bad inputs.

The metal-only ECO flow (`make spare-map`, `spare-gds`, `spare-signoff`) maps a patch's new cells
onto the nearest free spares of their function within 25 um, rewires them on a copy of release
2.1's database, moves a used spare flop onto its register's gated clock leaf, and routes only the
changed nets with every other wire held. It stops on a function that no spare has and on a kind
with no free spare in reach (`make check-spare-map-cases`). Its rehearsal moves
`u_gather.index_power[0]` and six gates of its cone onto spares, with no cell added, none moved
from its place and all 59,645 other nets' wires unchanged. Its whole
sign-off (`make spare-signoff`, `signoff/orpiment_gob_rehearsal.toml`) passed 28 checks, with setup
+58.5 ps and hold +10.7 ps, and is open on one goal: `cells_moved` counts 2, the used spare flop
and the freed register, which exchange names so that the RTL check finds the register, while the
base-layer check finds every cell in place (row in `signoff/pending`). M1 is held on every net
but the 27 that the change rewires, whose pins take new vias. The capacity probe (`make spare-probe`) maps
release 1.1's 134 cells, taken as new: all 121 of spare functions find a spare within 25 um, and
the 13 of other functions (AND2, AND3, AND4, OR2, OR3, OA22) would have to be written in spare
functions first (records Spare cells, Spare ECO rehearsal, Spare capacity probe).

**Release 2.0**, the compact derivative, is signed off (tag `v2.0`). It lays out release 1.1's
patched tree again at 68% starting utilization: core 168.588 by 125.280 um (1.35:1), die 172.908
by 129.600 um (22,409 um2 against the goal of 22,500, 22.7% below release 1.x), the same pins in
the same order along each edge. `make signoff RECORD=1` in a clean clone of commit 9796f63
rebuilt all three layouts from synthesis in 93 minutes and gave **SIGNOFF PASS** for
`signoff/orpiment_gob.toml` (29 checks), `signoff/orpiment_gob_eco.toml` (30) and
`signoff/orpiment_gob_compact.toml` (30, the record written), and every own check passed on each
final netlist. It wrote release 2.0's rows of `runs/signoff.csv`, and the figures of its column
below come from it: setup +56.4 ps at SS, hold +10.7 ps at FF in both modes, skew 30.6 ps, IR
1.81% (`runs/`, records Compact outline trials and Compact closure). Release 1.0's and release
1.1's synthesized netlists, final DEFs and final netlists in that clone were byte for byte equal
to those of the landed releases, as they were in a clean clone of commit 2e26284, the first with
the derivative's steps. `signoff run signoff/orpiment_gob_compact.toml --release` in the same
clone, at commit 05960cc, then gave **SIGNOFF PASS** with 31 checks, the record included, as a
release with nothing open. CI (`.ci/run`) passed on a clean clone of commit 05960cc in 25 minutes
with the release run beside it, and in 17 minutes on commit 6ba8138 with a whole sign-off beside
it.

The derivative is built by `make compact-gds` in its own copy of the patched tree
(`build/compact/tree`, whose `build/flow` is `build/compact/flow`) with `VARIANT=compact`. The
flow then reads `flow/compact.tcl` after the shared settings and runs its own floorplan, macro
and pin steps (`flow/compact_*.tcl`). Every other stage is shared and unchanged, so releases 1.0
and 1.1 are built as before.

**Release 1.1 is signed off** (tag `v1.1`). It puts the rank-0 beam's accumulated power into bits
[123:102] of every index beat (`doc/interface.rst`, section Rank-0 power), and it is a functional
ECO on release 1.0's routed database: 134 cells added, none moved, the outline, pins and abstract
unchanged. `make signoff RECORD=1` in a clean clone of commit 0681a87 rebuilt release 1.0 from
synthesis and release 1.1 from its patched sources and release 1.0's final database, and both
configurations gave **SIGNOFF PASS** (`signoff/orpiment_gob.toml` with 29 checks passed,
`signoff/orpiment_gob_eco.toml` with 30, the record check writing the figures rather than
comparing them). Every own check passed on both final netlists. The whole run took 54 minutes.
The figures below come from it, and it wrote both releases' rows of `runs/signoff.csv` (`runs/`,
record Release 1.1). Both final DEFs and netlists equal those built in the working checkout.
`signoff run signoff/orpiment_gob_eco.toml --release` in the same clone then gave **SIGNOFF
PASS** with 31 checks, the record included, as a release with nothing open. CI (`.ci/run`) passed
on a clean clone of commit 596919e.

Release 1.1's RTL, model and testbench are patches in `eco/`, which `make eco-tree` applies to a
copy of the tree in `build/eco/tree`, so release 1.0's sources and flow stay as they are and still
rebuild release 1.0's layout. The layout ECO (`flow/eco_patch.py`, `flow/functional_eco.tcl`)
takes the new registers' fan-in cones and the changed port drivers from the synthesized patched
RTL, places them with every start cell locked, hangs each new flop on a leaf of its register's
gated clock, stitches the new flops into the nearest chains, routes the changed nets and then runs
the flow's own ECO and final stages. Sign-off of release 1.1 holds it to release 1.0's final
layout (`[frozen]`: ports, pins, pin order, outline, placement) and to the ECO's targets as
goals: no start cell moved, fewer than 300 cells added, at most 242 nets rerouted, setup at SS
at least +37 ps and hold at FF at least +10 ps.

**Release 1.0** (tag `v1.0`) stays signed off as it was: `signoff run --release` on the layout of
commit 0a5336b gave **SIGNOFF PASS** with 30 checks and nothing open (`runs/`, record Release
1.0), and its sign-off configuration passes again in the run above. The RTL was frozen at commit
05e93eb and has changed once since, when the reset synchronizers gained two plain flops. The
outline is core 202.824 by 135.540 um and die 207.144 by 139.860 um. Every row of the design
review (`doc/design_review.rst`) names the test or run that covers it, rows E1 to E7 those of
release 1.1.

`make views`, `make eco-views`, `make compact-views`, `make spares-views` and `make seq-views` build the hand-off views of each release
(GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF and the integration constraints). The LEF
of releases 1.0 and 1.1 is the same and is committed once under `views/`, release 1.0's Liberty
files beside it and release 1.1's under `views/release-1.1/`. Release 2.0's LEF and Liberty files
are under `views/release-2.0/`, release 2.1's under `views/release-2.1/` (its LEF is release
2.0's), and release 2.2's under `views/release-2.2/` (its LEF is release 2.1's). Sign-off holds every committed view equal to a fresh build. `doc/release_checksums.rst`
gives the SHA-256 of each release's synthesized netlist, final DEF, final netlist and GDS.
`doc/integration.rst` is written for the team that places the block, with sections on what
releases 1.1, 2.0, 2.1 and 2.2 change (for 2.0: the outline, the IQ pins 10.224 um lower, the south pins'
new places, the drop and the insertion delays; for 2.1: the new insertion delays, the spare list
and how a metal-only change is asked for and delivered; for 2.2: the masks that change, the four
outputs' new arcs and the spares left).

What stays open or unchecked:

- Release 2.2's testbench carries the beat count with the queues when it joins two models (review
  row S2). The sequence run's racing applies put one outcome on a model whose count came from a
  join, at one of twelve release points (one clock cycle wide), and the run fails if none does; a
  change of the design's apply latency can move that point, and the run then fails rather than
  passing unexercised. Its bad patch in which a core reset leaves the number alone is caught
  because the count before each reset is not 15; a changed stimulus could hit the one case in 16
  where it is.
- The timing step before routing estimates the changed nets from placement. On the first layout
  it read the reset path 7 ps better than the routed result, and it asks for no setup margin, so
  sign-off is the judge of setup. The two spare buffers ahead of a moved flop's scan input follow
  the rehearsal's rule, which assumed gated leaves later than ungated ones; in release 2.2 they are
  earlier, and a hold buffer went on the next flop's scan input instead.
- Release 2.2's `[frozen]` exception list (the 37 nets whose M1 the new vias change) is copied from
  the ECO's run into `signoff/orpiment_gob_seq.toml`. Its final database is read back from the DEF,
  so it lacks release 2.1's dont_touch marks on the spares; a later change made from release 2.2's
  database must set them again. The spare patch step refuses constants: a change that needs one
  would have to be bound to spare tie nets, which is not written.
- The mask comparison judges the base layers only; the metal layers are reported, and held to
  release 2.1 net by net by the held-wire comparison and sign-off's frozen check.
- Release 2.1's metal-only ECO rehearsal is open on its `cells_moved` goal, as above. It moved
  seven cells; changed ports, several registers at once and a change on `pclk` were not laid out,
  the changed tie and clock nets are routed again whole, the router's stop on a pin without access
  is not retried, and the mapping weighs distance and not timing, which only the timing step after
  it checks (record Spare ECO rehearsal).
- A metal-only change holds M1 only outside the nets it rewires: every pin is on M1, and the new
  vias' M1 enclosures reach past the 18 nm pin bars.
- The capacity probe now synthesizes release 1.1's patch onto the spare functions, and all 127
  cells of the result map within 25 um, five inverters at 24.9 um. The registers are still aimed
  at their namesakes in release 2.1, which already holds that change, so the places are those of
  a layout built for it.
- The spare check counts a unit's cells by their names, which synthesis keeps mostly on registers,
  so a unit's reach is that of its flops. It reads the plan's counts from
  `scripts/spare_targets.toml`, which repeats `flow/spares.tcl`. After a change it takes the
  list of used spares that the ECO writes; the bad input of that list (`make
  check-spares-used-case`) needs a layout of a change, so it runs in `make signoff`, not in CI.
- Spare flops are not kept from repair (the tree builder stops on a kept flop); the spare check
  shows they kept their cells. The 153 spare flops on ungated trees raise the idle share to 7.8%
  (release 2.0: 6.3%) and lower the gated share to 96.4%, and the `pclk` tree is 19 ps later.

- The mutant check passes (28 of 30 and 19 of 20), but three mutants survive: two in the column
  stage's saturation arithmetic (bit 33 of a difference stuck at 0 in the saturation test, bit 10
  of the shifted constant operand inverted) and the enable of the sorter's `slot_free_slot`. No
  test can catch them, because none changes an output: the first needs a sum below -3 x 2^31
  that the operand ranges never reach, the second changes only bits below those that the rounding
  reads, and the third loads the same slot number one cycle earlier, before anything reads it.
  `make check-equivalent-mutants` proves each equivalent to the original unit, with two limits:
  the first proof rests on sign copies that synthesis joins as equal from reset on, and the third
  is proved on a view of the sorter that shows the slot only as the scheduler reads it
  (`tools/README.rst`). The sign-off command still counts all three as survivors.
- The RTL match is not a full proof: 829 of 34,790 compare points (830 of 34,922 in release 1.1)
  rest on 20,000 random cycles.
- DRC ran on 59 of the die's 294 windows, as the command draws them; 30,377 markers (30,585 in
  release 1.1) in nine rule classes that stock blocks also break are not judged. The macros have no layout in the kit, so
  DRC and LVS take them as their LEF pins.
- Figures that involve the macros (their timing paths, their power, the static drop) rest on the
  kit's typical-only, abstract SRAM views and are estimates.
- Hold at FF has 10.5 ps of margin in release 1.0 and 10.4 ps in release 1.1, which is what the
  block leaves a chip top. SLVT is at 23.5% and 23.4% of cells against a limit of 25%, up from
  19.4% before release 1.0, since the repairs now hold a real 40 ps setup margin. The
  partial-load power ratio has 4 points of margin.
- Release 1.1's patch takes whole cones back to registers and matches no gates, so 24 gates of
  the empty flag duplicate logic that release 1.0 already has. The extra load on
  `u_scheduler.index_pointer[2]` cost a clock-gate enable path 51 ps of setup (+178.2 ps left).
- Release 1.1's limit of 242 rerouted nets is the 194 nets whose pins the patch changes plus a
  quarter for the router's cleanup, which in this run moved 44 neighbouring nets (238 in all).
  How far that cleanup may spread was not derived.
- The layout ECO's handling of a router stop on a pin without an access point ran only on a stop
  that a test hook makes (`make check-eco-pin-access-case`); the real error did not occur. For the
  gather's run of new flops no nearby scan flop had the clocks that the stitching asks for, and
  the nearest was taken; that shift path holds +17.8 ps at FF.
- The timing models read up to 21 ps worse than the routed block on a few APB and `m_beam_tready`
  checks (listed in the integration notes). None reads better.
- Release 2.0 keeps 10.7 ps of hold at FF and 23.0% SLVT, as close to their limits as release
  1.x. Its timing models read up to 16.9 ps worse than the routed block on 49 port checks (APB
  outputs' hold at SS the most), and none better.
- Of the three outline trials only the chosen one (1.35:1) was signed off. The trials at 1.2:1 and
  1.5:1 were judged by the flow's own timer and router (record Compact outline trials).
- The floorplan check's bad inputs for the macro pairs, the pins and the settings are cut from
  the layout's own DEF, so `make check-floorplan-case` needs a built layout (CI has the clock
  tree stage's). Its expected lines name the 513 ports and the ring macros' instances, its pins
  item reads the top module's port list only in the RTL's present style (another style fails),
  and it runs the settings files, so a settings file that called a layout command would stop it.
- LANES = 8 is not signed off. Its top-level testbench runs (`make check-lanes8`) pass all but
  the workload run, which at half the lanes runs past its time limit, since the rate halves.
- The locked limits plan 104,000 cells, twice the statement of work's estimate of about 52,000
  (row `lock/cells` in `signoff/pending`).

## Targets and results

Figures come from `make signoff RECORD=1` of commit 0681a87 in a clean clone, which rebuilt both
releases, recorded in `runs/signoff.csv`, and the project's own checks ran on both final netlists.
Release 1.0's figures equal those of its release run on the layout of commit 0a5336b. Release
2.0's column comes from `make signoff RECORD=1` of commit 9796f63 in a clean clone, which rebuilt
all three layouts and ran the own checks on each. Release 2.1's column comes from `make signoff
RECORD=1` of commit 6c6e690 in a clean clone, which rebuilt all four layouts and ran the own checks
on each, and its last two rows from `make spare-probe` and `make spare-signoff` on that layout.
Release 2.2's column comes from `signoff run signoff/orpiment_gob_seq.toml --release` at commit
a92cdd3 on the build of `make signoff RECORD=1` of the same commit in a clean clone, and its
own-check figures from that clean run.

| target | specification | release 1.0 | release 1.1 | release 2.0 | release 2.1 | release 2.2 | source |
|---|---|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | +53.3 ps (func), +1,579 ps (shift at 10 ns) | the same | +56.4 ps (func), +1,505 ps (shift) | +58.5 ps (func), +1,480 ps (shift) | +58.5 ps (func), +1,480 ps (shift) | sign-off slack |
| hold at SS, TT and FF, 8 ps uncertainty | met | +29.3 / +19.6 / +10.5 ps in both modes | +29.3 / +19.6 / +10.4 ps | +27.8 / +17.4 / +10.7 ps in both modes (goal at FF: at least +10) | +31.1 / +18.1 / +10.7 ps in both modes (goal at FF: at least +10) | +31.2 / +18.1 / +10.7 ps in both modes (goal at FF: at least +10) | sign-off slack |
| APB clock, asynchronous | 100 MHz | met in both modes; every crossing has its scheme | the same | the same | the same | the same | sign-off slack, crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | the same | the same | the same | the same | sign-off corners |
| west, east and south port budgets | 380 ps, 420 ps, 4 ns | in the SDC from the mean clock arrival; port skew 11 ps (func), 16 ps (shift) | port skew 13 ps (func), 16 ps (shift) | port skew 10 ps (func), 16 ps (shift) | port skew 9 ps (func), 12 ps (shift) | port skew 9 ps (func), 12 ps (shift); `m_index_tdata[127:124]` now timed from `clk` | sign-off sdc, clocks |
| clock tree | built, sharp edges | latency 210 ps mean at SS, skew 28 ps, slew 28 ps; balanced after the macros, chains stitched along its leaves | the same; new flops on their registers' leaves | latency 215 ps mean at SS, skew 31 ps, slew 33 ps | latency 203 ps mean at SS, skew 25 ps; spare flops on the ungated trees | latency 203 ps mean at SS, skew 25 ps; four used spare flops moved onto the index gate's leaves | sign-off clocks |
| outline | about 1.5:1, 52% starting utilization | core 202.824 x 135.540 um (1.50:1), 52.0% at the floorplan, 56.4% routed; die 28,971 um2 against the goal of 28,972 | the same outline, 56.4% routed | core 168.588 x 125.280 um (1.35:1), 67.8% at the floorplan, 73.1% routed; die 22,409 um2 against the goal of 22,500 | release 2.0's outline; 67.1% at the floorplan, 73.6% routed; die 22,409 um2 | release 2.1's outline and cells, 73.6% routed; die 22,409 um2 | floorplan report, sign-off placement |
| signal layers | M1 to M7, one M7 track in three kept free | met; 3,169 M7 positions, every third reserved | the same | met; 2,634 M7 positions, every third reserved | the same as release 2.0 | the same as release 2.1; the change routed on M2 to M7 | `make check-floorplan`, sign-off routing |
| power grid | M8 and M9 | M9 straps are the supply pins; M8/M9 mesh over M7 straps, M2 rails, bank grids | the same | the same grid; 34 M9 straps of each net | release 2.0's grid | release 2.1's grid, unchanged | `flow/pdn.tcl` |
| static IR drop | at most 3% per rail | 1.72% (12.0 mV) on VSS, 1.48% on VDD, estimate | the same | 1.81% (12.7 mV) on VSS, 1.43% on VDD, estimate | 1.77% (12.4 mV) on VSS, 1.43% on VDD, estimate | 1.77% (12.4 mV) on VSS, 1.43% on VDD, estimate | sign-off ir |
| SLVT share | at most 25% of cells | 23.5% (13,103 of 55,864) | 23.4% | 23.0% (12,724 of 55,368) | 20.4% (11,522 of 56,424) | 20.4% (11,522 of 56,424) | `make check-vt` |
| idle power | at most 14% of full load (TT) | 6.1% (1.77 of 28.98 mW of standard cells) | 6.1% | 6.3% (1.79 of 28.57 mW) | 7.8% (2.25 of 28.81 mW) | 7.8% (2.24 of 28.81 mW) | `make check-power` |
| a third of groups enabled | at most 45% of full load | 40.9% (11.86 mW) | 40.9% | 41.0% (11.72 mW) | 42.0% (12.10 mW) | 42.0% (12.10 mW) | `make check-power` |
| clock gating | at least 92% of flops | 97.8% (10,872 of 11,121) | 97.8% | 97.8% (10,916 of 11,165) | 96.4% (10,916 of 11,318; 153 spare flops ungated) | 96.5% (10,920 of 11,318; the four used spare flops gated) | `make check-gating` |
| full scan | every flop but the synchronizers' | 11,105 scan flops in 16 chains, all shifted | 11,149, all shifted | 11,149, all shifted | 11,302, all shifted, 153 spare flops among them | 11,302, all shifted, the four moved flops among them | `make check-scan-shift` |
| throughput | at least 66.0 subcarriers/us | 66.42 | 66.42 | 66.42 | 66.42 | 66.42 | testbench workload run |
| size | about 52,000 cells | 44,585 logic cells after synthesis; 55,864 placed, with 3,586 hold buffers | 44,615 after synthesis of the patched RTL; 55,998 placed | 44,615 after synthesis; 55,368 placed, with 3,865 hold buffers | 44,615 after synthesis; 56,424 placed, with 1,545 spares and 2,850 hold buffers | 45,188 logic cells after synthesis of the new tree; release 2.1's 56,424 placed cells, none added | sign-off size, placement |
| DRC, LVS, routing | clean | 0 DRC violations, LVS pass, 0 router violations | the same | the same | the same | the same | sign-off drc, lvs, routing |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make views`; LEF and Liberty committed and rebuilt equal; models never read better than the block | `make eco-views`; the same LEF, Liberty with the new bits' arcs | `make compact-views`; LEF and Liberty in `views/release-2.0/`, rebuilt equal; models never read better than the block | `make spares-views`; release 2.0's LEF byte for byte, Liberty in `views/release-2.1/`, rebuilt equal; models never read better than the block | `make seq-views`; release 2.1's LEF byte for byte, Liberty in `views/release-2.2/`, rebuilt equal; models never read better than the block | sign-off rebuilt, `make check-view-timing`, `check-view-lef` |
| function | testbench, coverage, mutants | 10 runs pass on RTL and netlists; 100% lines, 99.6% branches; mutants 93% and 95% | 11 runs, rank_power added; the same coverage and mutant scores | the same runs, coverage and mutant scores as release 1.1 | the same as release 2.0 | 12 runs, sequence added; the same coverage; mutants 97% and 95% | sign-off bench, gatesim, coverage, mutants |
| ECO (release 1.1) | no start cell moved, fewer than 300 cells added, setup and hold as release 1.0 | | 0 moved, 134 added, 238 nets rerouted (limit 242) |  |  |  | sign-off frozen, goals |
| spare cells (release 2.1) | spares for metal-only changes, held to their plan | | | | 1,545 in 73 clusters and 4 groups, all tied and unloaded, no cell more than 14.4 um from a cluster; 121 of release 1.1's 134 cells map within 25 um, 13 have no spare function; synthesized onto the spare functions, all 127 cells map | 23 used and listed, the other 1,522 held to the plan | `make check-spares`, `make spare-probe` |
| metal-only ECO rehearsal (release 2.1) | no cell added or moved, every other wire held | | | | 0 added, none moved in place (2 names exchanged), 27 nets rerouted, all 59,645 other nets unchanged; sign-off open on `cells_moved` |  | `make spare-signoff`, held-wire comparison |
| metal-only change (release 2.2) | no cell added or moved, base layers, fill and every other wire kept | | | | | 0 added, 0 moved, 0 renamed, 38 nets rerouted, all 59,645 other nets unchanged; masks M2 to M7 and V1 to V6 changed, every other layer the same | sign-off frozen, goals, `make seq-masks`, held-wire comparison |

## Building and testing

The project needs the machine's EDA tools: the `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the
ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs first:

    signoff run signoff/orpiment_gob.toml --only lock,design,bench,coverage,mutants

CI (`.ci/run`) then runs the flow through the clock tree (`make ci-flow`), proves the placed
netlist equal to the RTL (`make check-equivalence`), runs `signoff run --early` on the placed DEF
and holds the design with its stitched chains to the floorplan targets (`make check-floorplan`,
and `make check-floorplan-case`, which must fail on a pin placed on the wrong edge). Last it makes
release 1.1's patched tree (`make eco-tree`) and runs its testbench on four bad patches, each of
which must fail (`make check-eco-bench-cases`). It then makes release 2.2's tree (`make seq-tree`),
runs the same sign-off groups on it with `signoff/orpiment_gob_seq.toml`, runs its testbench on
five bad patches (`make check-seq-bench-cases`), and runs the patch steps of the metal-only change
on four bad inputs (`make check-spare-patch-*`). Release 2.2's tree is release 1.1's with the
sequence number patched in, so release 1.1's own sign-off groups, which took almost five minutes,
moved to `make signoff`, where release 1.1's whole sign-off runs them, and CI stays near 25
minutes. For releases 2.0 and 2.1 it runs release 2.1's flow through
the clock tree (`make spares-cts`), whose floorplan, macro, pin and grid steps are release 2.0's and
whose placement adds the spare step, then `signoff run --early` on its placed DEF with
`signoff/orpiment_gob_spares.toml`, the floorplan check with the derivative's outline targets and
every bad input (`make spares-floorplan-check`), and the spare check on the stitched design with
its three bad inputs (`make spares-check-ci`), and the metal-only ECO's mapping on its two stop
cases (`make check-spare-map-cases`). Release 2.0's own placement, without spares, is left to
`make signoff`. CI builds no layout to the end.

| target | what it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, one database per stage under `build/flow/` |
| `make picture`, `picture-final`, `doc-picture`, `doc-units-picture` | pictures of the placed and the routed layout, and of the placed units in colour |
| `make signoff` | the five releases to GDS, their hand-off views, the comparison with the released checksums, the whole sign-off run of each and the own checks on each final netlist (`RECORD=1` renews `runs/signoff.csv`) |
| `make eco-tree`, `eco-synth`, `eco-patch`, `eco-layout`, `eco-gds` | release 1.1: the patched tree, synthesis of its RTL, the patch, the layout ECO on release 1.0's final database, and the flow's ECO and final stages, under `build/eco/` |
| `make eco-views`, `eco-copy-views`, `eco-own-checks` | release 1.1's views (built in the patched tree), the copy of its Liberty into `views/release-1.1/`, and the own checks on its final netlist |
| `make views`, `copy-views` | the hand-off views under `build/flow/views/`, and the copy of the LEF and Liberty into `views/` |
| `make check-view-timing`, `check-view-lef` | the Liberty models' port timing against the routed block at SS and FF, and the LEF's pins and free tracks against the DEF |
| `make check-power`, `check-gating`, `check-vt` | power ratios at TT, gated-flop share, SLVT share, utilization and the clock at the port registers |
| `make check-scan-shift`, `check-xprop` | a shift through all 16 scan chains; a four-state run with no unknown control output after reset (`SCAN_NETLIST` and `XPROP_NETLIST` pick a netlist) |
| `make check-lanes8` | every top-level testbench run but the workload at LANES = 8 |
| `make check-equivalent-mutants` | proofs that the three mutants the mutation check leaves alive change no output |
| `make check-*-case` | each of the project's own checks on its bad input, where it must fail; `check-eco-stops-case` stops the ECO stage on a bad input for each of its three stops, `check-eco-pin-access-case` makes the router stop once in the layout ECO, which must route again |
| `make check-eco-bench-cases` | release 1.1's testbench on four bad patches of the patched tree |
| `make compact-tree`, `compact-place`, `compact-cts`, `compact-gds` | release 2.0: its copy of the patched tree and the derivative's flow to placement, the clock tree or GDS, under `build/compact/` |
| `make compact-views`, `compact-copy-views`, `compact-own-checks`, `compact-floorplan-check` | release 2.0's views, the copy of its LEF and Liberty into `views/release-2.0/`, the own checks on its final netlist, and its floorplan check with both bad inputs |
| `make doc-compact-picture` | the picture of release 2.0's routed layout |
| `make spares-tree`, `spares-place`, `spares-cts`, `spares-gds` | release 2.1: its copy of the patched tree and the flow with the spare step to placement, the clock tree or GDS, under `build/spares/` |
| `make spares-views`, `spares-copy-views`, `spares-own-checks`, `spares-floorplan-check` | release 2.1's views, the copy of its LEF and Liberty into `views/release-2.1/`, the own checks on its final netlist (the spare check among them), and its floorplan check |
| `make check-spares`, `check-spares-case` | the spare check on a DEF of release 2.1 (`SPARE_DEF`, in its tree) and on its three bad inputs |
| `make doc-spares-picture` | the picture of release 2.1's spare cells |
| `make spare-patch`, `spare-map`, `spare-layout`, `spare-final`, `spare-gds`, `spare-signoff` | the metal-only ECO flow on release 2.1 and its rehearsal, under `build/spares_eco/`: the patch, the mapping onto spares, the rewiring with every other wire held and its comparison, the netlist and parasitics, the GDS and the rehearsal's sign-off |
| `make spare-probe` | the mapping of release 1.1's patch onto release 2.1's spares |
| `make check-spare-map-cases`, `check-spare-layout-case`, `check-spare-held-case` | the mapping's two stops (no spare in reach, no spare function), the layout step's stop on a spare that is not free, and the held-wire comparison on a moved wire and a moved cell |
| `make seq-tree`, `seq-synth`, `seq-patch`, `seq-map`, `seq-layout`, `seq-gds` | release 2.2: its copy of the patched tree with `eco/seq`, the whole tree's synthesis, the change's own logic synthesized onto the spare functions and bound to release 2.1's netlist, the mapping, the layout with the timing step and the held wires, and the GDS, under `build/seq/` |
| `make seq-views`, `seq-copy-views`, `seq-own-checks`, `seq-masks` | release 2.2's views (its LEF must equal release 2.1's), the copy into `views/release-2.2/`, the own checks on its final netlist (the spare check with the used spares among them), and the mask comparison with release 2.1 |
| `make check-seq-bench-cases`, `check-spare-patch-cases`, `check-spare-timing-cases`, `check-spares-used-case`, `check-seq-masks-case` | release 2.2's testbench on five bad patches (four of the design, one of the testbench's model join), the patch steps on five bad inputs, the timing step on a raised hold margin and with no buffer in reach, the spare check on a wrong used list, and the mask comparison on a moved cell and a lost layer |
| `make doc-seq-picture` | the picture of release 2.2's change |
| `make release-checksums`, `check-release-checksums` | the SHA-256 of each release's synthesized netlist, final DEF, final netlist and GDS into `doc/release_checksums.rst`, and the comparison of a rebuild with them |
| `make path-groups PATH_STAGE=global_route` | the worst paths by group of a stage's database, as the run records give them |

`build/` is best made a link to a folder outside the checkout. A stage reruns when the content of
its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `orpiment_gob` (release 1.0) |
| `eco/` | release 1.1's changes to the RTL, model and testbench, as patches, and release 2.2's on top of them in `eco/seq/` |
| `model/` | the bit-exact reference model (a SystemVerilog package) |
| `tb/` | the self-checking top-level testbench, ten runs (eleven in release 1.1, twelve in release 2.2) |
| `tests/` | unit benches, the model's self-test, the scan, four-state and power wrappers, and `cases/` with the project's own test inputs |
| `sim/` | simulation models of the kit cells and macros instantiated in the RTL, for the project's own simulations |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | the layout stages, in OpenROAD commands, release 2.0's settings and floorplan, macro and pin steps (`compact*.tcl`), release 2.1's spare settings and step (`spares*.tcl`), and the metal-only ECO flow (`spare_*`) |
| `scripts/` | the project's own checks, the floorplan check's outline targets of each layout (`floorplan_targets/`) and the spare plan's counts (`spare_targets.toml`) |
| `tools/` | everything that names the tools or holds their options |
| `signoff/` | the sign-off configurations of the five releases and of the metal-only ECO rehearsal, their shared part, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release checksums |
| `views/` | the committed LEF abstract and Liberty models, made by `make views copy-views`, release 1.1's Liberty models in `views/release-1.1/` (`make eco-copy-views`), release 2.0's LEF and Liberty models in `views/release-2.0/` (`make compact-copy-views`), release 2.1's in `views/release-2.1/` (`make spares-copy-views`), and release 2.2's in `views/release-2.2/` (`make seq-copy-views`) |
| `runs/` | the run table, the run records and the recorded sign-off figures |
