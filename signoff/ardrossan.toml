# ============================================================================
# ardrossan.toml
# Sign-off configuration of the flat block
# ============================================================================

include = "signoff/ardrossan.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/ardrossan.v"
def   = "build/flow/7_detail.def"

# ---------------------------------------------------------------- modes

# func comes first: it is the main mode
[[mode]]
name = "func"
sdc  = ["constraints/ardrossan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ardrossan.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ardrossan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ardrossan.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into 12 chains after placement"
