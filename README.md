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

![Routed partition gcr_part, run 14](runs/gcr_part_final.png)

The design is **not signed off**. The partition `gcr_part` is routed and its
whole `signoff run` passes every check but one (`structure`, the reserved
ghost-window input, now listed under `[[allow]]` and passing alone). The top
`gcr_top` is synthesized and placed at full size on the partition's views;
its clock tree, routing, GDS and whole sign-off run are still to come. The
open items stand in `signoff/pending`.

## Status

Figures are at the slow corner (1.08 V, 125 C) with setup uncertainty
0.2 ns and 5% derates. Partition figures are from its whole sign-off run 14
(commit b3b463f, extracted parasitics); top figures are from its placement
(ideal clocks, commit a973581). Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_smp` setup, partition | slack >= 0 at 7.5 ns | +0.282 ns | gcr_part sign-off, run 14 |
| Hold, partition, both corners | slack >= 0 | +0.026 ns | gcr_part sign-off, run 14 |
| `clk_smp` setup, top, placed | slack >= 0 | +0.221 ns (ideal clocks) | gcr_top placement, runs/gcr_top_channels.rst |
| Hold, top | slack >= 0 | -0.423 ns, not yet repaired (ideal clocks) | gcr_top placement |
| Static IR drop, partition | 1.5% | 0.04% (fed at every TopMetal1 pin) | gcr_part sign-off, run 14 |
| DRC and LVS, partition | clean | clean | gcr_part sign-off, run 14 |
| Partition utilization at placement | 52% | 51.2% | runs/runs.rst, run 6 |
| Top utilization at placement | 54% | 54.1% | runs/gcr_top_channels.rst |
| Top aspect ratio | 1.5 | 1.17 (1,881.6 by 2,203.7 um) | gcr_top floorplan |
| Channel between partitions | 30 um | 29.76 um | gcr_top floorplan |
| Cells, synthesized | 18,000 a partition, 13,000 top | 16,118 a partition, 14,811 top (79,283 in all) | synthesis |
| SRAMs | 12 | 12 | synthesis |
| Profile time | 256 cycles | 256 | bench `test=workload` |
| Input to pair sum latency | 13 cycles | 9 to 10 by the plan's count; the script is not written | |
| Idle power ratio | 15% | not measured yet | |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | CI mutant run |

## Use

The tools are those of the machine image: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout, the IHP SG13G2
kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project
needs and which alone judges sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants, the partition through global placement with its checks, and the early sign-off runs of both levels |
| `make place-gcr_part` | Partition synthesis, floorplan, grid, scan flops and placement |
| `make place-gcr_top` | Top synthesis, floorplan, grid and placement on the partition's views |

`build/` is a working folder; each stage is rerun only when the content of its
inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, records and the outcome of requests
  that meet.
- `doc/budgets.rst`: the partition's port budgets and their derivation.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.
