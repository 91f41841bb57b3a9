# Scatter-correction engine, 1.25 GHz grade: the targets of the 1.152 GHz design with
# the core period at 800 ps, for a sensor mode of 99 complex frames/s (10.1 ms each,
# of which the 11.52 million cycles of a frame take 9.2 ms)
kind = "block"
kit = "asap7"
# Planned size for the size bar: twice the estimate of about 50,000 cells,
# because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power estimates for IR analysis, scaled from 1.152 GHz by 1250/1152
[power]
macro_mw.fakeram7_256x256 = 6.52
macro_mw.fakeram7_256x32 = 1.63
macro_mw.fakeregfile_128x64 = 1.09

[timing]
max_delay_ns = 0.8

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# Interfaces in functional mode: the external delays keep their share of the core
# period (west 35%, north 50%, east 40% of 868 ps), rounded up
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.281]
output_ns = [0.0, 0.281]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: cycles between successive cell-pair results
[[goal]]
figure = "bench_pair_cycles"
max = 4800

# Outline of the 1.152 GHz design: 272.70 x 218.16 um, the same footprint and pins
[[goal]]
figure = "die_area_um2"
min = 59490
max = 59495
