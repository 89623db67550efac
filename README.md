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

![Top gcr_top on the present RTL, from run 107's GDS (scripts/layout_overview.py via make overview-gcr_top): the four partitions framed in orange, each with its two store SRAMs, the four estimator SRAMs along the spine, and the standard cells of both levels in grey by their outlines and Metal1; wires, fill and the supply grid hidden](runs/gcr_top_overview.png)

## Where it stands

**The final netlists of both builds, which are handed off, now compare
the zero-extended bin magnitude, and every level meets timing. The partition and the top give
SIGNOFF PASS (runs 111 and 114; rebuilt from an empty build folder with
the same figures, runs 116 and 117). The ECO partition gives SIGNOFF OPEN
on its goal of added cells alone (run 120, setup +0.023 ns), and the ECO
top laid out on it gives SIGNOFF OPEN on levels alone, because that
partition is open (run 121, setup +0.134 ns).** Yosys's slang front end,
which synthesis and sign-off's `equiv` and `rtl` checks share, read the
RTL's size cast of the bin magnitude as sign-extended, so every partition
netlist took a magnitude of 4,096 or more as above thresholds up to
57,344 higher. `rtl/gcr_detect.sv` now widens the magnitude by a
concatenation, and a scripted threshold stage (`flow/gcr_part/threshold.tcl`,
17 cells) corrects release 1.3's routed layout, whose layout netlist
`make synth_base-gcr_part` makes with the old compare. The ECO build runs
the same stage on its patched database, before its route stage, with each
new cell at its frozen place (`flow/gcr_part/threshold_eco.tcl`), and its
route stage first moves the ECO's own loads up the frozen repeater trees
to the nearest net of each tree (`eco/gcr_part_route.tcl`,
`runs/threshold.rst`). Because sign-off's own RTL reading cannot see
such a misreading, two own checks stand in: `scripts/frontend_check.sh`
(every module as slang reads it against Verilator, in CI) and
`scripts/netlist_replay.sh` (the step files of `tests/fixtures` on RTL and
netlists: both final netlists agree with their RTL on both files, and the
layout netlist differs, on runs 116 and 120).

The ECO build's earlier order, with the threshold stage on the routed,
sized ECO partition after its diodes stage, and that stage's in-place
sizing rounds (`eco_upsize`, `THRESHOLD_SIZING_ROUNDS`), are no longer
run by the build. They stay in `flow/gcr_part/threshold.tcl` and
`flow/gcr_part/threshold_eco.tcl` and run as at commit 8937aae, whose
layout (run 115) missed setup by 0.742 ns.

Before the threshold fix, every level had a layout with the restart fix
(c91457c), and the partition and the top gave SIGNOFF PASS (runs 103 and
108). After a stop and a
restart the estimator had taken the frame before the stop as last frame's.
The sequencer now clears the frame-valid flag and the estimator whenever
it starts from stopped. The bench's motion run holds a restart case that
fails on the old RTL (`runs/corners.rst` section 2).

The top on the present netlist, laid out from the floorplan, did not route
(run 104: 1,708 congested tiles at the first global route). So the top is
release 1.3's layout, laid out again, with the fix added by a scripted
ECO (run 107, `runs/corners.rst` section 8):

- The layout stages read a layout netlist: the present sources with
  release 1.3's sequencer (`flow/gcr_top/restart_base.patch`).
- They also read the partition's views without wires, as release 1.3's
  stages did, and repeat run 98 exactly.
- The restart stage (`flow/gcr_top/restart.tcl`) then adds three cells
  and reroutes seven nets.

Sign-off proves the result equal to the present RTL and passes every
check (run 108). The final stages extract as sign-off does, one SPEF a
corner, and the partition's views and flat timing read them. Idle power
is taken at the slow corner.

| Configuration | Whole sign-off run | Run |
|---|---|---|
| `gcr_part` | SIGNOFF PASS (setup +0.163 ns, hold +0.077 ns; 29 checks passed) | run 111 at f28aee2, rebuilt from an empty build folder with the threshold stage (run 103, before it: +0.446 ns) |
| `gcr_part_eco` | SIGNOFF OPEN on its goal of added cells alone (3,579 against 2,400; in `signoff/pending`): setup +0.023 ns, hold +0.070 ns; 29 checks passed, among them `frozen` with the threshold stage's cells at their frozen places and `equiv` and `rtl` on the ECO RTL (run 115, the threshold stage after the diodes stage: FAIL on slack, -0.742 ns) | run 120 at 9e84aaa, rebuilt from an empty build folder, the threshold stage before the route stage |
| `gcr_top` | SIGNOFF PASS (setup +0.070 ns, hold +0.046 ns; 30 checks passed) | run 114 at e4eb044, on run 112's build (run 107's stages on run 111's partition; run 108 on run 103's partition: the same figures) |
| `gcr_top_eco` | SIGNOFF OPEN on levels alone, since the ECO partition is open (setup +0.134 ns, hold +0.047 ns; 30 checks passed, among them DRC, LVS, equivalence and the retroreflector case in the bench and gate-level runs). Run 110, on run 106's ECO partition with the old compare, was OPEN on levels too | run 121 at 9e84aaa, run 120's partition relinked into run 117 with the port drivers |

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
- The partition `gcr_part`: SIGNOFF PASS with the threshold stage (run
  111), on run 103's layout, which was rebuilt from an empty build folder
  with the figures of runs 17 and 78. Its views are written with the
  wires of sign-off's corner extraction.
- The top `gcr_top` on the present RTL and the fixed partition: SIGNOFF
  PASS in run 114, with the figures of run 108 (on run 103's partition),
  which are within 0.1% of release 1.3's, except setup: +0.070 ns,
  against +0.133 ns with the views without wires.
- The threshold compare in the frozen and the ECO partition's final
  netlists: both agree with their RTL on both step files that showed the
  fault, and the layout netlist differs (`make netlist_replay` on runs
  116 and 120). The ECO top holds run 120's partition.
- The restart fault: the estimator is cleared whenever the sequencer
  starts from stopped. The bench's restart case fails on the RTL before
  the fix and passes on the RTL of both builds. The top's layout carries
  the clear by ECO, which sign-off's equiv and rtl checks prove.
- CI guards the ECO build: the patches are applied, and both ECO
  configurations' lock, design and bench checks and their early runs pass.
  It runs the front-end check on the present and the ECO RTL. `.ci/run`
  on a clean clone passed at 7877c12 in 13 min 18 s beside the ECO top's
  sign-off run, at 7482687 in 16 min 45 s beside one
  4-thread layout trial, at 7c64387 in 23 min 51 s beside the ECO
  partition's sign-off and the ECO top's stages (16 threads asked of 15
  cores), at be42953 in 17 min 45 s beside the ECO partition's stages,
  and at 9d46423 in 15 min 11 s with nothing else running.
- The ghost-suppression ECO of the partition with the threshold fix
  passes every check of its sign-off but the goal of added cells (run
  120): setup +0.023 ns and hold +0.070 ns, equivalence and the RTL check
  on the ECO RTL, the frozen outline, pins and placement with the
  threshold stage's cells at their frozen places, DRC, LVS and the
  retroreflector cases on the RTL and the final netlist; the case fails
  on the frozen RTL, as it must.
- The ECO top on run 120's partition (run 121): SIGNOFF OPEN on levels
  alone, setup +0.134 ns and hold +0.047 ns, 30 checks passed. The
  ECO build's own checks pass on it: flat timing +0.023 ns setup and
  +0.047 ns hold, idle power 14.55%, scan shift on all 20 chains and on
  the partition's 4, the stricter antenna deck 203.6 at most on the top's
  GDS and none over 200 on the partition's, 119,723 standard cells as
  placed. `make handoff` writes all 23 hand-off views from it.

Open:
- The release bars (`make release`) have not been run on these builds.
- The ECO partition's goal of at most 2,400 added cells (in
  `signoff/pending`): the patch copies each changed register's cone whole
  and adds 3,579.
- The ECO top is open on levels alone (run 121), because the ECO
  partition is open on its goal. Its mutant check passes with the gate
  bench as an extra bench (27 of 30, 18 of 20), but the design's bench
  alone, which binds at a release, catches 80% against 85%. One
  survivor, `u_gates.config_enable` without reset, has no test yet
  (`doc/design_review.rst`, after table 7).
- The ECO top's final SPEF leaves over 1,000 pins unannotated in the
  project's own sessions (STA-1648, names of the relinked DEF). Its
  hand-off SDC check therefore reads setup -0.0063 ns and hold -0.0195 ns
  (functional mode, run 121), where sign-off, which extracts by itself,
  reads +0.134 ns and +0.047 ns. The hand-off SPEF of the ECO top carries the
  same names (`doc/integration.rst`, table 13).
- The top's layout stages read the partition's views without wire
  parasitics (`make views_nowire-gcr_part`), so that they lay out release
  1.3's top again. A new top layout from the floorplan on the present
  netlist did not route (run 104). A layout on the views with wires must
  also pad its clock root to the partition's mean register latency, not
  to the view's latest clock path, which lies 0.38 ns later
  (`doc/integration.rst` section 4.3).
- The ECO partition's views leave 742 pins of the copied cones without
  parasitics (STA-1648), because those cells carry a '/' in their flat
  names (`doc/integration.rst`, table 13). Its hand-off SDC check reads
  hold +0.0151 ns at the fast corner on them, where sign-off reads
  +0.0698 ns (run 120).
- The new figures pass with little margin:
  - idle power at the slow corner, 14.95% against 15% (ECO build 14.55%,
    run 121);
  - the ECO partition's setup, +0.023 ns (run 120), on line 1's detector
    path from `candidate_bin[11]` to `list_valid[0]`; the flat timing of
    the ECO build reads the same path (+0.023 ns setup, +0.047 ns hold,
    run 121);
  - flat timing of the frozen build on sign-off's corner extraction,
    +0.106 ns setup and +0.046 ns hold on run 112's build.
- Weaknesses outside sign-off (`doc/integration.rst`, section 11):
  - A stricter copy of the kit's antenna deck, which counts no driver as
    protection (`make strict_antenna`), reads cumulative ratios of
    210.3, 203.6 and 202.8 on run 107's top GDS (limit 200, up to 220 may
    stand): one at an SRAM clock pin inside the frozen partition, two behind
    input ports.
  - Neither GDS holds metal fill, so the kit's density rules, which
    sign-off leaves out unless asked, fail at both levels (on release 1.2's
    GDS, Metal1 31.4% to Metal5 12.6% on the top, against 35%). Fill is left to the chip
    (`runs/release.rst`, section 2.6).
  - The chip holds 110,887 standard cells as placed (run 112; ECO build
    119,723, run 121), against the requirements' size of about 85,000. 14,297 of them are tie cells, one
    for each constant pin, most at the reset pins of flops without a reset
    (`doc/integration.rst`, table 13).

## Status

Figures are at the slow corner (1.08 V, 125 C) for setup and over the slow
and fast corners for hold, with setup uncertainty 0.2 ns and 5% derates.
Run records are in `runs/`; `runs/runs.rst` lists every run. Run 107 is
the top on the present RTL (`make final-gcr_top` at 13905ae), run 108 its
whole sign-off run, and run 109 the ECO top built on it and its whole
sign-off run. Run 112 is the top laid out again on run 111's partition,
and run 114 its whole sign-off run; runs 116 and 117 rebuilt runs 111
and 112 from an empty build folder with the same figures. Run 120 is the
ECO partition with the threshold stage before its route stage and its
whole sign-off run, run 121 the ECO top on it and its whole sign-off
run. The own checks of the frozen build ran at e4eb044 on run 112's
build, those of the ECO build at 9e84aaa on run 121.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 111 at f28aee2, rebuilt from an empty build folder with the threshold stage |
| Whole sign-off, ECO partition | SIGNOFF PASS | SIGNOFF OPEN on the goal of added cells alone (3,579 against 2,400); 29 checks passed | run 120 at 9e84aaa (run 115 at 7c64387, the threshold stage after the diodes stage: FAIL on slack, -0.742 ns) |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | run 114 at e4eb044, on run 112's build (run 108 on run 103's partition: the same verdict; release 1.3: run 100) |
| Whole sign-off, ECO top | SIGNOFF PASS | SIGNOFF OPEN on levels alone (the ECO partition is open on its goal); 30 checks passed | run 121 at 9e84aaa, on run 120's partition and run 117 (run 110 at 9cb10ac, with the old compare: OPEN on levels) |
| `clk_smp` setup, partition | slack >= 0 at 7.5 ns | +0.163 ns, on a threshold path through the new cells (run 103, before the threshold stage: +0.446 ns) | run 111 |
| Hold, partition | slack >= 0 | +0.077 ns | run 111 |
| Partition power, typical corner | | 10.28 mW | run 111 |
| Partition RTL against its netlists, own checks | no difference | every module equal as slang and Verilator read it; the frozen and the ECO final netlists agree with their RTL on both step files, the layout netlist differs | `scripts/frontend_check.sh` on the present and the ECO RTL; `scripts/netlist_replay.sh` on runs 116 and 120 |
| ECO partition setup and hold | slack >= 0 | +0.023 ns, on line 1's detector path from `candidate_bin[11]` to `list_valid[0]`; +0.070 ns (run 115, the threshold stage after the diodes stage: -0.742 ns) | run 120 |
| Top setup, routed | slack >= 0 at 7.5 ns | +0.070 ns (run 108 on run 103's partition: +0.070 ns, on the output path from partition 1's `scan_out[2]` to `scan_out[6]`; release 1.3 on views without wires: +0.133 ns; run 97: +0.125 ns; run 85: -0.212 ns) | run 114 |
| Top hold, routed | slack >= 0 | +0.046 ns | run 114 |
| Top slew and capacitance | Liberty and SDC limits | no pin over slew, capacitance or fanout (run 91: 2 over slew; run 85: 3 over slew and 7 over capacitance) | run 108 |
| Top ports with a buffer | every port | every port (run 85: 101 without) | run 108 |
| Top detailed route | 0 violations | 0 after the repair, partition-antenna and restart stages' routes (12 after the detailed route's 19 passes) | run 107 |
| Top antennas | no net over its ratio | 0, with the partitions' gates counted (run 91: `hsize[1]`, Metal2, 562.56 against 200) | run 108 |
| Stricter antenna deck, no driver counted (own check) | cumulative 200, up to 220 may stand | 210.3 at most (3 gates over 200); ECO build 203.6; partition GDS alone 210.3 (1 gate over 200), ECO partition none over 200 | `scripts/strict_antenna.sh` (as `make strict_antenna eco-strict_antenna`) on the GDS of run 112's top and run 111's partition at e4eb044, and of runs 121 and 120 at 9e84aaa |
| Top DRC and LVS, partitions as black boxes | clean | clean: 0 DRC results over 862 rules; LVS 0 opens, 0 shorts, 39,764 instances compared | run 108 |
| Top port skew and clock slew | 0.5 ns, Liberty | pass (port skew at most 0.375 ns, clock slew 64 ps) | run 108 |
| Top power, typical corner, sustained workload | | 58.23 mW | run 114 |
| Static IR drop, top | 1.5% | 0.132% (VDD), 0.165% (VSS), fed at the 40 TopMetal2 pin shapes of each supply | run 108 |
| Top global route | no overflow | 104 and 135 tiles over on the stage's two routes; the detailed route and the later stages' routes clear them | run 107, as runs 91 and 98 |
| Top aspect ratio | 1.5 | 1.21 (1,881.6 by 2,268.0 um, the outline frozen at RTL freeze) | run 85 |
| Cells, synthesized | 18,000 a partition, 13,000 top (estimates; the size check's bar is twice each) | 17,076 a partition, 15,543 top (the layout netlist 15,555) | sign-off's `synth_cells`, runs 103 and 108 |
| Cells as placed, chip | about 85,000 and 12 SRAMs | 110,887 standard cells (22,180 in each partition, 22,167 at the top), of which 14,297 tie cells, one per constant pin; 961 antenna diodes; 12 SRAMs; ECO build 119,723 (24,389 in each partition, run 121) | `make placed_cells` at e4eb044 on run 112, `make eco-placed_cells` at 9e84aaa on run 121 |
| SRAMs | 12 | 12 | synthesis |
| Profile time | 256 cycles | 256 | bench `test=workload` |
| Input to pair sum latency | 13 cycles | 10 at worst (9 to 10 over the four phases) | `scripts/latency.sh` at 806e5f3 (the present RTL) |
| Four-state run from reset through two frames | no unknown control output | none, on the frozen and on the ECO RTL | `make four_state_sim eco-four_state_sim` at 806e5f3 (the present RTL) |
| Scan shift, every chain | pattern back after the chain's length | 20 chains, 15,480 flops, 13 lockup latches; ECO build 20 chains, 16,128 flops (run 121) | `scripts/scan_shift_sim.sh` at e4eb044 on run 112, `make eco-scan_shift_sim` at 9e84aaa on run 121 |
| Idle power ratio, standard cells, slow corner | 15% | 14.95% (6.739 mW idle against 45.087 mW sustained workload); ECO build 14.55% (6.747 mW against 46.373 mW, run 121) | `make idle_power` at e4eb044 on run 112, `make eco-idle_power` at 9e84aaa on run 121 |
| Flat timing across both levels, sign-off's extraction at each corner | slack >= 0 | setup +0.106 ns (func, slow), hold +0.046 ns (run 107: +0.108 ns); ECO build +0.023 ns (the ECO partition's own path) and +0.047 ns (run 121) | `make flat_timing` at e4eb044 on run 112, `make eco-flat_timing` at 9e84aaa on run 121 |
| Hand-off SDC read alone | the resolving session's slack | all 8 files equal to 0.1 ps; on SPEF with unannotated pins the ECO partition's session reads hold +0.0151 ns (sign-off +0.0698 ns) and the ECO top's setup -0.0063 ns and hold -0.0195 ns (sign-off +0.134 ns and +0.047 ns) | `make handoff` (ECO build) at 9e84aaa on runs 120 and 121 |
| Mutants, all modules and control | 85% of 30, 70% of 20 | partition 28 of 30, 16 of 20 (run 103), ECO partition 29 of 30, 19 of 20 (runs 106, 115 and 120); top 29 of 30, 17 of 20 (90% and 85% by the design's bench alone, run 108); ECO top 27 of 30, 18 of 20 with the gate bench (80% of 30 by the design's bench alone, which fails the release bar; run 121) | runs 103, 108, 120 and 121 |
| Clock gates closed through the idle trace, line gates through A shots | every gate | all 17 gates: 37,320 `clk_smp`, 3,499 `hclk` and 4,496 line-gate edges judged | `make gate_bench` in `.ci/run` at eeea81e |
| Retroreflector case, ECO RTL and netlists | no ghost record, every clipped peak flagged | 0 ghost records, 16 flagged on the ECO RTL and in the gate-level runs of both ECO levels (frozen RTL: 32 ghost records, 0 flagged) | ECO partition and ECO top sign-off, runs 120 and 121 (bench and gatesim) |
| Coverage, lines and branches | 90% | 100% and 100% (partition); 99.8% and 99.7% (whole RTL) | partition run 78, top run 108 |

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
| `make final-gcr_top` | The top routed: its layout netlist (the present RTL with release 1.3's sequencer) laid out on the partition's views without wires (detailed route of at most 20 passes, then up to three repair rounds on extracted wires, then antenna diodes on the partitions' inputs and beside listed SRAM pins, with a setup round), the restart clear added by ECO, and the final stage on the views with wires, with its GDS |
| `make overview-gcr_top` | The picture above, from the routed top's GDS, in `build/gcr_top/overview.png` |
| `make checks` | The project's own checks: four-state run, latency, clock gate bench, scan shift, flat timing, idle power, the stricter antenna deck on the top's and the partition's GDS, cells as placed, the front-end check, the netlist replay, floorplan and scan targets |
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
- `runs/threshold.rst`: the detector's threshold compare, its fix by the
  threshold stage on both builds, and runs 111 to 121.
- `runs/corners.rst`: the restart fix, sign-off's extraction at each corner in
  the flow, the partition rebuilt, the top's relayout that stopped at its
  first global route, run 98's top rebuilt, and the top on the present RTL
  by ECO with the sign-off of both top configurations (runs 103 to 110).
- `runs/gcr_top_gaps.rst`: the three-gap top, its routed build, repair
  stage, port buffers, drivers of long nets and antenna diodes (runs 71
  to 98).
