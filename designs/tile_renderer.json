{
 "top": "tile_renderer",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/exp_table.sv",
  "rtl/common/mbist.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/skid_buffer.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x32.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/tile/composite.sv",
  "rtl/tile/composite_booth.sv",
  "rtl/tile/composite_compress.sv",
  "rtl/tile/composite_mac.sv",
  "rtl/tile/gather.sv",
  "rtl/tile/lane.sv",
  "rtl/tile/pixel_out.sv",
  "rtl/tile/sort_exchange.sv",
  "rtl/tile/sort_link.sv",
  "rtl/tile/sort_merge.sv",
  "rtl/tile/sort_network.sv",
  "rtl/tile/sort_queue.sv",
  "rtl/tile/sorter.sv",
  "rtl/tile/tile_renderer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.938,
   "target_ns": 0.938
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "manuka_tb",
  "files": [
   "rtl/common/clock_gate.sv",
   "rtl/common/exp_table.sv",
   "rtl/common/mbist.sv",
   "rtl/common/reset_sync.sv",
   "rtl/common/skid_buffer.sv",
   "rtl/common/sram_256x128.sv",
   "rtl/common/sram_256x32.sv",
   "rtl/common/sram_256x64.sv",
   "rtl/tile/composite.sv",
   "rtl/tile/composite_booth.sv",
   "rtl/tile/composite_compress.sv",
   "rtl/tile/composite_mac.sv",
   "rtl/tile/gather.sv",
   "rtl/tile/lane.sv",
   "rtl/tile/pixel_out.sv",
   "rtl/tile/sort_exchange.sv",
   "rtl/tile/sort_link.sv",
   "rtl/tile/sort_merge.sv",
   "rtl/tile/sort_network.sv",
   "rtl/tile/sort_queue.sv",
   "rtl/tile/sorter.sv",
   "rtl/tile/tile_renderer.sv",
   "rtl/top/axil_regs.sv",
   "rtl/top/clk_rst.sv",
   "rtl/top/dispatch.sv",
   "rtl/top/dispatch_stage.sv",
   "rtl/top/feedthrough.sv",
   "rtl/top/if_add.sv",
   "rtl/top/if_from_fix.sv",
   "rtl/top/if_mul.sv",
   "rtl/top/if_recip.sv",
   "rtl/top/if_sqrt.sv",
   "rtl/top/if_unpack.sv",
   "rtl/top/manuka_rast.sv",
   "rtl/top/merge_stage.sv",
   "rtl/top/port_enable.sv",
   "rtl/top/proj.sv",
   "rtl/top/proj_conic.sv",
   "rtl/top/proj_extent.sv",
   "rtl/top/splat_table.sv",
   "tb/manuka_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=workload",
   "+test=one_partition",
   "+test=idle",
   "+test=resets",
   "+test=empty",
   "+test=uneven",
   "+test=small",
   "+test=overflow",
   "+test=cull",
   "+test=config",
   "+test=stalls",
   "+test=mbist +sram_fault_sweep=coupling +sram_fault_sweep_slots=28 +sram_fault_sweep_ns=5200"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/manuka/render.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/tile_renderer.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}