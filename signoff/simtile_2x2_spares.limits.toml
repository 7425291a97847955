# spare base of the four-unit derivative keeps the derivative's limits

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling, twice the planned 48,000 at four dot-product units

[limits]
ir_drop_pct = 2                # static drop on each rail

[routing]
top_layer = "M7"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_128x64 = 0.8

# functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# link ports
# every input has the load link's 530 ps and every output the result link's 470 ps,
# so the two ready signals are held to the figures of the data they control
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# tester ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput
# a 32 x 32 slice in 8,192 cycles at four dot-product units;
# the workload run prints the lines FIGURE slice_cycles and FIGURE dot_units
[[goal]]
figure = "slice_cycles"
value = "bench_slice_cycles"
max = 8192

[[goal]]
figure = "dot_units"
value = "bench_dot_units"
min = 4

# outline of the four-unit derivative, from the starting utilization of 56%
[[goal]]
figure = "die_area_um2"
max = 45000

[[goal]]
figure = "die_aspect"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.5

# the spare base adds cells beside the released derivative and changes none of its own
# (figures of the [frozen] comparison with the derivative's routed database)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
