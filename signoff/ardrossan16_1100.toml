# ============================================================================
# ardrossan16_1100.toml
# Sign-off configuration of the 1.1 GHz grade
# ============================================================================

include = "signoff/ardrossan16_1100.limits.toml"
design  = "designs/ardrossan16_1100.json"
patience = 3

# A finished layout can be copied aside and judged there with -D layout=DIR
[vars]
netlist = "build/ardrossan16_1100/synth"
layout  = "build/ardrossan16_1100/flow"

[files]
synth = "$netlist/ardrossan.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------- modes

# func comes first: it is the main mode
[[mode]]
name = "func"
sdc  = ["constraints/ardrossan16_1100.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ardrossan16_1100.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ardrossan16_1100.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ardrossan16_1100.sdc"]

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

# ---------------------------------------------------------------- case bench

# The case testbench of the grade's copy replays the variance case and
# edge_var; the top-level testbench replays edge_var after the edges case
[[extra_bench]]
top      = "ardrossan_case_tb"
files    = ["build/ardrossan16_1100/src/tests/bench/ardrossan_case_tb.sv"]
plusargs = ["+case=variance +seed=1", "+case=variance +seed=2",
            "+case=edge_var +seed=1", "+case=edge_var +seed=2"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into 12 chains after placement"

# ---------------------------------------------------------------- power

# Feed points where the pipe's M8 straps, 50 um apart, land on every M7 strap
[power]
sources.VDD = [
    ["M7",    4.896,  19.1], ["M7",    4.896,  69.1], ["M7",    4.896, 119.1],
    ["M7",   15.696,  19.1], ["M7",   15.696,  69.1], ["M7",   15.696, 119.1],
    ["M7",   26.496,  19.1], ["M7",   26.496,  69.1], ["M7",   26.496, 119.1],
    ["M7",   37.296,  19.1], ["M7",   37.296,  69.1], ["M7",   37.296, 119.1],
    ["M7",   48.096,  19.1], ["M7",   48.096,  69.1], ["M7",   48.096, 119.1],
    ["M7",   58.896,  19.1], ["M7",   58.896,  69.1], ["M7",   58.896, 119.1],
    ["M7",   69.696,  19.1], ["M7",   69.696,  69.1], ["M7",   69.696, 119.1],
    ["M7",   80.496,  19.1], ["M7",   80.496,  69.1], ["M7",   80.496, 119.1],
    ["M7",   91.296,  19.1], ["M7",   91.296,  69.1], ["M7",   91.296, 119.1],
    ["M7",  102.096,  19.1], ["M7",  102.096,  69.1], ["M7",  102.096, 119.1],
    ["M7",  112.896,  19.1], ["M7",  112.896,  69.1], ["M7",  112.896, 119.1],
    ["M7",  123.696,  19.1], ["M7",  123.696,  69.1], ["M7",  123.696, 119.1],
    ["M7",  134.496,  19.1], ["M7",  134.496,  69.1], ["M7",  134.496, 119.1],
    ["M7",  145.296,  19.1], ["M7",  145.296,  69.1], ["M7",  145.296, 119.1],
    ["M7",  156.096,  19.1], ["M7",  156.096,  69.1], ["M7",  156.096, 119.1],
    ["M7",  166.896,  19.1], ["M7",  166.896,  69.1], ["M7",  166.896, 119.1],
    ["M7",  177.696,  19.1], ["M7",  177.696,  69.1], ["M7",  177.696, 119.1],
    ["M7",  188.496,  19.1], ["M7",  188.496,  69.1], ["M7",  188.496, 119.1],
    ["M7",  199.296,  19.1], ["M7",  199.296,  69.1], ["M7",  199.296, 119.1],
    ["M7",  210.096,  19.1], ["M7",  210.096,  69.1], ["M7",  210.096, 119.1],
    ["M7",  220.896,  19.1], ["M7",  220.896,  69.1], ["M7",  220.896, 119.1],
    ["M7",  231.696,  19.1], ["M7",  231.696,  69.1], ["M7",  231.696, 119.1],
    ["M7",  242.496,  19.1], ["M7",  242.496,  69.1], ["M7",  242.496, 119.1],
    ["M7",  253.296,  19.1], ["M7",  253.296,  69.1], ["M7",  253.296, 119.1],
    ["M7",  264.096,  19.1], ["M7",  264.096,  69.1], ["M7",  264.096, 119.1],
    ["M7",  274.896,  19.1], ["M7",  274.896,  69.1], ["M7",  274.896, 119.1],
]
sources.VSS = [
    ["M7",    4.160,  19.1], ["M7",    4.160,  69.1], ["M7",    4.160, 119.1],
    ["M7",   14.960,  19.1], ["M7",   14.960,  69.1], ["M7",   14.960, 119.1],
    ["M7",   25.760,  19.1], ["M7",   25.760,  69.1], ["M7",   25.760, 119.1],
    ["M7",   36.560,  19.1], ["M7",   36.560,  69.1], ["M7",   36.560, 119.1],
    ["M7",   47.360,  19.1], ["M7",   47.360,  69.1], ["M7",   47.360, 119.1],
    ["M7",   58.160,  19.1], ["M7",   58.160,  69.1], ["M7",   58.160, 119.1],
    ["M7",   68.960,  19.1], ["M7",   68.960,  69.1], ["M7",   68.960, 119.1],
    ["M7",   79.760,  19.1], ["M7",   79.760,  69.1], ["M7",   79.760, 119.1],
    ["M7",   90.560,  19.1], ["M7",   90.560,  69.1], ["M7",   90.560, 119.1],
    ["M7",  101.360,  19.1], ["M7",  101.360,  69.1], ["M7",  101.360, 119.1],
    ["M7",  112.160,  19.1], ["M7",  112.160,  69.1], ["M7",  112.160, 119.1],
    ["M7",  122.960,  19.1], ["M7",  122.960,  69.1], ["M7",  122.960, 119.1],
    ["M7",  133.760,  19.1], ["M7",  133.760,  69.1], ["M7",  133.760, 119.1],
    ["M7",  144.560,  19.1], ["M7",  144.560,  69.1], ["M7",  144.560, 119.1],
    ["M7",  155.360,  19.1], ["M7",  155.360,  69.1], ["M7",  155.360, 119.1],
    ["M7",  166.160,  19.1], ["M7",  166.160,  69.1], ["M7",  166.160, 119.1],
    ["M7",  176.960,  19.1], ["M7",  176.960,  69.1], ["M7",  176.960, 119.1],
    ["M7",  187.760,  19.1], ["M7",  187.760,  69.1], ["M7",  187.760, 119.1],
    ["M7",  198.560,  19.1], ["M7",  198.560,  69.1], ["M7",  198.560, 119.1],
    ["M7",  209.360,  19.1], ["M7",  209.360,  69.1], ["M7",  209.360, 119.1],
    ["M7",  220.160,  19.1], ["M7",  220.160,  69.1], ["M7",  220.160, 119.1],
    ["M7",  230.960,  19.1], ["M7",  230.960,  69.1], ["M7",  230.960, 119.1],
    ["M7",  241.760,  19.1], ["M7",  241.760,  69.1], ["M7",  241.760, 119.1],
    ["M7",  252.560,  19.1], ["M7",  252.560,  69.1], ["M7",  252.560, 119.1],
    ["M7",  263.360,  19.1], ["M7",  263.360,  69.1], ["M7",  263.360, 119.1],
    ["M7",  274.160,  19.1], ["M7",  274.160,  69.1], ["M7",  274.160, 119.1],
]

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["in_side[3]", "in_side[4]", "in_side[5]", "in_side[6]", "in_side[7]"]
reason = "reserved sideband bits, which the interface says are ignored"

