# Catamarca-WGA tile, 1.6 GHz grade, release 1.4, the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The grade keeps the 1.4 GHz grade's outline, so that a die takes either.
[[goal]]
figure = "die_area_um2"
max = 2620

# Power comes from the workload's stream alone, from its first beat to its
# last: 208 records at one per 4 cycles, which end near 551 ns at 625 ps.
# The register reads after the stream are not sustained operation.
[power]
from_ns = 31
to_ns = 551

# About 4% more energy per accumulate than release 1.1 over the same
# stream (8.01 mW at 714 ps is 9.15 mW at 625 ps)
[[goal]]
figure = "power_mw"
max = 9.5
