# covey-jtx slice: the specification's limits

kind = "block"
kit = "asap7"

# about 85,000 placed cells planned; a ceiling at twice that
cells = 170000

# setup at SS 0.63 V 100 C, hold at SS and FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

# signals on M1 to M7, grid on M6 and M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# estimated SRAM power
[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.711
uncertainty_ns = [0.008, 0.0214]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["esc_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: 30 input bytes per cycle at least
[[goal]]
figure = "bench_input_bytes_per_cycle"
min = 30.0

# outline fixed at the RTL freeze: 334.8 x 210.06 um die at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 70330.0
