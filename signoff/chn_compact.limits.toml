# Bonnethead-CHN, compact derivative, limits from the specification
#
# The compact block has the function, clocks, budgets, pins, pin order,
# layers and supply of release 1.1 in a smaller outline, at about 65%
# utilization at placement instead of 54%. Only the outline goal differs
# from the 1.125 GHz block.

kind = "block"
kit = "asap7"

# Planned size is about 52,000 cells; this ceiling allows for synthesis settings
cells = 104000

# Static IR drop per rail; the memories' own Liberty power (6.2 mW each at
# full rate) already exceeds the 2 mW a macro that the specification takes
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M6"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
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

# Sustained input rate of the workload, in MS/s
[[goal]]
figure = "bench_input_msps"
min = 562

# Compact outline: 14,300 um2 is 84% of the released 16,958 um2, about
# 65% utilization at placement with the released netlist and spare gates
[[goal]]
figure = "die_area_um2"
max = 14300
