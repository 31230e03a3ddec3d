# Ardrossan-MD at 16 lanes in an outline three times as long as high:
# limits from the specification

kind = "block"
kit = "asap7"

# planned size about 64,000 cells at 16 lanes; the ceiling of the 8-lane block stays,
# held as the ceiling itself
cells = 100000

[limits]
ir_drop_pct = 2
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each macro at full access
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5

# ---------------------------------------------------------------- clock

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports

# west ingress
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# west candidate egress
[[timing.port]]
name = ["cand_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# east decision egress
[[timing.port]]
name = ["dec_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# south control, scan and MBIST pins
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# test modes: every port at 40% of the period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- goals

# sustained interval per superblock against 13 x 4096 / lanes + 72
[[goal]]
figure = "superblock_interval_excess_cycles"
value = "bench_superblock_cycles - (13 * 4096 / bench_lanes + 72)"
max = 0

# the derivative runs at 16 lanes: 3,400 cycles a superblock
[[goal]]
figure = "bench_lanes"
min = 16
max = 16

[[goal]]
figure = "bench_superblock_cycles"
max = 3400

[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 96

[[goal]]
figure = "bench_max_list_latency_cycles"
max = 40

[[goal]]
figure = "bench_mbist_cycles"
max = 15999

# outline at the settled RTL: 54% utilization after macros and 1.5 um
# halos, three times as wide as high (die 342.63 x 114.21 um)
[[goal]]
figure = "die_area_um2"
max = 39132
