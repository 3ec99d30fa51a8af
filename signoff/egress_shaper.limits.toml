# egress shaper: the specification's limits
kind = "block"
kit = "asap7"

# planned 80,000 placed cells; a ceiling at twice the estimate
cells = 160000

# clocks, by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# ingress, where the merge fabric abuts
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# egress, across the channel to the MAC
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every port in scan shift, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeram7_256x34 = 2.0 }

# sustained throughput and single-beat latency, from the testbench
[[goal]]
figure = "bench_write_rate_pct"
min = 100

[[goal]]
figure = "bench_read_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline fixed at RTL freeze: die 383.400 x 254.880 um, from 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 97722
