# Catamarca-WGA top, 1.6 GHz grade, release 1.4, the specification's limits
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# The cluster's pins and routing are unchanged, so the time outside the
# block stays as in the 1.4 GHz grade.
[[timing.port]]
name = ["stream_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_record_cycles"
max = 4.0

[[goal]]
figure = "bench_max_chunk_latency_cycles"
max = 32

[[goal]]
figure = "chunk_latency_spread_cycles"
value = "bench_max_chunk_latency_cycles - bench_min_chunk_latency_cycles"
max = 0

# The grade keeps the 1.4 GHz grade's outline, so that a die takes either.
[[goal]]
figure = "die_area_um2"
max = 45500

# Power comes from the workload's stream alone, from its first beat to its
# last: 208 records at one per 4 cycles, which end near 551 ns at 625 ps.
# The register reads after the stream are not sustained operation.
[power]
from_ns = 31
to_ns = 551

# About 4% more energy per accumulate than release 1.1 over the same
# stream (118.3 mW at 714 ps is 135.1 mW at 625 ps)
[[goal]]
figure = "power_mw"
max = 140
