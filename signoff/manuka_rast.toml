# Top manuka_rast: sign-off configuration
include = ["signoff/manuka_rast.limits.toml", "signoff/manuka_rast.bumps.toml"]
design = "designs/manuka_rast.json"
patience = 6
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/manuka_rast/1_synth.v"
odb = "build/manuka_rast/6_final.odb"
gds = "build/manuka_rast/6_final.gds"

[[macro]]
name = "tile_renderer"
lef = "build/tile_renderer/views/tile_renderer.lef"
gds = "build/tile_renderer/6_final.gds"
lib = { slow = "build/tile_renderer/views/tile_renderer_ss.lib", fast = "build/tile_renderer/views/tile_renderer_ff.lib", typical = "build/tile_renderer/views/tile_renderer_tt.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[timing]
max_delay_ns = 1.876

[[timing.port]]
name = ["scan_in", "scan_out", "mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.offset]]
name = ["u_clk_rst.proj_clock_on_q_reg", "u_clk_rst.dispatch_clock_on_q_reg"]
reason = "The unit clock-gate enables take gs_tvalid on the ungated branch next to each gate, so they are clocked ahead of the gated port registers of proj and dispatch."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func", "mbist"]
reason = "Asserted asynchronously and released through the reset synchronizer of its own domain. In shift mode both resets are held inactive by case analysis."

[[mode]]
name = "func"
sdc = ["constraints/manuka_rast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manuka_rast.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/manuka_rast.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
