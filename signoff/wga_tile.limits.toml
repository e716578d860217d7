# Catamarca-WGA tile, the specification's limits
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
