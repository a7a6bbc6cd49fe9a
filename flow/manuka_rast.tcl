# Settings of the top manuka_rast, by stage

# Synthesis, with the four partitions as black boxes
set hardened_blocks {tile_renderer}
set synth_options {-booth -extra-map +/choices/han-carlson.v}
set abc_flavours {L}
set abc_script flow/abc.script
set clock_period_ps 938
# Every RTL register keeps its own flip-flop and name
set keep_registers 1

# Floorplan. The outline is 2:1, wider than tall. The partitions stand in
# one row along the south edge with plain channels between them, the
# splat-table SRAMs in two columns at the west end, and a strip for the
# top's own logic and through-wires along the north edge.
set aspect_ratio 0.5
set core_margin 1.08
set partition_channel 8.0
set channel_limit 12.0
set strip_height 56.0
# The partitions' scan and BIST pins are on their south edges. Flush with
# the core's edge, they left those wires no horizontal tracks, and global
# routing overflowed at the foot of every channel; a routing channel runs
# under the partitions instead.
set south_channel 8.0
set sram_channel 21.6
# Half a channel of halo on every macro keeps rows out of the channels
set macro_halo {4.0 1.08}
set macro_gap 1.08
set tap_distance 25

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal {M4 M6}
set pin_sides {
  north {M5} {clk ctl_clk rst_n ctl_rst_n gs_* px_* axil_*}
  west {M4 M6} {ftw_*}
  east {M4 M6} {fte_*}
  south {M5} {scan_clk test_mode scan_en scan_in* scan_out* mbist_*}
}

# Feed-through registers by bit, fixed in the strip's rows nearest their
# pins before placement: the west stage at the west edge, the east stage's
# output register at the east edge with its skid register beside it.
# Off: with it (run C) global routing did not converge at the strip's two
# ends, so the reported top (run A) and this flow leave the registers to
# the placer until the stages are spread over a wider band.
set feed_preplace 0
set feed_stages {
  west ftw_data {u_feed.u_east.in_data[%d]_reg}
  east fte_data {fte_data[%d]_reg u_feed.u_east.skid_data[%d]_reg}
}

# Scan
set scan_chain_count 20
set partition_chain_count 16
set scan_chain_limit 400

# Routing, M1 to M7, with M8 and M9 for power
set routing_top_layer M7
set supply_top_layer M9
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid. Bumps stand on a 50 um checkerboard over the whole block.
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8
set bump_pitch 50.0

# Placement
set place_density 0.60
set setup_margin 0

# Clock tree. Leaf clusters stay small, so that the clock pins' slew stays
# within the sign-off limit of 60 ps at the typical corner. Hold is
# repaired with a margin for the fast corner's minimum RC, which the
# placement estimate does not see.
set clock_ports {clk ctl_clk}
set clock_buffer_drives {4 8 12}
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 15

# Clocks whose register trees are balanced against the partitions'
# internal latency by delay buffers, and the tree builder without its own
# insertion-delay balancing
set balanced_clocks {clk ctl_clk}
set cts_insertion_delay 0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10
set balance_limit 30
# Long-wire repair before the arrivals are read, and legalization before
# each measurement (run C); off as in the reported run A
set balance_repair_first 0

# Global routing: a quarter of each layer's tracks held back, as the
# platform does. Setup repair there stalled at -418 ps on the feed-through
# for 40 minutes, and hold repair inserted 2,900 buffers in 90 minutes
# without ending, while the west stage stands at the east end: the top
# skips both here (run A) and its misses are routed and listed. Run C,
# with the stages at their pins, turned both on.
set grt_adjustment 0.25
set grt_repair_setup 0
set grt_repair_hold 0
set grt_layer_adjustments {}
