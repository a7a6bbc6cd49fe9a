# Top manuka_rast: sign-off configuration of release 1.1, the ECO of
# revision 0x02 on release 1.0's routed top
include = ["signoff/manuka_rast.limits.toml", "signoff/manuka_rast.bumps.toml", "signoff/manuka_rast.common.toml"]
design = "build/eco/src/designs/manuka_rast.json"

[files]
synth = "build/eco/manuka_rast/1_synth.v"
odb = "build/eco/manuka_rast/6_final.odb"
gds = "build/eco/manuka_rast/6_final.gds"

[frozen]
start = "build/manuka_rast/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*", "clear_toggle\\[2\\]_reg", "status_row_range_reg",
  "u_dispatch.clear_seen_q\\[2\\]_reg", "_37050_", "_47425_", "_47426_", "_47427_", "_47428_",
  "_47429_", "_47430_", "_47448_", "_47449_", "_47450_", "_47451_", "_47452_", "_47453_",
  "_47454_", "_47455_", "_47456_", "_47457_", "_47458_", "_47459_", "_47460_", "_47461_",
  "_68862_", "hold21755", "hold23590"]
reason = "The ECO adds revision 0x02's three registers, which join the clock tree's leaf nets and the scan chains, removes the 24 gates of the old cones that went dead (listed by name), and adds the spare groups (spare_*), whose flops count as clock-tree sinks. The cones' new gates (eco_gate_*) change nothing that [frozen] keeps. Every other cell keeps its place."

# Targets of the ECO, from the size of the change: the 75 gates of the
# copied cones with the 11 buffers on their far inputs, the 3 added
# registers and 25 spare groups of 11 cells; the
# 24 gates of the old cones that no register reads any more; no start cell
# moved; threshold swaps only on the paths that the ECO changed; and the
# router's changes held to twice the 220 nets whose pins changed
[[goal]]
figure = "cells_added"
max = 364

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 440
