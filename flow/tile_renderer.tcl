# Settings of the partition tile_renderer, by stage

# Synthesis
set hardened_blocks {}
set synth_options {-booth -extra-map +/choices/han-carlson.v}
set abc_flavours {L}
set abc_script flow/abc.script
set clock_period_ps 938

# Floorplan. Utilization counts cells, taps and SRAMs over the core; the
# outline is a 2:1 rectangle, taller than wide.
set core_utilization 0.54
set utilization_tolerance 0.01

# Placement adds tie cells, port buffers and repair buffers and upsizes
# gates. The outline is made for the placed cell area, which came out 4
# to 5% over the synthesized one (scan flops included).
set cell_growth 1.045
set aspect_ratio 2.0
set core_margin 1.08
set outline_grid 0.27
set macro_halo {2.16 1.08}
set macro_gap 1.08
set tap_distance 25

# SRAM columns, north to south, one of each on the west and east edges
set column_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_sides {
  north {M5} {clk rst_n wake ready ovf part_id* rec_* px_*}
  south {M5} {test_mode scan_en scan_in* scan_out* mbist_*}
}

# Scan
set scan_chain_count 16
set scan_chain_limit 400

# Routing, M1 to M6 in all
set routing_top_layer M6
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set m5_pitch 5.4
set m6_pitch 5.4

# Placement
set place_density 0.60
set setup_margin 0

# Clock tree. Leaf clusters stay small, so that the clock pins' slew stays
# within the sign-off limit of 60 ps at the typical corner. Hold is
# repaired with a margin for the fast corner's minimum RC, which the
# placement estimate does not see.
set clock_ports {clk}
set clock_buffer_drives {4 8 12}
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 15

# Clocks balanced against another clock's registers by delay buffers at
# their root, each pair a clock and its reference
set balanced_clocks {}
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10
set balance_limit 30

# Global routing: a quarter of each layer's tracks held back, as the
# platform does
set grt_adjustment 0.25
set grt_layer_adjustments {}
