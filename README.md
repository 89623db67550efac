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

**The RTL carries the restart fix (c91457c), and no top layout exists on
it yet. The partition, whose RTL did not change, gives SIGNOFF PASS on a
rebuild from an empty build folder (run 103); the top's new layout stopped
at its first global route (run 104); the signed-off top is release 1.3's,
on the RTL before the fix.** After a stop and a restart the estimator had
taken the frame before the stop as last frame's; the sequencer now clears
the frame-valid flag and the estimator whenever it starts from stopped,
and the bench's motion run holds a restart case that fails on the old RTL
(`runs/corners.rst` section 2). The final stages extract as sign-off
does, one SPEF a corner, and the partition's views are written on them.
Before, the views had carried no wire parasitics, which put the
partition's latest clock path at 1.501 ns for 1.987 ns (slow corner,
section 3). On the new RTL the top's first global route left 1,708 tiles
congested against the stage's limit of 150, where the old RTL leaves 104:
the synthesized netlist changed in five modules, and global placement
spread the change (section 4). Run 98's top, rebuilt on the old RTL
(run 105), stands in for the measurements that need a routed top: flat
timing on the corner SPEF (+0.108 ns setup, +0.046 ns hold), idle power
at the slow corner (14.95% against 15%) and the stand-alone SDC, each of
which gave its session's slack when read alone (section 5). The ECO partition is rebuilt (run 106) and
open on its goal of added cells, as before; without a top on the new RTL
there is no ECO top.

| Configuration | Whole sign-off run | Run |
|---|---|---|
| `gcr_part` | SIGNOFF PASS (setup +0.446 ns, hold +0.077 ns; 29 checks passed) | run 103 at a8a34a9, rebuilt from an empty build folder |
| `gcr_part_eco` | SIGNOFF OPEN: cells added 3,579 above the goal of 2,400; 29 checks passed (setup +0.018 ns, hold +0.069 ns) | run 106 at 806e5f3, ECO run M on run 103 |
| `gcr_top` | not run: no layout on the RTL of c91457c (run 104 stopped at its first global route). Release 1.3: SIGNOFF PASS on the RTL before the fix (run 100, run 98's build) | run 104 |
| `gcr_top_eco` | not run: no top layout to build it on. Release 1.3: SIGNOFF OPEN on levels (run 101) | |

RTL freeze: the RTL of both levels was frozen at commit 51ecaa4. From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit; c91457c changes `rtl/gcr_seq.sv` for the
failing restart case. The ghost-suppression ECO is specified in
`doc/plan.rst` section 12 and applied from the patches in `eco/` to the
frozen partition database (`runs/gcr_part_eco.rst`) and, through the ECO
partition's views, to the routed top (`runs/gcr_top_eco.rst`).

Release 1.3 is commit 98b9853 (`runs/release.rst`, section 1), on the RTL
before the restart fix: the partition and the top give SIGNOFF PASS and
pass the release bars; the ECO partition and the ECO top give SIGNOFF OPEN
and fail the release bars (the ECO partition on its goal of added cells,
the ECO top on mutants and levels). Its views were written without wire
parasitics (`runs/corners.rst` section 3). Release 1.2 (commit 1b0c0ed,
section 2) had the same builds, with the ECO top also open on mutants.
Release 1.1 (commit 0ed70e5, run 97) had the same verdicts without the
SRAM-pin diodes. Release 1.0 (commit 2b7b375) signed off only the
partition, on the column floorplan of run 63.

## What is closed and what is open

Closed:
- The partition `gcr_part`: SIGNOFF PASS, rebuilt from an empty build
  folder in run 103 with the figures of runs 17 and 78, its views now
  written with the wires of sign-off's corner extraction.
- The restart fault: the estimator is cleared whenever the sequencer
  starts from stopped, and the bench's restart case, which fails on the
  RTL before the fix, passes on the RTL of both builds.
- CI guards the ECO build: the patches are applied, and both ECO
  configurations' lock, design and bench checks and their early runs pass
  (`.ci/run` on a clean clone: 14 min 36 s at e9d0d29 on an idle machine, 17 min 56 s at 806e5f3 beside layout runs).
- The ghost-suppression ECO of the partition: it passes every check of its
  sign-off but the goal of added cells (setup +0.018 ns, hold +0.069 ns,
  equivalence, the frozen outline, pins and SRAM placement, DRC, LVS and the
  retroreflector cases on the RTL and the final netlist; the case fails on
  the frozen RTL, as it must), rebuilt in run 106.

Open:
- The top on the present RTL has no layout: run 104's first global route
  left 1,708 tiles congested against the stage's limit of 150, where the
  RTL before the fix leaves 104 (`runs/corners.rst` section 4). So neither
  top configuration has run its whole sign-off on the present RTL, and the
  top's own checks stand on release 1.3's build. The signed-off top is
  release 1.3's (SIGNOFF PASS, run 100), on the RTL before the fix.
- A top layout on the new views must pad its clock root to the
  partition's mean register latency, not to the view's latest clock path,
  which now lies 0.38 ns later (`doc/integration.rst` section 4.3).
- The ECO partition's goal of at most 2,400 added cells (in
  `signoff/pending`): the patch copies each changed register's cone whole
  and adds 3,579.
- The ECO partition's views leave 742 pins of the copied cones without
  parasitics (STA-1648), because those cells carry a '/' in their flat
  names (`doc/integration.rst`, table 13).
- On run 98's layout, rebuilt as run 105, the new figures pass with
  little margin: idle power at the slow corner 14.95% against 15%, and
  flat timing on sign-off's corner extraction +0.108 ns setup and
  +0.046 ns hold (`runs/corners.rst` section 5). A top on the present RTL
  has yet to be measured.
- Weaknesses outside sign-off (`doc/integration.rst`, section 11), measured
  on release 1.3's build: a stricter copy of the kit's antenna deck, which
  counts no driver as protection (`make strict_antenna`), reads cumulative
  ratios of 210.3, 203.6 and 202.8 on run 98's top GDS (limit 200, up to
  220 may stand): one at an SRAM clock pin inside the frozen partition and
  two behind input ports. Neither GDS holds metal fill, so the kit's
  density rules, which sign-off leaves out unless asked, fail at both
  levels (Metal1 31.4% to Metal5 12.6% on the top, against 35%); fill is
  left to the chip (`runs/release.rst`, section 2.6). The chip holds
  110,816 standard cells as placed, against the requirements' size of
  about 85,000; 14,297 of them are tie cells, one for each constant pin,
  most at the reset pins of flops without a reset (`doc/integration.rst`,
  table 13).

## Status

Figures are at the slow corner (1.08 V, 125 C) for setup and over the slow
and fast corners for hold, with setup uncertainty 0.2 ns and 5% derates.
Run records are in `runs/`; `runs/runs.rst` lists every run. The top's rows
are those of release 1.3, on the RTL before the restart fix (run 98's
build), except where run 105 is named: run 105 is that build made again
from commit 8e4f5d8, on which the new extraction and idle corner were
measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 103 at a8a34a9, rebuilt from an empty build folder (release 1.3: run 102, the same figures) |
| Whole sign-off, ECO partition | SIGNOFF PASS | SIGNOFF OPEN: cells added 3,579 against 2,400 | run 106 at 806e5f3 (ECO run M, on run 103; release 1.3: run 102, the same figures) |
| Whole sign-off, top | SIGNOFF PASS | not run on the present RTL: no layout (run 104's first global route left 1,708 tiles congested, limit 150). Release 1.3: SIGNOFF PASS | run 104; release 1.3: run 100 at 980ee8c, run 98's build |
| Whole sign-off, ECO top | SIGNOFF PASS | not run on the present RTL: no top layout. Release 1.3: SIGNOFF OPEN on levels (the ECO partition is open) | release 1.3: run 101 at d3df466, run 99's build |
| `clk_smp` setup, partition | slack >= 0 at 7.5 ns | +0.446 ns | run 103 (run 17's figure) |
| Hold, partition | slack >= 0 | +0.077 ns | run 103 |
| Partition power, typical corner | | 10.28 mW | run 103 |
| ECO partition setup and hold | slack >= 0 | +0.018 ns, +0.069 ns (run K: +0.033 ns) | run 106 (ECO run M), as run 102 |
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
| Input to pair sum latency | 13 cycles | 10 at worst (9 to 10 over the four phases) | `scripts/latency.sh` at 806e5f3 (the present RTL) |
| Four-state run from reset through two frames | no unknown control output | none, on the frozen and on the ECO RTL | `make four_state_sim eco-four_state_sim` at 806e5f3 (the present RTL) |
| Scan shift, every chain | pattern back after the chain's length | 20 chains, 15,480 flops, 13 lockup latches; ECO build 20 chains, 16,128 flops | `scripts/scan_shift_sim.sh` and `make eco-scan_shift_sim`, release 1.3 (builds of runs 98 and 99) |
| Idle power ratio, standard cells, slow corner | 15% | 14.95% (6.739 mW idle against 45.088 mW sustained workload) on run 105; at the typical corner the same netlists read 14.82% (release 1.3), the ECO build 14.40% | `scripts/idle_power.sh` at 806e5f3 on run 105; typical corner: release 1.3 (builds of runs 98 and 99) |
| Flat timing across both levels, sign-off's extraction at each corner | slack >= 0 | setup +0.108 ns (func, slow), hold +0.046 ns, on run 105 (release 1.3 on the nominal SPEF: +0.284 ns, +0.039 ns; ECO build +0.101 ns, +0.041 ns) | `scripts/flat_timing.sh` at 806e5f3 on run 105 |
| Hand-off SDC read alone | the resolving session's slack | all 8 files equal to 0.1 ps (top func, slow: +0.0690 ns setup) | `scripts/handoff.sh` at 806e5f3 on runs 103 and 105 |
| Mutants, all modules and control | 85% of 30, 70% of 20 | partition 28 of 30, 16 of 20 (run 103; run 102 read 29 of 30), ECO partition 29 of 30, 19 of 20 (run 106); release 1.3's top 29 of 30, 17 of 20 with the gate bench (27 of 30 by the design's bench alone); ECO top 28 of 30, 18 of 20 with the gate bench (25 of 30 alone, which fails the release bar) | runs 103 and 106 (partitions); release 1.3: runs 100 and 101 (tops) |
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
| `make ci` | The test command: bench, mutants and coverage of the RTL; the ECO patches applied and both ECO configurations' bench; the partition through placement with its checks; the early sign-off runs of the top and of both ECO levels, the top's placement checks and the clock gate bench |
| `make place-gcr_part` | Partition synthesis, floorplan, grid, scan flops and placement |
| `make final-gcr_part views-gcr_part` | The partition routed, with its GDS, LEF and Liberty at three corners |
| `make final-gcr_top` | The top routed on the partition's views (detailed route of at most 20 passes, then up to three repair rounds on extracted wires, then antenna diodes on the partitions' inputs and beside listed SRAM pins, with a setup round), with its GDS |
| `make overview-gcr_top` | The picture above, from the routed top's GDS, in `build/gcr_top/overview.png` |
| `make checks` | The project's own checks: four-state run, latency, clock gate bench, scan shift, flat timing, idle power, the stricter antenna deck on the top's and the partition's GDS, cells as placed, floorplan and scan targets |
| `make eco-patch-gcr_part` | The ECO's changed cones, patched, placed, repaired and routed globally on the frozen partition database, in `build/eco/gcr_part` (the route, sizing, final and views targets follow it) |
| `make eco-src` | The ghost-suppression ECO's sources: the frozen RTL and bench with the patches in `eco/` applied, in `build/eco/src` |
| `make handoff` | The hand-off views (GDS, LEF with the inputs' gate areas, Liberty, netlists, one SPEF a corner, stand-alone SDC by mode and corner, each read alone and checked) in `build/handoff`, from the ECO build or, with `HANDOFF_FROM=frozen`, the frozen one |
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
- `runs/corners.rst`: the restart fix, sign-off's extraction at each corner in
  the flow, the partition rebuilt, the top's relayout that stopped at its
  first global route, and run 98's top rebuilt for the new measurements
  (runs 103 to 106).
- `runs/gcr_top_gaps.rst`: the three-gap top, its routed build, repair
  stage, port buffers, drivers of long nets and antenna diodes (runs 71
  to 98).
