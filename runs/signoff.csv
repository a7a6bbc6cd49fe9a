name,figure,value
manuka_rast,bench_idle_end_ns,12339
manuka_rast,bench_idle_start_ns,10463
manuka_rast,bench_lanes,2
manuka_rast,bench_one_end_ns,38601
manuka_rast,bench_one_start_ns,10585
manuka_rast,bench_render_cycles,289493
manuka_rast,bench_splat_tiles,8848
manuka_rast,bench_workload_end_ns,267587
manuka_rast,bench_workload_start_ns,14581
manuka_rast,cell_area_um2,7180.78
manuka_rast,core_area_um2,130478
manuka_rast,die_area_um2,132139
manuka_rast,excepted_endpoints,72
manuka_rast,exceptions,10
manuka_rast,hold_slack_ns,0.007579
manuka_rast,max_delays_ns,2.814
manuka_rast,period_ns,0.938
manuka_rast,power_mw,186.755
manuka_rast,render_cycles_ratio,1.02245
manuka_rast,setup_slack_ns,0.012763
manuka_rast,synth_cells,39785
manuka_rast,timed_endpoints,48914
manuka_rast,wire_length_um,652373
tile_renderer,bench_idle_end_ns,12339
tile_renderer,bench_idle_start_ns,10463
tile_renderer,bench_lanes,2
tile_renderer,bench_one_end_ns,38601
tile_renderer,bench_one_start_ns,10585
tile_renderer,bench_render_cycles,289493
tile_renderer,bench_splat_tiles,8848
tile_renderer,bench_workload_end_ns,267587
tile_renderer,bench_workload_start_ns,14581
tile_renderer,cell_area_um2,4641.57
tile_renderer,core_area_um2,17555
tile_renderer,die_area_um2,18168
tile_renderer,excepted_endpoints,0
tile_renderer,exceptions,3
tile_renderer,hold_slack_ns,0.007083
tile_renderer,period_ns,0.938
tile_renderer,power_mw,38.7517
tile_renderer,setup_slack_ns,0.025095
tile_renderer,synth_cells,29867
tile_renderer,timed_endpoints,26316
tile_renderer,wire_length_um,183736
