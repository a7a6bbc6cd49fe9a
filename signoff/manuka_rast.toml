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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to the next, inserted by the scan stitching; transparent while the earlier flop's clock is low."

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "The AXI4-Lite slave always answers OKAY ('Manuka-RAST interface', section 'AXI4-Lite')."

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "Byte address bits [1:0] are ignored: every register is a word ('Manuka-RAST interface', section 'AXI4-Lite')."

[[allow]]
what = "unread_input"
names = ["axil_wstrb[3]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "No register has a bit in the top byte of the word ('Manuka-RAST interface', section 'Registers (AXI4-Lite)'), so its data and byte enable are not read."

[[allow]]
what = "unread_input"
names = ["gs_tdata[176]", "gs_tdata[177]", "gs_tdata[178]", "gs_tdata[179]", "gs_tdata[180]", "gs_tdata[181]", "gs_tdata[182]", "gs_tdata[183]", "gs_tdata[184]", "gs_tdata[185]", "gs_tdata[186]", "gs_tdata[187]", "gs_tdata[188]", "gs_tdata[189]", "gs_tdata[190]", "gs_tdata[191]", "gs_tdata[192]", "gs_tdata[193]", "gs_tdata[194]", "gs_tdata[195]", "gs_tdata[196]", "gs_tdata[197]", "gs_tdata[198]", "gs_tdata[199]", "gs_tdata[200]", "gs_tdata[201]", "gs_tdata[202]", "gs_tdata[203]", "gs_tdata[204]", "gs_tdata[205]", "gs_tdata[206]", "gs_tdata[207]", "gs_tdata[208]", "gs_tdata[209]", "gs_tdata[210]", "gs_tdata[211]", "gs_tdata[212]", "gs_tdata[213]", "gs_tdata[214]", "gs_tdata[215]", "gs_tdata[216]", "gs_tdata[217]", "gs_tdata[218]", "gs_tdata[219]", "gs_tdata[220]", "gs_tdata[221]", "gs_tdata[222]", "gs_tdata[223]", "gs_tdata[224]", "gs_tdata[225]", "gs_tdata[226]", "gs_tdata[227]", "gs_tdata[228]", "gs_tdata[229]", "gs_tdata[230]", "gs_tdata[231]", "gs_tdata[232]", "gs_tdata[233]", "gs_tdata[234]", "gs_tdata[235]", "gs_tdata[236]", "gs_tdata[237]", "gs_tdata[238]", "gs_tdata[239]", "gs_tdata[240]", "gs_tdata[241]", "gs_tdata[242]", "gs_tdata[243]", "gs_tdata[244]", "gs_tdata[245]", "gs_tdata[246]", "gs_tdata[247]", "gs_tdata[248]", "gs_tdata[249]", "gs_tdata[250]", "gs_tdata[251]", "gs_tdata[252]", "gs_tdata[253]", "gs_tdata[254]", "gs_tdata[255]"]
reason = "Bits [255:176] of the Gaussian record are ignored ('Manuka-RAST interface', section 'Gaussian stream')."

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
