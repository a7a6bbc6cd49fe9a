# Manuka-RAST partition tile_renderer: the specification's limits.
# Four instances of this hardened partition sit in the top manuka_rast.
kind = "block"
kit = "asap7"

# Planned size 25,000 cells; this is a ceiling at twice that.
cells = 50000

[limits]
# 3% at 1.25 times full load is 2.4% at full load, shared between the
# levels: 2.1% for the top (bump to partition pin), 0.3% here.
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR analysis, estimates from the specification.
macro_mw = { fakeram_256x128 = 1.6, fakeram_256x64 = 1.0, fakeram7_256x32 = 0.6 }

# Core clock 1.066 GHz. In shift mode the partition's clock port carries
# the 100 MHz scan clock, named scan_clk in that mode's constraints.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: the 2:1 rectangle at 54% utilization
# (95.31 x 190.62 um).
[[goal]]
figure = "die_area_um2"
max = 18170
