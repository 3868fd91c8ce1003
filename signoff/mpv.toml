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
# budget in operation too: 30% of the slower clock's period, the same share as
# in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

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
