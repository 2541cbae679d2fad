# Rime-ACQ, the L2C acquisition engine: limits from its specification
kind = "block"
kit = "asap7"

# planned about 50,000 standard cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR drop, per instance at full rate (estimates)
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 1.0 }

# core clock, 1.023 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9775
uncertainty_ns = [0.008, 0.030]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.600]

# samples from the front-end decimator, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.390]

# reports to the tracking-channel manager, east edge
[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 0.440]

# register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 10.0]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# one pass of LANES delays in at most 20,480 cycles
[[goal]]
figure = "bench_pass_cycles"
max = 20480

# each pass's report out within 200 cycles of its last sample
[[goal]]
figure = "bench_report_latency"
max = 200

# outline from 52% starting utilization, fixed at RTL freeze: 255.42 x 127.71 um die
[[goal]]
figure = "die_area_um2"
min = 32500
max = 32700

# rectangle, 2:1, long east-west
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
