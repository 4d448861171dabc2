# Bluebell-RB sign-off limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of 50,000 cells
cells = 100000

# ring clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# AHB-Lite clock, asynchronous to the ring clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# global ring ports
[[timing.port]]
name = "gr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# cluster ring ports
[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# AHB-Lite ports
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power assumed for the drop analysis
[power]
macro_mw.fakeram7_256x256 = 7.0
macro_mw.fakeregfile_64x64 = 2.0

# sustained workload, uniformly hashed addresses
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_inbound_flits_per_kcycle"
min = 990

[[goal]]
figure = "bench_outbound_flits_per_kcycle"
min = 990

# cluster request to global ring output, no contention
[[goal]]
figure = "bench_request_latency_cycles"
max = 8

# outline at RTL freeze: 364 x 300 um bounding box, L-shaped with the 35% x 40% notch, 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 109200.0
