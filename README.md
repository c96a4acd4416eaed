# Orpiment-GOB

Orpiment-GOB is the uplink grid-of-beams transform and beam selector of a 32T32R massive-MIMO
radio unit. For every subcarrier it forms 64 spatial beams per polarization of a 4x4
dual-polarized array with a 2x-oversampled 2D DFT, measures beam power over each four-PRB group,
keeps the 16 strongest beams, and streams those beams and their indices to the fronthaul packer.
It is one flat ASAP7 block clocked at 1.0625 GHz (941 ps), with four 256x128 ring macros and four
64x64 accumulator banks.

![Routed layout](doc/layout.png)

The picture is the routed layout of the sign-off run below, drawn by `flow/picture.tcl` (`make
doc-picture`).

## Status

**Release 1.0 is signed off** (tag `v1.0`). `signoff run --release` on the layout of commit
0a5336b gave **SIGNOFF PASS** with 30 checks and nothing open, and `make signoff` from a fresh
clone of commit e5d29c1 rebuilt every stage to the same DEF and netlist and passed again, own
checks included (`runs/`, record Release 1.0).

`make signoff RECORD=1` in a clean clone of commit 0a5336b, whose stages had been built from
synthesis to GDS in the same clone at the commit before, built the hand-off views and gave
**SIGNOFF PASS** (29 checks passed, none pending) with the die-area goal of the locked limits, and
every one of the project's own checks passed on its final netlist. The figures below come from that
run, which also wrote `runs/signoff.csv`. The RTL was frozen at commit 05e93eb and has changed once
since, when the reset synchronizers gained two plain flops (`runs/`, record Reset assertion at a
clock edge). The outline is core 202.824 by 135.540 um and die 207.144 by 139.860 um. Every row of
the design review (`doc/design_review.rst`) names the test or run that covers it.

Since the layout signed off at commit 2e15fa9, the clock tree is balanced after the macros are
hung on it, the scan chains are stitched along its leaves, the repairs read slack as sign-off
does, and an ECO stage closes hold on the routed layout (`runs/`, records 11 to 13). Skew fell
from 59 to 28 ps, hold buffers from 8,035 to 3,586, and hold at FF rose from +6.5 to +10.5 ps.

`make views` builds the hand-off views (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF
and the integration constraints). The LEF and both Liberty files are committed under `views/`,
and sign-off holds them equal to a fresh build. `doc/integration.rst` is written for the team
that places the block.

What stays open or unchecked:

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
- The RTL match is not a full proof: 829 of 34,790 compare points rest on 20,000 random cycles.
- DRC ran on 59 of the die's 294 windows, as the command draws them; 30,377 markers in nine rule
  classes that stock blocks also break are not judged. The macros have no layout in the kit, so
  DRC and LVS take them as their LEF pins.
- Figures that involve the macros (their timing paths, their power, the static drop) rest on the
  kit's typical-only, abstract SRAM views and are estimates.
- Hold at FF has 10.5 ps of margin, which is what the block leaves a chip top. SLVT is at 23.5%
  of cells against a limit of 25%, up from 19.4%, since the repairs now hold a real 40 ps setup
  margin. The partial-load power ratio has 4 points of margin.
- The timing models read up to 21 ps worse than the routed block on a few APB and `m_beam_tready`
  checks (listed in the integration notes). None reads better.
- LANES = 8 is not signed off. Its top-level testbench runs (`make check-lanes8`) pass all but
  the workload run, which at half the lanes runs past its time limit, since the rate halves.
- The locked limits plan 104,000 cells, twice the statement of work's estimate of about 52,000
  (row `lock/cells` in `signoff/pending`).

## Targets and results

Figures come from the whole sign-off run of commit 0a5336b (`make signoff RECORD=1` from a clean
checkout), recorded in `runs/signoff.csv`, and the project's own checks ran on its final netlist.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | +53.3 ps (func), +1,579 ps (shift at 10 ns) | sign-off slack |
| hold at SS, TT and FF, 8 ps uncertainty | met | +29.3 / +19.6 / +10.5 ps in both modes | sign-off slack |
| APB clock, asynchronous | 100 MHz | met in both modes; every crossing has its scheme | sign-off slack, crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | sign-off corners |
| west, east and south port budgets | 380 ps, 420 ps, 4 ns | in the SDC from the mean clock arrival; port skew 11 ps (func), 16 ps (shift) | sign-off sdc, clocks |
| clock tree | built, sharp edges | latency 210 ps mean at SS, skew 28 ps, slew 28 ps; balanced after the macros, chains stitched along its leaves | sign-off clocks |
| outline | about 1.5:1, 52% starting utilization | core 202.824 x 135.540 um (1.50:1), 52.0% at the floorplan, 56.4% routed; die 28,971 um2 against the goal of 28,972 | floorplan report, sign-off placement |
| signal layers | M1 to M7, one M7 track in three kept free | met; 3,169 M7 positions, every third reserved | `make check-floorplan`, sign-off routing |
| power grid | M8 and M9 | M9 straps are the supply pins; M8/M9 mesh over M7 straps, M2 rails, bank grids | `flow/pdn.tcl` |
| static IR drop | at most 3% per rail | 1.72% (12.0 mV) on VSS, 1.48% on VDD, estimate | sign-off ir |
| SLVT share | at most 25% of cells | 23.5% (13,103 of 55,864) | `make check-vt` |
| idle power | at most 14% of full load (TT) | 6.1% (1.77 of 28.98 mW of standard cells) | `make check-power` |
| a third of groups enabled | at most 45% of full load | 40.9% (11.86 mW) | `make check-power` |
| clock gating | at least 92% of flops | 97.8% (10,872 of 11,121) | `make check-gating` |
| full scan | every flop but the synchronizers' | 11,105 scan flops in 16 chains, all shifted | `make check-scan-shift` |
| throughput | at least 66.0 subcarriers/us | 66.42 | testbench workload run |
| size | about 52,000 cells | 44,585 logic cells after synthesis; 55,864 placed, with 3,586 hold buffers | sign-off size, placement |
| DRC, LVS, routing | clean | 0 DRC violations, LVS pass, 0 router violations | sign-off drc, lvs, routing |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | `make views`; LEF and Liberty committed and rebuilt equal; models never read better than the block | sign-off rebuilt, `make check-view-timing`, `check-view-lef` |
| function | testbench, coverage, mutants | 10 runs pass on RTL and netlists; 100% lines, 99.6% branches; mutants 93% and 95% | sign-off bench, gatesim, coverage, mutants |

## Building and testing

The project needs the machine's EDA tools: the `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the
ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs first:

    signoff run signoff/orpiment_gob.toml --only lock,design,bench,coverage,mutants

CI (`.ci/run`) then runs the flow through the clock tree (`make ci-flow`), proves the placed
netlist equal to the RTL (`make check-equivalence`), runs `signoff run --early` on the placed DEF
and holds the design with its stitched chains to the floorplan targets (`make check-floorplan`,
and `make check-floorplan-case`, which must fail on a pin placed on the wrong edge).

| target | what it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, one database per stage under `build/flow/` |
| `make picture`, `picture-final`, `doc-picture`, `doc-units-picture` | pictures of the placed and the routed layout, and of the placed units in colour |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run and the own checks (`RECORD=1` renews `runs/signoff.csv`) |
| `make views`, `copy-views` | the hand-off views under `build/flow/views/`, and the copy of the LEF and Liberty into `views/` |
| `make check-view-timing`, `check-view-lef` | the Liberty models' port timing against the routed block at SS and FF, and the LEF's pins and free tracks against the DEF |
| `make check-power`, `check-gating`, `check-vt` | power ratios at TT, gated-flop share, SLVT share, utilization and the clock at the port registers |
| `make check-scan-shift`, `check-xprop` | a shift through all 16 scan chains; a four-state run with no unknown control output after reset (`SCAN_NETLIST` and `XPROP_NETLIST` pick a netlist) |
| `make check-lanes8` | every top-level testbench run but the workload at LANES = 8 |
| `make check-equivalent-mutants` | proofs that the three mutants the mutation check leaves alive change no output |
| `make check-*-case` | each of the project's own checks on its bad input, where it must fail |

`build/` is best made a link to a folder outside the checkout. A stage reruns when the content of
its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `orpiment_gob` |
| `model/` | the bit-exact reference model (a SystemVerilog package) |
| `tb/` | the self-checking top-level testbench, ten runs |
| `tests/` | unit benches, the model's self-test, the scan, four-state and power wrappers, and `cases/` with the project's own test inputs |
| `sim/` | simulation models of the kit cells and macros instantiated in the RTL, for the project's own simulations |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | the layout stages, in OpenROAD commands |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the tools or holds their options |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | the committed LEF abstract and Liberty models, made by `make views copy-views` |
| `runs/` | the run table, the run records and the recorded sign-off figures |
