# Scatter-correction engine, targets of the specification
kind = "block"
kit = "asap7"
# Planned size for the size bar: twice the estimate of about 50,000 cells,
# because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power estimates for IR analysis
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

[timing]
max_delay_ns = 0.868

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.868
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

# Interfaces in functional mode
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.304]
output_ns = [0.0, 0.304]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]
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
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]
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

# Outline fixed at RTL freeze: 272.70 x 218.16 um, 1.25:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 59490
max = 59495
