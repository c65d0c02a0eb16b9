# BISHA-KSG kill-switch engine, flat block in ASAP7: the specification's limits.
# Modes: func, shift, capture, bist. Corners: SS for setup, SS and FF for hold.

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 instances
cells = 100000

[limits]
# 3% of the supply at 1.25 times each workload's power, and static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.9697
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional clocking (func and bist)

[[timing.port]]
name = ["ord_in_*", "kill_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["ret_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = ["ord_out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = ["cxl_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# test access port, a quarter of the TCK period each way
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# any other port in functional clocking takes the tightest stated budget
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

# tester I/O at the 200 MHz shift clock, a fifth of the period each way
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Goals

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 7

# kill throughput as a share of the uncontended rate, one pass of 256 cycles per set of slots
[[goal]]
figure = "kill_sweep_efficiency"
value = "bench_kills_per_kcycle * 0.256 / bench_kill_slots"
min = 0.70

# Outline at RTL freeze: 1.6:1 at 54% starting utilization of the frozen netlist,
# die 272.21 x 171.18 um around a core of 270.05 x 169.02 um
[[goal]]
figure = "die_area_um2"
max = 46600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
