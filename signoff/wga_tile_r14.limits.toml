# Catamarca-WGA tile, release 1.4, the specification's limits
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
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: the routed cell area of the frozen RTL at the
# specification's 70% utilization and 1.5:1 (about 41.6 x 62.4 um, 2,593 um2),
# with 1% for the site and row grid
[[goal]]
figure = "die_area_um2"
max = 2620

# Power comes from the workload's stream alone, from its first beat to its
# last: 208 records at one per 4 cycles, which end near 625 ns at 714 ps.
# The register reads after the stream are not sustained operation.
[power]
from_ns = 31
to_ns = 625

# About 4% above release 1.1's sustained power (8.01 mW over the same
# stream), which the supply grid is sized to carry
[[goal]]
figure = "power_mw"
max = 8.3
