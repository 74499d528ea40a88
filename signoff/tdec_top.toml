# ============================================================================
# tdec_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/tdec_top.limits.toml"
design   = "designs/tdec_top.json"
patience = 3

# The top is built from the patched RTL on the ECO partition
[files]
synth = "build/tdec_top/synth.v"
def   = "build/tdec_top/eco.def"
gds   = "build/tdec_top/eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdec_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The scan pins carry no data in func and are timed only to stay constrained
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's register files, with the project's own behavioural models
[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The port partition, hardened once and placed eight times
[[macro]]
name = "tdec_port"
lef  = "build/tdec_port/tdec_port.lef"
gds  = "build/tdec_port/final.gds"
lib  = { slow = "build/tdec_port/tdec_port_slow.lib", typical = "build/tdec_port/tdec_port_typical.lib", fast = "build/tdec_port/tdec_port_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.sync_stage1", "u_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "raw asynchronous reset into the top's own reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "lane_rst_n"]
to     = ["u_port*.rst_n", "u_port*.lane_rst_n"]
modes  = ["func"]
reason = "reset pins of the hardened partitions, whose own synchronizers are checked at the partition's level"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan_mode the bypass mux passes rst_n straight to the top's flops, timed against scan_clk"

# Bits 91:81 of the context word are zero, so the partition's view gives
# these pins no arc and the spine registers see them as unclocked
[[crossing]]
scheme = "static"
from   = ["u_port*.ctx_wr_data[81]", "u_port*.ctx_wr_data[82]", "u_port*.ctx_wr_data[83]", "u_port*.ctx_wr_data[84]", "u_port*.ctx_wr_data[85]", "u_port*.ctx_wr_data[86]", "u_port*.ctx_wr_data[87]", "u_port*.ctx_wr_data[88]", "u_port*.ctx_wr_data[89]", "u_port*.ctx_wr_data[90]", "u_port*.ctx_wr_data[91]"]
reason = "constant zero outputs of the partition"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the layout drives each partition scan_in from the top chain, where the RTL drives it from the top pin, and scan_en = 0 leaves it unread in functional mode"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, one where each top chain hands over to its partition"
