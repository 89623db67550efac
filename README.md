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

![Top gcr_top placed on the redesigned floorplan, run 48 (scripts/layout_picture.py): partitions, SRAM stacks at the spine's ends, cells in the strips and corridor; supply grid hidden](runs/gcr_top_placed.png)

## Release 1.0

Release 1.0 is commit 2b7b375 (tag `release-1.0`). **Not every level gave
SIGNOFF PASS: only the partition `gcr_part` is signed off.** On its build
inputs each target of `make signoff` was run with `SIGNOFF_FLAGS=--record`
(the build folder held the earlier stages under their content stamps; the
top's global and detailed route ran again and wrote run 63's routed
database byte for byte; run 68), the ECO configurations again after a
better ghost case (run 69), and `make release` ran the release bars on
each configuration on a clean tree (`runs/release.rst`):

| Configuration | Whole sign-off run | Release bars |
|---|---|---|
| `gcr_part` | SIGNOFF PASS | SIGNOFF PASS |
| `gcr_part_eco` | SIGNOFF OPEN: the goal of at most 2,400 added cells (3,579 added) | SIGNOFF FAIL: goals |
| `gcr_top` | SIGNOFF OPEN: routing, antennas, DRC, LVS, slack, clocks and electrical, all from an unfinished detailed route | SIGNOFF FAIL: the same seven checks, since an open item fails |
| `gcr_top_eco` | open on mutants, 24 of 30 caught (85% needed), the top's items and levels (run 69, which printed SIGNOFF FAIL on levels because the ECO partition's run emptied its report folder as it began, `runs/release.rst`); run 68 gave SIGNOFF FAIL at 23 of 30 | SIGNOFF FAIL: mutants, the top's seven checks and levels |

The own checks on the release: the four-state run, latency, unit gate
bench, scan shift (both builds), idle power (11.40%, ECO build 11.07%)
and the floorplan and scan checks pass; flat timing fails (setup
-1.825 ns, hold -0.454 ns) on both builds. `make handoff` writes the 14
hand-off views from the ECO build.

## What is closed and what is open

Closed:
- The partition `gcr_part`: SIGNOFF PASS and the release bars, with
  +0.446 ns setup and +0.077 ns hold at 133.3 MHz.
- The ghost-suppression ECO of the partition (`doc/plan.rst` section 12,
  patches in `eco/`): routed and sized on the frozen database (run K), it
  passes setup (+0.033 ns), hold (+0.069 ns), equivalence, the frozen
  outline, pins and SRAM placement, DRC, LVS and the retroreflector case on
  the RTL and the final netlist; the case fails on the frozen RTL, as it
  must.
- The top's floorplan, scan and placement checks, its bench, coverage and
  mutants (27 of 30), static IR drop (0.19%) and idle power.

Open (each in `signoff/pending` with its figure and cause):
- The top's detailed route. The top was redesigned at the cause of run
  23's misses (two SRAM stacks at the spine's ends, one corridor, a centre
  column for the shared units), but its centre column and corridor are
  about 80% full after placement and 90 to 100% after the clock tree. Three
  different, well-founded attempts at a routable top on this floorplan
  missed (runs 48, 59 and 62), so the detailed-route stage stops after five
  passes with 11,216 violations (run 63) and the top carries what follows
  from it: 10,675 routing violations, 1,715 DRC results and 129 LVS shorts
  (one between VDD and VSS), setup -2.620 ns and hold -0.554 ns on detoured
  nets, 87 slew and 69 capacitance pins, 115 antenna nets, port skew
  0.566 ns, and flat timing at -1.825 ns. The top's GDS is not fit for
  tape-out.
- The ECO partition's goal of at most 2,400 added cells: the patch copies
  each changed register's cone whole and adds 3,579.
- The ECO top's mutants: its draw catches 24 of 30 (23 in run 68, before
  the lines case gained single -128 samples in each lane); the other
  survivors (`doc/design_review.rst`, table 7) have no better test yet. The ECO top
  also carries every miss of the top.

RTL freeze: the RTL of both levels is frozen at commit 51ecaa4. From there
on an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

The history of the runs that led here is in `runs/` (`runs/runs.rst` lists
them); `runs/gcr_top_route.rst` and `runs/gcr_top_floorplan.rst` give the
top's causes, `runs/gcr_part_eco.rst` and `runs/gcr_top_eco.rst` the ECO's.

## Status

Figures are at the slow corner (1.08 V, 125 C) for setup and over the slow
and fast corners for hold, with setup uncertainty 0.2 ns and 5% derates.
Figures marked run 68 or 69 are from the whole sign-off runs of release
1.0 (commits 7a5b8ff and 70a669e, recorded at 1cb5e42 and 2b7b375,
`runs/release.rst`). Partition figures are from its whole
sign-off run (run 17, commit 51ecaa4), which the rebuilds from commits
3dd4f0d and 8c8c1fc and run 68 repeated. Top figures marked run 23 are
from its whole sign-off run on the first floorplan (commit 004a05d). The
redesigned floorplan's figures are from runs 28 to 68 (commit 1d0f09e and
after; run 48 at 8414333, run 59 at 3b7d519, run 63 at 2c609ce, run 68
at 1cb5e42; the ECO builds of runs J and 65 at 5e83798 and run K at the
commit that follows f0483ac). Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | run 68, commit 1cb5e42 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: routing 10,675 rule violations and 3,639 shorts, 115 antenna nets, 1,715 DRC results, 129 LVS shorts, slack, clocks, electrical | run 68, commit 1cb5e42 |
| Whole sign-off, ECO partition | SIGNOFF PASS | SIGNOFF OPEN: cells added 3,579 against 2,400 | runs 68 and 69 (run K's database), commit 70a669e |
| Whole sign-off, ECO top | SIGNOFF PASS | open: mutants 24 of 30 (85% needed), the top's items, and levels (run 68: SIGNOFF FAIL at 23 of 30) | run 69, commit 70a669e |
| Top power, typical corner, sustained workload | | 56.57 mW (ECO build 58.08 mW) | run 68 |
| Static IR drop, top | 1.5% | 0.188% (VDD), 0.099% (VSS) | run 68 |
| `clk_smp` setup, partition | slack >= 0 at 7.5 ns | +0.446 ns | gcr_part sign-off, run 17 |
| Hold, partition | slack >= 0 | +0.077 ns | gcr_part sign-off, run 17 |
| Static IR drop, partition | 1.5% | 0.036% (fed at every TopMetal1 pin) | gcr_part sign-off, run 17 |
| DRC and LVS, partition | clean | clean | gcr_part sign-off, run 17 |
| Partition power, typical corner | | 10.3 mW | gcr_part sign-off, run 17 |
| Release bars, partition | nothing open | SIGNOFF PASS (`--release`) | gcr_part, commit 43130ef, and release 1.0 (commits 1cb5e42 and fe6221a) |
| Release bars, top, ECO partition and ECO top | nothing open | SIGNOFF FAIL, on their open items | release 1.0 (commits 1cb5e42, fe6221a and 2b7b375) |
| `clk_smp` setup, top, first floorplan | slack >= 0 at 7.5 ns | -7.199 ns (342 endpoints), open | gcr_top sign-off, run 23 |
| Hold, top, first floorplan | slack >= 0 | -0.307 ns (6 endpoints at the slow corner, 58 at the fast), open | gcr_top sign-off, run 23 |
| Slew and capacitance, top, first floorplan | Liberty limits | 174 pins over slew, 76 over capacitance, open | gcr_top sign-off, run 23 |
| Port skew, top, first floorplan | 0.5 ns | 0.96 ns on the input bank, open | gcr_top sign-off, run 23 |
| Static IR drop, top, first floorplan | 1.5% | 0.26% (VSS), 0.19% (VDD) (fed at its 40 TopMetal2 pin shapes) | gcr_top sign-off, run 23 |
| DRC and LVS, top with the partitions as black boxes, first floorplan | clean | clean | gcr_top sign-off, run 23 |
| Top power, typical corner, sustained workload, first floorplan | | 59.5 mW | gcr_top sign-off, run 23 |
| Partition utilization at placement | 52% | 51.2% | runs/runs.rst, run 6 |
| Top utilization at placement | 54% | 53.8% synthesized area over free rows (64% placed, after scan and tie cells) | `make check-gcr_top`, run 28 |
| Top global route, redesigned floorplan | no overflow | 0 on both routes of the stage (2.54 m and 2.62 m of wire) | global route, run 48 |
| Top setup and hold on the second global route | setup >= -0.375 ns, hold repaired | setup -0.349 ns, hold -0.423 ns (link 3's receiver, clock nets detoured), open | global route, run 48 |
| Top slew and capacitance on the second global route | Liberty limits | 78 pins over, open | global route, run 48 |
| Top detailed route, redesigned floorplan | 0 violations | 32,132 after two iterations (22,364 on Metal2), stopped, open | detailed route, run 48 |
| Top detailed route, Metal2 at 0.30 | 0 violations | 24,171 after two iterations (34,343 after the first; 11,149 Metal2 shorts), stopped, open | detailed route, run 59 (commit 3b7d519) |
| Top global route at the closing notes' capacities (0.65, 0.50, 0.15, 0.15) | no overflow | 11,890 overflow in 8,697 tiles, over the SRAM band and the corridor's edges | first route of run 48's clock-tree database, run 62 |
| Top detailed route, flow as it stands | 0 violations | 11,216 after five passes (34,343, 24,171, 22,391, 13,890, 11,216), stopped by the stage, open | detailed route, run 63 |
| Top detailed route continued from run 63 | 0 violations | 8,191 after five more passes in 2 h 10 min, open; not used by the final stage | scripts of commit e77e017 (`route_more-gcr_top`, since removed), run 66 |
| Top setup and hold, routed (five passes) | slack >= 0 | setup -2.620 ns (305 endpoints), hold -0.554 ns (slow), -0.244 ns (fast), open | `signoff run --only slack,...` on run 63; whole run 68 the same |
| Top slew, capacitance, antennas and port skew, routed | Liberty limits, none, 0.5 ns | 87 pins over slew, 69 over capacitance, 115 antenna nets, port skew 0.566 ns, open | `signoff run --only electrical,antenna,clocks` on run 63; whole run 68 the same |
| Top cell density after the clock tree | even | 90 to 100% in the centre column and corridor, 40 to 60% at the strips' ends | `scripts/density_map.tcl` on run 48's clock-tree database |
| Top global route of the placed design, before the clock tree | no overflow | 12 tiles over (Metal5), 2.73 m of wire | scratch route of run 32's placed database (section 2.14 of `runs/gcr_top_floorplan.rst`) |
| Top clock balance on global routes | top within 0.30 ns of the partitions | top later by 0.032 ns (slow), 0.063 ns (fast) | global route, run 48 |
| Shared units in the centre column | all | 7,930 of 7,930 cells inside 468.48 to 1,413.12 um | `make check-gcr_top`, run 48 |
| Top aspect ratio | 1.5 | 1.21 (1,881.6 by 2,268.0 um, the outline frozen at RTL freeze) | `make check-gcr_top`, run 28 |
| Channel between partitions | 30 um | 29.76 um | `make check-gcr_top`, run 28 |
| Cells, synthesized | 18,000 a partition, 13,000 top | 16,090 a partition, 15,555 top | synthesis, run 17 and 23 |
| SRAMs | 12 | 12 | synthesis |
| Profile time | 256 cycles | 256 | bench `test=workload` |
| Input to pair sum latency | 13 cycles | 10 at worst (9 to 10 over the four phases) | `scripts/latency.sh` |
| Four-state run from reset through two frames | no unknown control output | none, on the frozen and on the ECO RTL | `scripts/four_state_sim.sh`, `make eco-four_state_sim` (commit c0a8e02) |
| Scan shift, every chain | pattern back after the chain's length | 20 chains, 15,480 flops, 13 lockup latches; ECO build 20 chains, 16,128 flops | `scripts/scan_shift_sim.sh`, run 63; `make eco-scan_shift_sim-gcr_top`, run 65 |
| Idle power ratio, standard cells | 15% | 11.4% (6.05 mW idle against 53.0 mW sustained workload; always-on set 76% of idle); ECO build 11.1% | `scripts/idle_power.sh`, run 63; `make eco-idle_power`, run 65 |
| Flat timing across both levels | slack >= 0 | -1.825 ns setup (func, slow), -0.454 ns hold; partitions' registers 0.336 ns after the top's (budget 0.30), open | `scripts/flat_timing.sh`, run 63 |
| Mutants, all modules and control | 85% of 30, 70% of 20 | partition 28 of 30, 16 of 20; top 27 of 30, 17 of 20 (survivors listed in `doc/design_review.rst`) | `signoff run --only bench,mutants`, commit b23f9b3 |
| Unit clock gates closed through the idle trace | every gate | all, 4,665 `clk_smp` and 3,499 `hclk` idle cycles | `scripts/gate_bench.sh`, commit b23f9b3 |
| ECO partition, routed and sized (run K) | SIGNOFF PASS | open on cells added 3,579 (goal 2,400) alone in run 68; setup +0.033 ns (run J: -0.164 ns, run H: -0.268 ns), hold +0.069 ns, equivalence, port skew, frozen outline, pins and SRAM placement, routing, LVS, DRC and gate-level runs pass | whole `signoff run` on run K, `runs/gcr_part_eco.rst` section 3.11 |
| ECO top on the routed top (runs 65 and 68) | SIGNOFF PASS | frozen check passes; slack, clocks, electrical, antennas, routing, DRC and LVS open with the frozen top's figures; mutants 23 of 30, fail | `signoff run --only` on run 65; whole run 68; `runs/gcr_top_eco.rst` |
| Retroreflector case, ECO RTL and netlists | no ghost record, every clipped peak flagged | 0 ghost records, 16 flagged on the ECO RTL, and passing in the gate-level runs of the ECO's synthesized and final netlists (frozen RTL: 32 ghost records, 0 flagged) | ECO bench, commit 3a4f14b; sign-off gatesim, run H |
| Coverage, lines and branches | 90% | 100% and 100% (partition); 99.8% and 99.7% (whole RTL) | sign-off runs 17 and 23 |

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
| `make final-gcr_top` | The top routed on the partition's views, with its GDS (its detailed route runs at most 20 passes) |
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
