# ---------------------------------------------------------------------------
# gcr_part_eco.toml : Wigtown-GCR partition after the ghost-suppression ECO
# ---------------------------------------------------------------------------

include = "signoff/gcr_part.limits.toml"
design  = "designs/gcr_part_eco.json"

[files]
synth = "build/eco/gcr_part/synth/1_2_yosys.v"
odb   = "build/eco/gcr_part/final.odb"
gds   = "build/eco/gcr_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/gcr_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/gcr_part/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Registered on both sides, half the period each; the minimums allow for
# 0.3 ns of clock skew between the top's boundary registers and the block's
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [-0.15, 3.75]
output_ns = [-0.35, 3.75]

# Scan shift at 25 MHz, a quarter of the period outside
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# The top's repeater drives each input and loads each output
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched in layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clock branches of different latency"

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# The ECO starts from the signed-off database. Only the cells of the cones
# that the change replaces may move or go: the detectors' list merge, the
# link sender's entry word and the window control's finish.
[frozen]
start  = "build/gcr_part/final.odb"
keep   = ["ports", "outline", "pins", "pin_order", "placement"]
except = ["u_line*.u_detect/*", "u_link/*", "u_control/*"]
reason = "the functional patch replaces the changed registers' fan-in cones in these units, and sweeps the old ones"

# Added cells: 1,708 at synthesis, with tie cells for the new flops and
# room for repair
[[goal]]
figure = "cells_added"
max    = 2400

# The retroreflector run: no record away from a real return, and a flag on
# each of its 16 retroreflector lists
[[goal]]
figure = "bench_retro_ghost_records"
max    = 0

[[goal]]
figure = "bench_retro_flagged_records"
min    = 16
