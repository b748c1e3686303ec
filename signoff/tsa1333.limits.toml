# Alvine-TSA, 1.333 GHz speed grade: one flat level, the same design,
# outline and pins as the 1.2 GHz level tsa. Only the clock periods and
# the memories' power change; every other limit is the same.
kind = "block"
kit = "asap7"

# about 50,000 placed cells planned; a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for static IR drop, scaled from the 1.2 GHz figures by
# 1.333 / 1.2, since every memory is clocked at clk_smp or clk_fab
[power]
macro_mw.fakeram7_64x256 = 8.9
macro_mw.fakeram_256x64 = 5.6
macro_mw.fakeregfile_128x64 = 4.5
macro_mw.fakeram7_64x28 = 1.7

# clocks, functional mode
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.500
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

# the same outline as tsa: 1.6:1, a die of 20,800 to 21,800 um2
[[goal]]
figure = "die_area_um2"
min = 20800
max = 21800
