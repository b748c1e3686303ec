# Alvine-TSA, one flat level: the specification's limits
kind = "block"
kit = "asap7"

# about 50,000 placed cells planned; a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for static IR drop
[power]
macro_mw.fakeram7_64x256 = 8.0
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_64x28 = 1.5

# clocks, functional mode
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.050]

# scan shift clock, on all three clock ports
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# sample input, west edge, timed from the clk_smp edge at the pin
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.040, 0.300]
against = "pin"

# trace output, east edge, timed from the receiver's edge
[[timing.port]]
name = "trc_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [-0.060, 0.850]

# configuration ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# scan ports in functional mode, where they carry no data
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift from the tester, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained rate and fixed latency, from the bench's workload run
[[goal]]
figure = "bench_cycles_per_record"
max = 8.0

[[goal]]
figure = "bench_record_latency_cycles"
max = 96

# outline: 1.6:1 at 54% utilization of the final layout (cells, taps and
# macros over the core), with 2.16 um from core to die on every side.
# The final layout at the freeze holds 10,800 um2, which gives a core of
# about 179 x 112 um and a die of about 21,270 um2. The window allows
# about 52.6% to 55.3% at that area.
[[goal]]
figure = "die_area_um2"
min = 20800
max = 21800
