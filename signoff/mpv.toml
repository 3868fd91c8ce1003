# ----------------------------------------------------------------------------
# mpv.toml  Sign-off configuration of the verifier slice
# ----------------------------------------------------------------------------

include = ["signoff/mpv.limits.toml", "signoff/mpv.feeds.toml"]
design  = "design.json"

[files]
synth = "build/mpv/1_synth.v"
odb   = "build/mpv/final.odb"
def   = "build/mpv/final.def"
gds   = "build/mpv/final.gds"

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

# The seven-layer technology LEF that the stack set-up writes, and the cell
# LEFs of the three flavours in use
[platform]
lef = [
  "build/stack/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models OR a write into the old word, so the project's own serve
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Scan ports in operation
# ----------------------------------------------------------------------------

# A scan flop times its SI pin whatever scan_en is, so the chain ends keep a
# budget in operation too: 30% of the shorter period (clk_noc, 833.3 ps), the
# same share as in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The result word's unlisted bits read as zero (interface specification,
# section 4.3), and the node count fits in 14 of the 16 bits of its field,
# since a batch of 256 leaves hashes fewer than 8,192 parents
[[allow]]
what   = "constant_output"
names  = ["res_tdata[4]", "res_tdata[5]", "res_tdata[6]", "res_tdata[7]",
  "res_tdata[8]", "res_tdata[9]", "res_tdata[10]", "res_tdata[11]",
  "res_tdata[12]", "res_tdata[13]", "res_tdata[14]", "res_tdata[15]",
  "res_tdata[46]", "res_tdata[47]", "res_tdata[48]", "res_tdata[49]",
  "res_tdata[50]", "res_tdata[51]", "res_tdata[52]", "res_tdata[53]",
  "res_tdata[54]", "res_tdata[55]", "res_tdata[56]", "res_tdata[57]",
  "res_tdata[58]", "res_tdata[59]", "res_tdata[60]", "res_tdata[61]",
  "res_tdata[62]", "res_tdata[63]"]
reason = "unlisted bits of the result word and the two top bits of its node count, zero by the specification"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each reset input is asynchronous and reaches its domain only through a
# two-stage synchronizer, asserted and released on the clock
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.sync_stage1"]
modes  = ["func"]
reason = "asynchronous reset input, synchronized in both edges by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_noc_n"]
to     = ["u_noc_reset_sync.sync_stage1"]
modes  = ["func"]
reason = "asynchronous reset input, synchronized in both edges by u_noc_reset_sync"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mpv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpv_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The sustained workload of the bench, at the clock periods that the bench
# takes from signoff. The feed points stand in the included feeds file.
[power]
workload = "test=workload"

# Workload power, 36 mW of it the SRAMs' fixed 4 mW each. The drop scales
# with it, and the grid is near its strap cap.
[[goal]]
figure = "power_mw"
max    = 95

# Placed cells without fill, decap or tap, within 15% of the specification's
# size of about 48,000 cells (the specification's opening paragraph)
[[goal]]
figure = "placed_cells"
max    = 55200
