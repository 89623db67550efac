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

![Placed partition](runs/gcr_part_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size. The open items stand in `signoff/pending`.

## Status

Figures are at the slow corner (1.08 V, 125 C) unless stated. Placement
figures use ideal clocks.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| `clk_smp` period | 7.5 ns | partition placed WNS +0.99 ns, TNS 0 | see runs/runs.rst, run 6 |
| Partition utilization at placement | 52% | 51.2% | runs/runs.rst, run 6 |
| Partition cells, synthesized | 18,000 planned, 36,000 bar | 16,118 | runs/runs.rst, run 6 |
| Bench profile time | 256 cycles | 256 | bench `test=workload` |
| Bench runs | all pass | 11 of 11 | bench |
| Mutants, all modules | 26 of 30 | 21 of 30 | mutant run 1 |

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
