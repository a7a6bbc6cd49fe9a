# Manuka-RAST top manuka_rast: the specification's limits.
# The four tile_renderer partitions are hardened blocks with limits of their own.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, corrected at RTL freeze from the
# first synthesis: 39,000 cells (the projection unit alone is about 25,000).
# This is a ceiling at twice that.
cells = 78000

[limits]
# 3% at 1.25 times full load is 2.4% at full load, shared between the
# levels: 2.1% here (bump to partition pin), 0.3% in the partition.
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for IR analysis, estimate from the specification.
macro_mw = { fakeram_256x128 = 1.6 }

# Clocks. ctl_clk is clk divided by two outside the block, edges aligned.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "mbist"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets. Each interface's figure holds for both directions of its
# handshake.
[[timing.port]]
name = "gs_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "px_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ftw_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "fte_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

# Throughput: a tile of N splats takes 256 N / lanes cycles, spread over
# four partitions. The workload run prints the three figures.
[[goal]]
figure = "render_cycles_ratio"
value = "bench_render_cycles * bench_lanes / (64 * bench_splat_tiles)"
max = 1.15

# Outline at RTL freeze: the 2:1 rectangle that holds the four partitions,
# their channels, the north strip and the splat-table SRAM block
# (514.08 x 257.04 um).
[[goal]]
figure = "die_area_um2"
max = 132140
