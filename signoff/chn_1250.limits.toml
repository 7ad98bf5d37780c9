# Bonnethead-CHN, 1.25 GHz speed grade, limits from the specification
#
# The grade is the same block, with the same function, outline, rows, pins,
# layers, supply and views, closed at an 800 ps core clock. Only the core
# clock's period and the input rate that follows from it differ from the
# 1.125 GHz block. Uncertainty and port budgets stay in picoseconds: jitter,
# the abutted neighbour's port path and the chip's north wiring do not get
# faster with the core clock.

kind = "block"
kit = "asap7"

# Planned size is about 52,000 cells; this ceiling allows for synthesis settings
cells = 104000

# Static IR drop per rail; the memories' own Liberty power already exceeds
# the 2 mW a macro that the specification takes
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M6"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Row bus, west and east, with the neighbour abutted
[[timing.port]]
name = "bus_in*"
modes = ["func"]
input_ns = [0.0, 0.311]

[[timing.port]]
name = "bus_out*"
modes = ["func"]
output_ns = [0.0, 0.311]

# Channel output bus, north
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# Register ring on its own clock
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Sustained input rate of the workload, in MS/s: one sample every two
# cycles of 800 ps is 625 MS/s
[[goal]]
figure = "bench_input_msps"
min = 624

# The grade takes the same place in the row as the 1.125 GHz block
[[goal]]
figure = "die_area_um2"
max = 16958
