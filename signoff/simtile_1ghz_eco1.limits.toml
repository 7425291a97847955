# eco1 (SRAM clock gating) on the 1 GHz grade keeps that grade's limits

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling, twice the planned 48,000 at four dot-product units

[limits]
ir_drop_pct = 2                # static drop on each rail

[routing]
top_layer = "M7"

# macro power for the drop analysis: the specification's figures at 850 MHz,
# scaled by 1000/850 for the faster clock and rounded up
[power]
macro_mw.fakeram_256x64 = 1.77
macro_mw.fakeram_256x128 = 1.77
macro_mw.fakeram7_128x64 = 0.95

# functional clock of the 1 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# link ports
# the neighbours keep the specification's absolute delays, 530 ps into every
# input and 470 ps after every output, so the tile's share of the cycle shrinks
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

# throughput in cycles, as at 850 MHz
# the workload run prints the lines FIGURE slice_cycles and FIGURE dot_units
[[goal]]
figure = "slice_cycles_at_four_units"
value = "bench_slice_cycles * bench_dot_units / 4"
max = 8192

# the outline of release 1.0, so that the grade drops into the same site:
# die 205.200 x 185.760 um around a core of 200.880 x 181.440 um
[[goal]]
figure = "die_area_um2"
max = 38118

[[goal]]
figure = "die_aspect"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.5
