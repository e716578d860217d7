# Catamarca-WGA tile, 1.6 GHz grade, the specification's limits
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

# About 4% more energy per accumulate than the 1.4 GHz grade (6.444 mW at
# 714 ps is 7.36 mW at 625 ps)
[[goal]]
figure = "power_mw"
max = 7.7
