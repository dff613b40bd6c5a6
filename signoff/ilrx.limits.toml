# ilrx: interlaken receive segment splitter, one 600G host port
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "sw_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# pcs data in, west
[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.040, 0.375]

# xoff out, south
[[timing.port]]
name = "xoff*"
modes = ["func"]
output_ns = [0.0, 0.375]

# dequeue port, east, 65% of sw_clk
[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.040, 0.520]
output_ns = [0.0, 0.520]

# register ring, south
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.040, 2.0]
output_ns = [0.0, 2.0]

# every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.040, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_throughput_gbyte_s"
min = 76.8

[[goal]]
figure = "bench_deq_latency_cycles"
max = 5

# outline at the rtl freeze: 53% utilization, long side north-south
[[goal]]
figure = "die_area_um2"
max = 37125
