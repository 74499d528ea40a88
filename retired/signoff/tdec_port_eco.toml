# ============================================================================
# tdec_port_eco.toml : sign-off configuration of the partition ECO
# ============================================================================

include = "signoff/tdec_port.limits.toml"
design  = "designs/tdec_port_eco.json"

# The patched RTL's synthesis is the reference of equiv
[files]
synth = "build/tdec_port_eco/synth.v"
def   = "build/tdec_port_eco/eco.def"
gds   = "build/tdec_port_eco/eco.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO changes metal and vias alone on the final partition, so its base
# layers, pins, outline and clock tree stay as they are
[frozen]
start  = "build/tdec_port/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "R3-4 is a metal-only ECO on the spare cells of the final partition"

# The cone is built from spare cells that stand in the start layout
[[goal]]
figure = "cells_added"
max    = 0

# The old compare stays in place and drives nothing
[[goal]]
figure = "cells_removed"
max    = 0

# Each spare keeps its kind and size
[[goal]]
figure = "cells_resized"
max    = 0

# Only metal and vias change
[[goal]]
figure = "cells_moved"
max    = 0

# The 36 access nets, the 54 nets of the cone, wrap_a and the 22 tie nets
# that spare inputs left. Every other net keeps its wires.
[[goal]]
figure = "nets_rerouted"
max    = 113

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdec_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdec_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------

# The lane pins abut the top's, so the top's window holds at the pin
[[timing.port]]
name     = ["lane*_data", "lane*_valid", "lane*_cws", "lane*_uncorr", "lane*_chan"]
modes    = ["func"]
input_ns = [0.0, 0.350]
against  = "pin"

# The top's 420 ps plus 40 ps to cross the spine
[[timing.port]]
name      = ["map_*"]
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]

# Register to register with the top, which takes 620 ps and leaves 293 ps here
[[timing.port]]
name      = ["ctx_*", "cnt_*", "pcfg_*", "pstat_*", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.620]
output_ns = [0.0, 0.620]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_front.gen_lane[*].u_fifo.write_code", "u_front.gen_lane[*].u_fifo.read_code", "u_front.gen_lane[*].u_fifo.drop_code"]
reason = "Gray write and read pointers and the Gray drop count, each through a tdec_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_front.gen_lane[*].u_fifo.storage"]
reason = "FIFO words, loaded into the holding register only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "lane_rst_n"]
modes  = ["func"]
reason = "raw asynchronous resets, taken only by their reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.sync_stage2"]
modes  = ["func"]
reason = "the synchronized core reset asserts the lane-side copies asynchronously and is released by them in each lane clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "lane_rst_n"]
modes  = ["shift"]
reason = "in scan_mode the bypass muxes pass the reset pins straight to the flops, timed against scan_clk"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, one where a chain passes between the core_clk tree and a lane tree"

[[allow]]
what   = "constant_output"
names  = ["ctx_wr_data[81]", "ctx_wr_data[82]", "ctx_wr_data[83]", "ctx_wr_data[84]", "ctx_wr_data[85]", "ctx_wr_data[86]", "ctx_wr_data[87]", "ctx_wr_data[88]", "ctx_wr_data[89]", "ctx_wr_data[90]", "ctx_wr_data[91]"]
reason = "bits 91 to 81 of the context word are a spare field that the port writes as zero"

[[allow]]
what   = "unread_input"
names  = ["ctx_rd_data[81]", "ctx_rd_data[82]", "ctx_rd_data[83]", "ctx_rd_data[84]", "ctx_rd_data[85]", "ctx_rd_data[86]", "ctx_rd_data[87]", "ctx_rd_data[88]", "ctx_rd_data[89]", "ctx_rd_data[90]", "ctx_rd_data[91]"]
reason = "bits 91 to 81 of the context word are a spare field that the port ignores"
