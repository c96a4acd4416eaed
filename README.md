# Orpiment-GOB

Orpiment-GOB is the uplink grid-of-beams transform and beam selector of a 32T32R massive-MIMO
radio unit. For every subcarrier it forms 64 spatial beams per polarization of a 4x4
dual-polarized array with a 2x-oversampled 2D DFT, measures beam power over each four-PRB group,
keeps the 16 strongest beams, and streams those beams and their indices to the fronthaul packer.
It is one flat ASAP7 block clocked at 1.0625 GHz (941 ps), with four 256x128 ring macros and four
64x64 accumulator banks.

<img src="doc/seq.png" width="480" alt="Release 2.2's change on release 2.1's spare cells">

The picture shows the current release, 2.2, whose sequence number is a change in metal alone on 23
of release 2.1's spare cells, with its rewired nets (`make doc-seq-picture`). The release notes
(`doc/release_notes.rst`) describe each release and show the earlier layouts.

## Targets and results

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
| throughput | at least 66.0 subcarriers/us | 66.42 | 66.42 | 66.42 | 66.42 | 66.42; on RTL also 78.12 at 800 ps and 89.29 at 700 ps | testbench workload run, `make check-periods` |
| size | about 52,000 cells | 44,585 logic cells after synthesis; 55,864 placed, with 3,586 hold buffers | 44,615 after synthesis of the patched RTL; 55,998 placed | 44,615 after synthesis; 55,368 placed, with 3,865 hold buffers | 44,615 after synthesis; 56,424 placed, with 1,545 spares and 2,850 hold buffers | 45,188 logic cells after synthesis of the new tree; release 2.1's 56,424 placed cells, none added | sign-off size, placement |
| DRC, LVS, routing | clean | 0 DRC violations, LVS pass, 0 router violations | the same | the same | the same | the same | sign-off drc, lvs, routing |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make views`; LEF and Liberty committed and rebuilt equal; models never read better than the block | `make eco-views`; the same LEF, Liberty with the new bits' arcs | `make compact-views`; LEF and Liberty in `views/release-2.0/`, rebuilt equal; models never read better than the block | `make spares-views`; release 2.0's LEF byte for byte, Liberty in `views/release-2.1/`, rebuilt equal; models never read better than the block | `make seq-views`; release 2.1's LEF byte for byte, Liberty in `views/release-2.2/`, rebuilt equal; models never read better than the block | sign-off rebuilt, `make check-view-timing`, `check-view-lef` |
| function | testbench, coverage, mutants | 10 runs pass on RTL and netlists; 100% lines, 99.6% branches; mutants 93% and 95% | 11 runs, rank_power added; the same coverage and mutant scores | the same runs, coverage and mutant scores as release 1.1 | the same as release 2.0 | 12 runs, sequence added; the same coverage; mutants 97% and 95% | sign-off bench, gatesim, coverage, mutants |
| ECO (release 1.1) | no start cell moved, fewer than 300 cells added, setup and hold as release 1.0 | | 0 moved, 134 added, 238 nets rerouted (limit 242) |  |  |  | sign-off frozen, goals |
| spare cells (release 2.1) | spares for metal-only changes, held to their plan | | | | 1,545 in 73 clusters and 4 groups, all tied and unloaded, no cell more than 14.4 um from a cluster; 121 of release 1.1's 134 cells map within 25 um, 13 have no spare function; synthesized onto the spare functions, all 127 cells map | 23 used and listed, the other 1,522 held to the plan | `make check-spares`, `make spare-probe` |
| metal-only ECO rehearsal (release 2.1) | no cell added or moved, every other wire held | | | | 0 added, none moved in place (2 names exchanged), 27 nets rerouted, all 59,645 other nets unchanged; sign-off open on `cells_moved` |  | `make spare-signoff`, held-wire comparison |
| metal-only change (release 2.2) | no cell added or moved, base layers, fill and every other wire kept | | | | | 0 added, 0 moved, 0 renamed, 38 nets rerouted, all 59,645 other nets unchanged; masks M2 to M7 and V1 to V6 changed, every other layer the same | sign-off frozen, goals, `make seq-masks`, held-wire comparison |

Releases 1.0 and 1.1 take their figures from `make signoff RECORD=1` in a clean clone of commit
0681a87, which rebuilt both releases, recorded them in `runs/signoff.csv` and ran the project's own
checks on both final netlists. Release 1.0's figures equal those of its release run on the layout
of commit 0a5336b. Release 2.0's column comes from `make signoff RECORD=1` in a clean clone of
9796f63 and release 2.1's from one of 6c6e690, each of which rebuilt every layout up to its own and
ran the own checks on each, and release 2.1's last two rows from `make spare-probe` and `make
spare-signoff` on that layout. Release 2.2's column comes from `signoff run
signoff/orpiment_gob_seq.toml --release` at a92cdd3 on the build of `make signoff RECORD=1` of the
same commit in a clean clone, and its own-check figures from that clean run. The function row
and release 2.2's rates at 800 and 700 ps were measured again on the testbench of commit d566081
(record Testbench at any period), with the same coverage and mutant figures.

## Releases

| release | tag | commit | configuration | signed off by | state |
|---|---|---|---|---|---|
| 2.2, sequence number in metal | `v2.2` | 4c62513 | `signoff/orpiment_gob_seq.toml` | `make signoff RECORD=1` in a clean clone of a92cdd3 on the new machine, then `--release` in that clone at a92cdd3 (31 checks) | signed off |
| 2.1, spare cells | `v2.1` | 109e204 | `signoff/orpiment_gob_spares.toml` | `make signoff RECORD=1` in a clean clone of 6c6e690, then `--release` in that clone at b8bce34 (31 checks) | signed off |
| 2.0, compact derivative | `v2.0` | cb132c3 | `signoff/orpiment_gob_compact.toml` | `make signoff RECORD=1` in a clean clone of 9796f63, then `--release` in that clone at 05960cc (31 checks) | signed off |
| 1.1, rank-0 power as a functional ECO | `v1.1` | dfbe032 | `signoff/orpiment_gob_eco.toml` | `make signoff RECORD=1` in a clean clone of 0681a87, then `--release` in that clone (31 checks) | signed off |
| 1.0 | `v1.0` | f5d16b9 | `signoff/orpiment_gob.toml` | `signoff run --release` at 74adc01 on the layout of 0a5336b (30 checks) | signed off |
| rehearsal of a metal-only change on 2.1 | none | | `signoff/orpiment_gob_rehearsal.toml` | `make spare-signoff` at cbfa675 on release 2.1's layout (28 checks passed) | open on `cells_moved` |

The testbench of every release holds at any core clock period and with more latency in the core
since commit d566081 (record Testbench at any period). Its racing applies and reset cases are
placed from the `pclk` edge that completes the APPLY write, and each run fails when its case found
nothing to exercise. Every run of release 2.2's testbench passes on RTL at 0.941, 0.800 and
0.700 ns and with two more cycles of core latency, every bad patch still fails at 0.941 and
0.800 ns, and the sign-off groups lock, design, bench, coverage and mutants pass for all five
configurations. CI (`.ci/run`, 19 steps) passed on a clean clone of d566081 in 24 minutes, and
`make signoff` in that clone rebuilt the five layouts equal to their checksums and gave SIGNOFF PASS
for all five configurations on the new testbench, netlist simulations included. No RTL or layout
changed, so the releases stand as listed.

At power-up `rst_n` must be held low for at least three `pclk` periods, and `presetn` for two,
since commit a2a6149, because a shorter core reset can take the apply request before the register
block has cleared it and start on a random configuration (record Power-up resets, `make
probe-power-up` at ea5e7a4: 29 of 200 power-ups with a shorter core reset took one, none of 300
within the limit). The same commit states that `apb_prdata` and `apb_pslverr` are combinational in
the access phase, and closes several rules the interface document left open. Only documents
changed, so every release stands as signed off.

`--release` is `signoff run <configuration> --release` on that build. `make signoff` signs off all
five releases again, and its last run (a92cdd3) found each equal to its checksums in
`doc/release_checksums.rst`. `doc/integration.rst` is written for the team that places the block.

## Tools

Sign-off is the machine's `signoff` command, and only SIGNOFF PASS counts as signed off. The
synthesis tool, the router, the simulator and the equivalence checker come with the machine, and
`tools/README.rst` gives their versions and the steps each one runs. The layout scripts use
OpenROAD's commands, and KLayout merges the GDS. The project also needs make, python3, gzip and the
ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

## Building and testing

The test command is `.ci/run`. On a clean clone it checks the free space, then runs 19 steps in
about 20 to 25 minutes and stops at the first that fails. It builds no layout to the end, and
leaves release 1.1's own sign-off groups (almost five minutes) and release 2.0's placement without
spares to `make signoff`, because release 2.2's tree is release 1.1's with the sequence number
patched in and release 2.1's flow runs release 2.0's floorplan steps.

| releases | what `.ci/run` runs |
|---|---|
| 1.0 | sign-off groups lock, design, bench, coverage and mutants (`signoff run signoff/orpiment_gob.toml --only lock,design,bench,coverage,mutants`), the flow through the clock tree (`make ci-flow`), the placed netlist proved equal to the RTL (`make check-equivalence`), `signoff run --early` on the placed DEF, and the floorplan check on the stitched design (`make check-floorplan`) and on a pin placed on the wrong edge, where it must fail (`make check-floorplan-case`) |
| 1.1 and 2.2 | release 1.1's patched tree (`make eco-tree`) and its testbench on four bad patches, each of which must fail at 0.941 and 0.800 ns (`make check-eco-bench-cases`), then release 2.2's tree (`make seq-tree`), the groups design, bench, coverage and mutants with `signoff/orpiment_gob_seq.toml`, its testbench on five bad patches at both periods (`make check-seq-bench-cases`), every run at 0.941, 0.800 and 0.700 ns (`make check-periods`) and at 0.941 and 0.800 ns with two more cycles of latency (`make check-latency-case`), and the patch steps of the metal-only change on four bad inputs (`make check-spare-patch-synth`, `-cone`, `-reset`, `-inverted`) |
| 2.0 and 2.1 | release 2.1's flow through the clock tree (`make spares-cts`), whose floorplan, macro, pin and grid steps are release 2.0's and whose placement adds the spare step, `signoff run --early` on its placed DEF with `signoff/orpiment_gob_spares.toml`, the floorplan check with the derivative's outline targets and every bad input (`make spares-floorplan-check`), the spare check on the stitched design with its three bad inputs (`make spares-check-ci`), and the mapping's two stop cases (`make check-spare-map-cases`) |

`make signoff` builds the five releases to GDS with their hand-off views, compares them with the
release checksums, runs the whole sign-off and the own checks of each (`RECORD=1` renews
`runs/signoff.csv`), and runs release 2.2's testbench at every period and with more latency. It takes about 3 hours on a clean build. Each release's targets are in the
release notes.

| target | what it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | release 1.0's flow, one database per stage under `build/flow/` |
| `make eco-gds`, `compact-gds`, `spares-gds`, `seq-gds` | the layouts of releases 1.1, 2.0, 2.1 and 2.2, each in its own tree under `build/` |
| `make views`, `copy-views`, `check-view-timing`, `check-view-lef` | the hand-off views under `build/flow/views/`, the copy of the LEF and Liberty into `views/`, the Liberty models' port timing against the routed block at SS and FF, and the LEF's pins and free tracks against the DEF |
| `make check-power`, `check-gating`, `check-vt`, `check-scan-shift`, `check-xprop` | power ratios at TT, gated-flop share, SLVT share, utilization and the clock at the port registers, a shift through all 16 scan chains, and a four-state run with no unknown control output after reset (`SCAN_NETLIST` and `XPROP_NETLIST` pick a netlist) |
| `make check-periods`, `check-latency-case` | every run of release 2.2's testbench at 0.941, 0.800 and 0.700 ns with the workload's rate at each, and at 0.941 and 0.800 ns with a register slice on the IQ input and on both output streams |
| `make probe-power-up` | the power-up case from a random start state over 100 seeds in each of five release times of the resets (not in CI) |
| `make check-lanes8`, `check-equivalent-mutants` | every top-level testbench run but the workload at LANES = 8, and the proofs that the three mutants the mutation check leaves alive change no output |
| `make check-*-case` | each of the project's own checks on its bad input, where it must fail |
| `make release-checksums`, `check-release-checksums` | the SHA-256 of each release's synthesized netlist, final DEF, final netlist and GDS into `doc/release_checksums.rst`, and the comparison of a rebuild with them |
| `make picture`, `picture-final`, `doc-picture`, `doc-units-picture` | pictures of the placed and the routed layout, and of the placed units in colour |
| `make path-groups PATH_STAGE=global_route` | the worst paths by group of a stage's database, as the run records give them |

`build/` is best made a link to a folder outside the checkout. A stage reruns when the content of
its inputs changes.

## What is open

Each item is given in full in the release notes, in the section of the release named.

- No register-block reset during an apply loses it, because the core sees the request long before the reset acts. The count of outcomes decided by a joined beat count overstates them, and a core input latency above about 19 ns would stop the racing search (record Testbench at any period).
- The power-up case runs one phase of `pclk` against `clk`, and the limit at other phases rests on reading the RTL. The bounds on BUSY and on status events in the interface document were read in the RTL and not simulated (record Power-up resets).
- The bad patch in which a core reset leaves the number alone is caught only because the count before each reset is not 15 (2.2).
- The timing step of a metal-only change read the reset path 7 ps better than routing on the first layout and asks for no setup margin, so sign-off judges setup. Its scan-input buffers follow the rehearsal's assumption that gated leaves are later than ungated ones, which is not so in 2.2 (2.2).
- Release 2.2's `[frozen]` exception list (37 nets) is copied by hand from the ECO's run, its final database is read back from the DEF without the spares' dont_touch marks, and the patch step refuses constants because binding to spare tie nets is not written (2.2).
- The mask comparison judges the base layers only, and M1 is held only outside the rewired nets, because the new vias' enclosures reach past the pin bars (2.2).
- Pending in `signoff/pending`: the rehearsal's `cells_moved` counts 2, because the used spare flop and the freed register exchange names (2.1), and `lock/cells` plans 104,000 cells, twice the estimate (1.0).
- The rehearsal laid out seven cells only and its mapping weighs distance, not timing, and the capacity probe aims registers at namesakes in a layout that already holds the change (2.1).
- The spare check counts a unit's cells by name, repeats the plan's counts in `scripts/spare_targets.toml`, and its bad used list needs a layout of a change, so it runs only in `make signoff`. Spare flops are not kept from repair, and on ungated trees they raise idle power to 7.8% (2.1, 2.2).
- Three mutants survive the sign-off count, and `make check-equivalent-mutants` proves them equivalent with two limits (1.0).
- The RTL match rests on random cycles for 829 of 34,790 compare points, and DRC is judged only on the windows the command draws, with the macros taken as their LEF pins (1.0).
- Macro figures rest on the kit's typical-only abstract SRAM views and are estimates (1.0).
- Hold at FF (10.4 to 10.7 ps), SLVT (up to 23.5%) and partial-load power keep small margins, and the timing models read up to 21 ps worse than the block (1.0, 1.1, 2.0).
- Release 1.1's patch duplicates 24 gates, its 242-net reroute limit was not derived, and its pin-access retry ran only on a test hook (1.1).
- Only the chosen outline trial of release 2.0 was signed off (2.0).
- The floorplan check's bad inputs need a built layout and read the RTL's present port style (1.0).
- LANES = 8 is not signed off, because the workload run times out at half the rate (1.0).

## Repository

`rtl/` holds the Verilog (one module per file, top `orpiment_gob`), and `eco/` and `eco/seq/` the
patches of releases 1.1 and 2.2 to the RTL, model and testbench. `model/` is the bit-exact reference
model (a SystemVerilog package) and `tb/` the self-checking top-level testbench. `tests/` has the
unit benches, the model's self-test, the scan, four-state and power wrappers and the project's test
inputs (`cases/`), and `sim/` the models of the kit cells and macros for our own simulations.
`constraints/` holds the SDC by clock and interface (modes `func` and `shift`), `flow/` the layout
stages in OpenROAD commands, `scripts/` the project's own checks with the floorplan targets of each
layout (`floorplan_targets/`) and the spare plan's counts, and `tools/` everything that names the
tools or holds their options. `signoff/` has the sign-off configurations, their shared part, the
locked limits and the pending list, `doc/` the documents, `views/` the committed views and `runs/`
the run table, the run records and the recorded sign-off figures.
