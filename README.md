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

![Top gcr_top placed on the three-gap floorplan, run 79 (scripts/layout_picture.py via make report-gcr_top): the four partitions, the estimator SRAMs in two rows along the spine, standard cells in the strips and the three band gaps; supply grid hidden](runs/gcr_top_placed.png)

## Where it stands

**Not every level gives SIGNOFF PASS.** The partition `gcr_part` is signed
off. The top `gcr_top`, on a floorplan with three gaps in its SRAM band,
now buffers every port and drives its long nets from placement on (runs
87 to 91, `runs/gcr_top_gaps.rst` section 2.13). Its whole sign-off run
(run 91) meets setup (+0.027 ns) and hold (+0.048 ns) and passes routing,
DRC, LVS, clocks, IR drop, power, equivalence, the gate-level runs and
mutants; it misses on two pins over slew on one net and on one net over
its antenna ratio (`hsize[1]`), and its verdict was SIGNOFF FAIL because
the antenna miss had no pending row and the setup row no longer failed
(both rows now match). The ECO partition is open on its goal of added
cells, and the ECO top (run 91) on the top's two misses, its mutants (25
of 30) and levels.

| Configuration | Whole sign-off run | Run |
|---|---|---|
| `gcr_part` | SIGNOFF PASS (setup +0.446 ns, hold +0.077 ns) | run 78, `make` from an empty build folder at commit aa50cc7 |
| `gcr_part_eco` | SIGNOFF OPEN: cells added above the goal of 2,400 | run 78's ECO build (run K's stages), commit aa50cc7 |
| `gcr_top` | SIGNOFF FAIL: antenna (1 net), slack (a pending row left after setup passed), electrical open (2 pins over slew); 27 checks pass, setup, hold, DRC and LVS among them | run 91, commit 43759c7 |
| `gcr_top_eco` | SIGNOFF OPEN: antenna, electrical (the top's misses), mutants (25 of 30), levels; 27 checks pass, slack, frozen, DRC and LVS among them | run 91, commit 43759c7 |

RTL freeze: the RTL of both levels is frozen at commit 51ecaa4. From there
on an RTL change needs a reason from a report, a review or a failing test,
written in its commit. The ghost-suppression ECO is specified in
`doc/plan.rst` section 12 and applied from the patches in `eco/` to the
frozen partition database (`runs/gcr_part_eco.rst`) and, through the ECO
partition's views, to the routed top (`runs/gcr_top_eco.rst`).

Release 1.0 is commit 2b7b375 (`runs/release.rst`); in it only the
partition gave SIGNOFF PASS, and its top is the column floorplan of run
63, whose detailed route did not converge. The top of runs 78 to 91 is
not released.

## What is closed and what is open

Closed:
- The partition `gcr_part`: SIGNOFF PASS, rebuilt from an empty build
  folder in run 78 with the figures of run 17.
- The ghost-suppression ECO of the partition: it passes every check of its
  sign-off but the goal of added cells (setup +0.033 ns, hold +0.069 ns,
  equivalence, the frozen outline, pins and SRAM placement, DRC, LVS and the
  retroreflector cases on the RTL and the final netlist; the case fails on
  the frozen RTL, as it must).
- The top's timing: setup +0.027 ns and hold +0.048 ns at sign-off (run
  91), and flat timing across both levels passes (+0.222 ns and
  +0.042 ns on run 91's netlists; ECO build +0.128 ns and +0.042 ns).
- The top's ports: every port meets a buffer, and no pin is over a
  capacitance limit (run 91).
- The top's floorplan and route: no detailed-route violation, and
  sign-off finds no DRC result, LVS error, open or short (run 91).

Open (each in `signoff/pending` with its figure and cause):
- Top slew: two pins at 3.44 ns against 2.507 (slow corner), both on the
  net of the gap buffer `gap_cross_global_6`, which drives loads 650 um
  west and 250 um east of it (run 91).
- Top antenna: the net `hsize[1]` over its Metal2 ratio at its port
  buffer (562.56 against 200); its port in the middle of the north edge
  reaches the band over about 900 um (run 91).
- The ECO partition's goal of at most 2,400 added cells: the patch copies
  each changed register's cone whole and adds 3,579.
- The ECO top's mutants: its draw over all modules catches 25 of 30 (85%
  needed); the survivors are listed in `doc/design_review.rst`, table 7.
- Idle power of the frozen build: 15.18% against 15% on run 91's
  netlists, since every sample-bus port now has an `sg13g2_buf_4`
  (0.504 mW of 8.331 mW idle); the ECO build reads 14.75%.

## Status

Figures are at the slow corner (1.08 V, 125 C) for setup and over the slow
and fast corners for hold, with setup uncertainty 0.2 ns and 5% derates.
Run records are in `runs/`; `runs/runs.rst` lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | run 78, commit aa50cc7 |
| Whole sign-off, ECO partition | SIGNOFF PASS | SIGNOFF OPEN: cells added 3,579 against 2,400 | run 78, commit aa50cc7 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: antenna (1 net, no pending row when the run began) and the setup row that no longer failed; electrical open (2 pins over slew) | run 91, commit 43759c7 |
| Whole sign-off, ECO top | SIGNOFF PASS | SIGNOFF OPEN: the top's antenna and electrical rows, mutants 25 of 30, levels (the ECO partition is open) | run 91, commit 43759c7 |
| `clk_smp` setup, partition | slack >= 0 at 7.5 ns | +0.446 ns | run 78 (run 17's figure) |
| Hold, partition | slack >= 0 | +0.077 ns | run 78 |
| Partition power, typical corner | | 10.29 mW | run 78 |
| ECO partition setup and hold | slack >= 0 | +0.033 ns, +0.069 ns | run 78 |
| Top setup, routed | slack >= 0 at 7.5 ns | +0.027 ns (run 85: -0.212 ns at one endpoint) | run 91 |
| Top hold, routed | slack >= 0 | +0.048 ns | run 91 |
| Top slew and capacitance | Liberty and SDC limits | 2 pins over slew on one net (3.442 ns against 2.507), none over capacitance or fanout (run 85: 3, 7 and 0) | run 91 |
| Top ports with a buffer | every port | every port (run 85: 101 without) | run 91 |
| Top detailed route | 0 violations | 0 after the repair stage's routes (12 after the detailed route's 19 passes) | run 91 |
| Top antennas | no net over its ratio | 1 net: `hsize[1]`, Metal2, 562.56 against 200 | run 91 |
| Top DRC and LVS, partitions as black boxes | clean | clean: 0 DRC results over 862 rules; LVS 0 opens, 0 shorts, 39,463 instances compared | run 91 |
| Top port skew and clock slew | 0.5 ns, Liberty | pass (port skew at most 0.377 ns, clock slew 63 ps) | run 91 |
| Top power, typical corner, sustained workload | | 58.43 mW | run 91 |
| Static IR drop, top | 1.5% | 0.133% (VDD), 0.164% (VSS), fed at the 40 TopMetal2 pin shapes of each supply | run 91 |
| Top global route | no overflow | 104 and 135 tiles over on the stage's two routes; the detailed route and the repair stage's routes clear them | run 91 |
| Top aspect ratio | 1.5 | 1.21 (1,881.6 by 2,268.0 um, the outline frozen at RTL freeze) | run 85 |
| Cells, synthesized | 18,000 a partition, 13,000 top | 16,090 a partition, 15,555 top | synthesis, runs 17 and 78 |
| SRAMs | 12 | 12 | synthesis |
| Profile time | 256 cycles | 256 | bench `test=workload` |
| Input to pair sum latency | 13 cycles | 10 at worst (9 to 10 over the four phases) | `scripts/latency.sh`, this session's build |
| Four-state run from reset through two frames | no unknown control output | none, on the frozen and on the ECO RTL | `make four_state_sim eco-four_state_sim`, this session's build |
| Scan shift, every chain | pattern back after the chain's length | 20 chains, 15,480 flops, 13 lockup latches; ECO build 20 chains, 16,128 flops | `scripts/scan_shift_sim.sh` and `make eco-scan_shift_sim-gcr_top`, run 91's netlists |
| Idle power ratio, standard cells | 15% | 15.18%, missed (8.331 mW idle against 54.88 mW sustained workload; the 412 port buffers take 0.504 mW of it); ECO build 14.75% | `scripts/idle_power.sh` and `make eco-idle_power`, run 91's netlists |
| Flat timing across both levels | slack >= 0 | setup +0.222 ns (func, slow), hold +0.042 ns; ECO build +0.128 ns and +0.042 ns | `scripts/flat_timing.sh` and `make eco-flat_timing`, run 91's netlists |
| Mutants, all modules and control | 85% of 30, 70% of 20 | partition 29 of 30, 16 of 20; top 27 of 30, 17 of 20; ECO top 25 of 30 (open), 18 of 20 | partition run 78, top and ECO top run 91 |
| Unit clock gates closed through the idle trace | every gate | all, 4,665 `clk_smp` and 3,499 `hclk` idle cycles | `scripts/gate_bench.sh`, this session's build |
| Retroreflector case, ECO RTL and netlists | no ghost record, every clipped peak flagged | 0 ghost records, 16 flagged on the ECO RTL and in the gate-level runs (frozen RTL: 32 ghost records, 0 flagged) | ECO bench and sign-off gatesim, run 78 |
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
| `make final-gcr_top` | The top routed on the partition's views (detailed route of at most 20 passes, then up to three repair rounds on extracted wires), with its GDS |
| `make checks` | The project's own checks: four-state run, latency, unit gate bench, scan shift, flat timing, idle power, floorplan and scan targets |
| `make eco-patch-gcr_part` | The ECO's changed cones, patched, placed, repaired and routed globally on the frozen partition database, in `build/eco/gcr_part` (the route, sizing, final and views targets follow it) |
| `make eco-src` | The ghost-suppression ECO's sources: the frozen RTL and bench with the patches in `eco/` applied, in `build/eco/src` |
| `make handoff` | The hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC by mode) in `build/handoff`, from the ECO build or, with `HANDOFF_FROM=frozen`, the frozen one |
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
- `runs/release.rst`: release 1.0, its rebuild, its sign-off and release runs.
- `runs/gcr_top_gaps.rst`: the three-gap top, its routed build, repair
  stage, port buffers and drivers of long nets (runs 71 to 91).
