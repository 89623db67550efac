# Wigtown-GCR

Wigtown-GCR is the Golay complementary-pair correlator of an automotive lidar
receiver in IHP SG13G2. Eight APD lines deliver four signed 8-bit samples a
cycle at 133.3 MHz. For every line the A shot's 1,024-bin correlation profile
is held in an SRAM, moved by the line's range-rate offset when the B shot
arrives and added to the B correlation, so that the sidelobes of the pair
cancel. A detector keeps the three strongest maxima above threshold, and the
top merges the detections onto one 64-bit output. The top `gcr_top` holds four
copies of the hardened partition `gcr_part` (two lines each), the shot
sequencer, the detection merger, the range-rate estimator over four SRAMs and
the AHB-Lite register file.

![Top gcr_top of release 1.2, from run 98's GDS (scripts/layout_overview.py via make overview-gcr_top): the four partitions framed in orange, each with its two store SRAMs, the four estimator SRAMs along the spine, and the standard cells of both levels in grey by their outlines and Metal1; wires, fill and the supply grid hidden](runs/gcr_top_overview.png)

## Where it stands

**Release 1.3 (commit 98b9853, runs 100 to 102, on the builds of runs 98
and 99): the partition `gcr_part` and the top `gcr_top` give SIGNOFF PASS;
the ECO build does not.** The top, on a floorplan with three gaps in its
SRAM band, buffers every port and drives its long nets from placement on,
its repair stage on extracted wires splits far loads and sizes the port
buffers, and a last stage puts antenna diodes on the partitions' inputs,
with the gate areas of the routed partition behind them, and beside three
SRAM inputs that a stricter antenna deck read over the limit (runs 87 to
98, `runs/gcr_top_gaps.rst` sections 2.13 to 2.16). Its whole sign-off
run passes all 30 checks that apply: setup +0.133 ns, hold +0.046 ns,
DRC, LVS, antennas, electrical, clocks, IR drop, power, equivalence, the
gate-level runs and mutants. The ECO partition is open on its goal of
added cells, and the ECO top on levels alone, since its partition is
open; its mutant check passes with the clock gate bench as an extra bench
(28 of 30), but at a release only the design's own bench counts, and
there it catches 25 of 30.

| Configuration | Whole sign-off run | Run |
|---|---|---|
| `gcr_part` | SIGNOFF PASS (setup +0.446 ns, hold +0.077 ns) | run 102 at 98b9853, on run 78's build (`make` from an empty build folder at aa50cc7) |
| `gcr_part_eco` | SIGNOFF OPEN: cells added above the goal of 2,400 | run 102 at 98b9853, run 99's ECO partition (run L) |
| `gcr_top` | SIGNOFF PASS (setup +0.133 ns, hold +0.046 ns; 30 checks passed) | run 100 at 980ee8c, run 98's build |
| `gcr_top_eco` | SIGNOFF OPEN: levels (the ECO partition is open); 30 checks pass, mutants (28 of 30 with the gate bench), slack, frozen, DRC and LVS among them | run 101 at d3df466, run 99's ECO build |

RTL freeze: the RTL of both levels is frozen at commit 51ecaa4. From there
on an RTL change needs a reason from a report, a review or a failing test,
written in its commit. The ghost-suppression ECO is specified in
`doc/plan.rst` section 12 and applied from the patches in `eco/` to the
frozen partition database (`runs/gcr_part_eco.rst`) and, through the ECO
partition's views, to the routed top (`runs/gcr_top_eco.rst`).

Release 1.3 is commit 98b9853 (`runs/release.rst`, section 1): `make
signoff`'s runs with `--record` (runs 100 to 102), the own checks, the
release bars on each configuration on a clean tree at 98b9853, and the
hand-off views. In it the partition and the top give SIGNOFF PASS and
pass the release bars; the ECO partition and the ECO top give SIGNOFF OPEN
and fail the release bars (the ECO partition on its goal of added cells,
the ECO top on mutants and levels), so not every level is signed off.
Release 1.2 (commit 1b0c0ed, section 2) had the same builds, with the ECO
top also open on mutants. Release 1.1 (commit 0ed70e5, run 97) had the
same verdicts without the SRAM-pin diodes. Release 1.0 (commit 2b7b375)
signed off only the partition, on the column floorplan of run 63.

## What is closed and what is open

Closed:
- The partition `gcr_part`: SIGNOFF PASS, rebuilt from an empty build
  folder in run 78 with the figures of run 17.
- The top `gcr_top`: SIGNOFF PASS in releases 1.2 and 1.3 (run 98's build), with
  every port buffered, no pin over a slew, capacitance or fanout limit, no
  net over an antenna ratio, DRC 0 and LVS clean; flat timing across both
  levels passes on its netlists (+0.284 ns, +0.039 ns), and the stricter
  antenna deck reads no gate over 220 on its GDS.
- The ghost-suppression ECO of the partition: it passes every check of its
  sign-off but the goal of added cells (setup +0.018 ns, hold +0.069 ns,
  equivalence, the frozen outline, pins and SRAM placement, DRC, LVS and the
  retroreflector cases on the RTL and the final netlist; the case fails on
  the frozen RTL, as it must).

Open (each in `signoff/pending` with its figure and cause):
- The ECO partition's goal of at most 2,400 added cells: the patch copies
  each changed register's cone whole and adds 3,579.
- The ECO top's mutants at a release: with the gate bench as an extra
  bench its draw over all modules catches 28 of 30 (run 101), but the
  release bars count only the design's own bench, which catches 25 of 30
  (85% needed); the survivors are listed in `doc/design_review.rst`,
  table 7.
- Weaknesses outside sign-off (`doc/integration.rst`, section 11): a
  stricter copy of the kit's antenna deck, which counts no driver as
  protection (`make strict_antenna`), reads cumulative ratios of 210.3,
  203.6 and 202.8 on run 98's top GDS (limit 200, up to 220 may stand):
  one at an SRAM clock pin inside the frozen partition and two behind
  input ports. The 585 behind a partition input (run 96) and the 239,
  242 and 228 at SRAM inputs (run 97) are gone. Neither GDS holds metal
  fill, so the kit's density rules, which sign-off leaves out unless
  asked, fail at both levels (Metal1 31.4% to Metal5 12.6% on the top,
  against 35%); fill is left to the chip (`runs/release.rst`, section 2.6).
  The chip holds 110,816 standard cells as placed, against the
  requirements' size of about 85,000; 14,297 of them are tie cells, one for
  each constant pin, most at the reset pins of flops without a reset
  (`doc/integration.rst`, table 13).

## Status

Figures are at the slow corner (1.08 V, 125 C) for setup and over the slow
and fast corners for hold, with setup uncertainty 0.2 ns and 5% derates.
Run records are in `runs/`; `runs/runs.rst` lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | run 102 (release 1.3, commit 98b9853), run 78's build |
| Whole sign-off, ECO partition | SIGNOFF PASS | SIGNOFF OPEN: cells added 3,579 against 2,400 | run 102 (release 1.3, commit 98b9853), run 99 (run L) |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS (run 97a, diodes alone: setup -0.022 ns; run 91: SIGNOFF FAIL on one antenna net) | run 100 (release 1.3, commit 980ee8c), run 98's build |
| Whole sign-off, ECO top | SIGNOFF PASS | SIGNOFF OPEN: levels (the ECO partition is open); release 1.2 also on mutants, 25 of 30 | run 101 (release 1.3, commit d3df466), on run 99's build |
| `clk_smp` setup, partition | slack >= 0 at 7.5 ns | +0.446 ns | run 78 (run 17's figure) |
| Hold, partition | slack >= 0 | +0.077 ns | run 78 |
| Partition power, typical corner | | 10.29 mW | run 78 |
| ECO partition setup and hold | slack >= 0 | +0.018 ns, +0.069 ns (run K: +0.033 ns) | release 1.3 (run 102), run 99's build |
| Top setup, routed | slack >= 0 at 7.5 ns | +0.133 ns (run 97: +0.125 ns; run 96: +0.007 ns; run 85: -0.212 ns) | release 1.3 (run 100), run 98's build |
| Top hold, routed | slack >= 0 | +0.046 ns | release 1.3 (run 100), run 98's build |
| Top slew and capacitance | Liberty and SDC limits | no pin over slew, capacitance or fanout (run 91: 2 over slew; run 85: 3 over slew and 7 over capacitance) | release 1.3 (run 100), run 98's build |
| Top ports with a buffer | every port | every port (run 85: 101 without) | release 1.3 (run 100), run 98's build |
| Top detailed route | 0 violations | 0 after the repair and partition-antenna stages' routes (12 after the detailed route's 19 passes) | release 1.3 (run 100), run 98's build |
| Top antennas | no net over its ratio | 0, with the partitions' gates counted from run 97 on (run 91: `hsize[1]`, Metal2, 562.56 against 200) | release 1.3 (run 100), run 98's build |
| Stricter antenna deck, no driver counted (own check) | cumulative 200, up to 220 may stand | 210.3 at most (run 97: 239.3); ECO build 203.6 (run 97: 241.9); partition GDS alone 210.3, ECO partition none over 200 | `make strict_antenna eco-strict_antenna`, release 1.3, builds of runs 98 and 99 |
| Top DRC and LVS, partitions as black boxes | clean | clean: 0 DRC results over 862 rules; LVS 0 opens, 0 shorts, 39,764 instances compared | release 1.3 (run 100), run 98's build |
| Top port skew and clock slew | 0.5 ns, Liberty | pass (port skew at most 0.375 ns, clock slew 64 ps) | release 1.3 (run 100), run 98's build |
| Top power, typical corner, sustained workload | | 58.20 mW | release 1.3 (run 100), run 98's build |
| Static IR drop, top | 1.5% | 0.132% (VDD), 0.165% (VSS), fed at the 40 TopMetal2 pin shapes of each supply | release 1.3 (run 100), run 98's build |
| Top global route | no overflow | 104 and 135 tiles over on the stage's two routes; the detailed route and the later stages' routes clear them | runs 91 and 97 (runs 96 and 97 reran only the later stages) |
| Top aspect ratio | 1.5 | 1.21 (1,881.6 by 2,268.0 um, the outline frozen at RTL freeze) | run 85 |
| Cells, synthesized | 18,000 a partition, 13,000 top (estimates; the size check's bar is twice each) | 17,076 a partition, 15,555 top | sign-off's `synth_cells`, runs 100 and 102 (release 1.3) |
| Cells as placed, chip | about 85,000 and 12 SRAMs | 110,816 standard cells (22,163 in each partition, 22,164 at the top), of which 14,297 tie cells, one per constant pin; 953 antenna diodes; 12 SRAMs; ECO build 119,652 | `make placed_cells eco-placed_cells` at commit 1dfbe1d, on runs 98 and 99 (`runs/release.rst`, section 2.6) |
| SRAMs | 12 | 12 | synthesis |
| Profile time | 256 cycles | 256 | bench `test=workload` |
| Input to pair sum latency | 13 cycles | 10 at worst (9 to 10 over the four phases) | `scripts/latency.sh`, release 1.3 |
| Four-state run from reset through two frames | no unknown control output | none, on the frozen and on the ECO RTL | `make four_state_sim eco-four_state_sim`, release 1.3 |
| Scan shift, every chain | pattern back after the chain's length | 20 chains, 15,480 flops, 13 lockup latches; ECO build 20 chains, 16,128 flops | `scripts/scan_shift_sim.sh` and `make eco-scan_shift_sim`, release 1.3 (builds of runs 98 and 99) |
| Idle power ratio, standard cells | 15% | 14.82% (8.098 mW idle against 54.65 mW sustained workload; run 91: 15.18%); ECO build 14.40% (8.100 mW against 56.244 mW) | `scripts/idle_power.sh` and `make eco-idle_power`, release 1.3 (builds of runs 98 and 99) |
| Flat timing across both levels | slack >= 0 | setup +0.284 ns (func, slow), hold +0.039 ns; ECO build +0.101 ns and +0.041 ns | `scripts/flat_timing.sh` and `make eco-flat_timing`, release 1.3 (builds of runs 98 and 99) |
| Mutants, all modules and control | 85% of 30, 70% of 20 | partition 29 of 30, 16 of 20 (ECO partition 29 of 30, 19 of 20); top 29 of 30, 17 of 20 with the gate bench (27 of 30 by the design's bench alone); ECO top 28 of 30, 18 of 20 with the gate bench (25 of 30 alone, which fails the release bar) | release 1.3: run 102 (partitions), runs 100 and 101 (tops) |
| Clock gates closed through the idle trace, line gates through A shots | every gate | all 17 gates: 37,320 `clk_smp`, 3,499 `hclk` and 4,496 line-gate edges judged | `make gate_bench`, release 1.3 |
| Retroreflector case, ECO RTL and netlists | no ghost record, every clipped peak flagged | 0 ghost records, 16 flagged on the ECO RTL and in the gate-level runs (frozen RTL: 32 ghost records, 0 flagged) | ECO bench and sign-off gatesim, release 1.3 |
| Coverage, lines and branches | 90% | 100% and 100% (partition); 99.8% and 99.7% (whole RTL) | partition run 78, top run 85 |

## Use

The tools are those of the machine image: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which
the project needs and which alone judges sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants and coverage, the partition through global placement with its checks, and the top's early sign-off run and placement checks |
| `make place-gcr_part` | Partition synthesis, floorplan, grid, scan flops and placement |
| `make final-gcr_part views-gcr_part` | The partition routed, with its GDS, LEF and Liberty at three corners |
| `make final-gcr_top` | The top routed on the partition's views (detailed route of at most 20 passes, then up to three repair rounds on extracted wires, then antenna diodes on the partitions' inputs and beside listed SRAM pins, with a setup round), with its GDS |
| `make overview-gcr_top` | The picture above, from the routed top's GDS, in `build/gcr_top/overview.png` |
| `make checks` | The project's own checks: four-state run, latency, clock gate bench, scan shift, flat timing, idle power, the stricter antenna deck on the top's and the partition's GDS, cells as placed, floorplan and scan targets |
| `make eco-patch-gcr_part` | The ECO's changed cones, patched, placed, repaired and routed globally on the frozen partition database, in `build/eco/gcr_part` (the route, sizing, final and views targets follow it) |
| `make eco-src` | The ghost-suppression ECO's sources: the frozen RTL and bench with the patches in `eco/` applied, in `build/eco/src` |
| `make handoff` | The hand-off views (GDS, LEF with the inputs' gate areas, Liberty, netlists, SPEF, SDC by mode) in `build/handoff`, from the ECO build or, with `HANDOFF_FROM=frozen`, the frozen one |
| `make signoff` | Every level from a clean checkout to GDS, the ECO build of both levels, the sign-off command on each of the four configurations (going on past a level that misses), then the own checks of both builds (hours; not in CI; `SIGNOFF_FLAGS=--record` records the figures) |
| `make release` | The release bars (`signoff run --release`) on each configuration, in `build/signoff/release` |

`build/` is a working folder; each stage is rerun only when the content of its
inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, records and the outcome of requests
  that meet.
- `doc/budgets.rst`: the partition's port budgets and their derivation.
- `doc/floorplan.rst`: the top's floorplan, grid, clocking and scan.
- `doc/integration.rst`: notes for chip integration: pin orders, port budgets,
  clocks, resets, supplies, the partition's abstract and the hand-off views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.
- `runs/release.rst`: releases 1.3, 1.2, 1.1 and 1.0, their sign-off and release runs.
- `runs/gcr_top_gaps.rst`: the three-gap top, its routed build, repair
  stage, port buffers, drivers of long nets and antenna diodes (runs 71
  to 98).
