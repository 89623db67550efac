# ---------------------------------------------------------------------------
# gcr_top_eco.toml : Wigtown-GCR top level after the ghost-suppression ECO
# ---------------------------------------------------------------------------

include = "signoff/gcr_top.limits.toml"
design  = "design_eco.json"

# The top's decks read four partitions and the spine, about five times the
# partition's area
patience = 4

# The ECO partition's views. CI's early run gives the frozen partition's
# views from placement in their place (-D part_views=...), since the ECO
# keeps the partition's pins.
[vars]
part_views = "build/eco/gcr_part/views"

[files]
synth = "build/eco/gcr_top/synth/1_2_yosys.v"
odb   = "build/eco/gcr_top/final.odb"
gds   = "build/eco/gcr_top/final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Range-rate estimator SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The hardened partition, by its views, each Liberty file written in a
# session of its own corner
[[macro]]
name = "gcr_part"
lef  = "$part_views/gcr_part.lef"
gds  = "build/eco/gcr_part/final.gds"
lib  = { slow = "$part_views/gcr_part_slow.lib", typical = "$part_views/gcr_part_typ.lib", fast = "$part_views/gcr_part_fast.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/gcr_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/gcr_top/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Test pins in functional mode. scan_en and test_mode are static while the
# clocks run, and the chains take half a period outside.
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 3.75]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Sample-side reset, asserted asynchronously and released by the two-stage
# synchronizer. test_mode holds it inactive in shift mode.
[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
modes  = ["func"]
reason = "outside pin, released through the reset synchronizer u_reset_sync"

# Configuration snapshot, hclk to clk_smp: request level into a two-stage
# synchronizer, acknowledge and snapshot request levels back
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_send.request"]
reason = "snapshot request level, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_take.ack", "u_cfg_take.want"]
reason = "acknowledge and snapshot request levels of the clk_smp side"

# The snapshot is held stable while the request is up and is taken only
# when the synchronized request enables the shadow registers
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_send.snapshot", "u_cfg_send.snapshot_full"]
reason = "configuration snapshot, captured by the synchronized request"

# Status copy, clk_smp to hclk: request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_status_cdc.request"]
reason = "status request level of the hclk side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status_cdc.ack"]
reason = "status acknowledge level of the clk_smp side"

# The copy is held stable until the request falls and is taken only when
# the synchronized acknowledge enables the status register
[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.copy"]
reason = "status copy, captured by the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Gate bench
# ---------------------------------------------------------------------------

# The clock gates of plan section 7, judged by their enables at the kit
# cells' GATE pins through a probe that tb/gcr_gate_probe.sv binds into
# each gate (tb/gcr_gate_tb.sv): the top's gates closed in the idle part of
# the workload's shots, and each line's gate closed in A shots. It reaches
# inside the design, which the design's own bench may not, so it stands as
# an extra bench; it counts for coverage and mutants, but not at a release.
[[extra_bench]]
top      = "gcr_gate_tb"
files    = ["build/eco/src/tb/gcr_model_pkg.sv", "build/eco/src/tb/gcr_tb.sv",
            "build/eco/src/tb/gcr_gate_probe.sv", "build/eco/src/tb/gcr_gate_tb.sv"]
inc      = ["build/eco/src/tb"]
plusargs = ["+test=workload"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched in layout"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# The bus interface answers every transfer at once with OKAY
[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "the register file has no wait states and no error response"

# Bits that no register holds read as 0. ID is 0x4743_5201, and no other
# register reaches bits 31 or 29 to 27.
[[allow]]
what   = "constant_output"
names  = ["hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "register bits that are 0 in every register of the map"

# Registers are words, so the byte lanes and the sequential flag are not
# decoded, and no register field is wider than 16 bits
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
          "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
          "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "word registers with fields of at most 16 bits; a transfer is selected by htrans[1] alone"

# Record bits 62 to 57 are zero in the record format
[[allow]]
what   = "constant_output"
names  = ["det_data[57]", "det_data[58]", "det_data[59]", "det_data[60]", "det_data[61]", "det_data[62]"]
reason = "unused bits of the detection record, zero by its format"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clock branches of different latency"

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# The top's RTL is unchanged and its partitions keep their outline and
# pins, so the whole frozen placement stands, partitions and SRAMs too.
[frozen]
start  = "build/gcr_top/final.odb"
keep   = ["ports", "outline", "pins", "pin_order", "placement"]
except = ["output13624", "output13639"]
reason = "only the partitions' views change, and the output buffers of scan_out[10] and scan_out[6] become sg13g2_buf_16 for the ECO partition's later scan_out[2] arc (eco/gcr_top_ports.tcl)"

# Recorded: any cell that the top takes for the new partition views
[[goal]]
figure = "cells_added"

[[goal]]
figure = "bench_retro_ghost_records"
max    = 0

[[goal]]
figure = "bench_retro_flagged_records"
min    = 16
