# ---------------------------------------------------------------------------
# gcr_part.toml : Wigtown-GCR partition, sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/gcr_part.limits.toml"
design  = "designs/gcr_part.json"

[files]
synth = "build/gcr_part/synth/1_2_yosys.v"
odb   = "build/gcr_part/final.odb"
gds   = "build/gcr_part/final.gds"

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

# The ghost-suppression window reaches the partition at freeze, unread
[[allow]]
what   = "unread_input"
names  = ["cfg_ghost_win"]
reason = "reserved ghost-suppression window, read only by the later ECO"
