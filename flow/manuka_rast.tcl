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
  north {M5} {clk ctl_clk scan_clk rst_n ctl_rst_n gs_* px_* axil_*
    scan_in?[0-9]? scan_out?[0-9]? scan_in?1[0-9]? scan_out?1[0-9]?}
  west {M4 M6} {ftw_*}
  east {M4 M6} {fte_*}
  south {M5} {test_mode scan_en scan_in* scan_out* mbist_*}
}
# The three clock pins side by side on M5 tracks, scan_clk between the
# two that it replaces in test mode, so that the net ahead of the two
# test clock muxes stays short
set clock_pins {clk scan_clk ctl_clk}
set clock_pin_offsets {-2.16 0 2.16}
set clock_pin_pitch 0.048
set clock_pin_track 0.012
set clock_pin_size {0.024 0.084}

# Feed-through registers by bit, fixed in the strip's rows nearest their
# pins before placement: the west stage at the west edge, the east stage's
# output register at the east edge with its skid register beside it, each
# row's bits spread over a band from 8 to 40 um inside the edge
set feed_preplace 1
set feed_band_start 8.0
set feed_band_width 32.0
# Single registers placed at their pins, by register and port
set pin_registers {
  mbist_done_reg mbist_done
  mbist_fail_reg mbist_fail
  u_feed.u_east.in_valid_reg ftw_valid
}
set feed_stages {
  west ftw_data {u_feed.u_east.in_data[%d]_reg}
  east fte_data {fte_data[%d]_reg u_feed.u_east.skid_data[%d]_reg}
}

# Scan. The top's own chains have their pins on the north edge above
# their ends in the strip; the partitions' chains keep theirs on the south
# edge under each partition.
set scan_port_edge north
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
set m8_pitch 6.25
set m9_pitch 10.0
set bump_pitch 50.0

# IR estimate of the grid at the power grid stage: sign-off's workload
# power at the typical corner in watts, on each partition and SRAM. The
# estimate leaves out the top's own 11.3 mW and read 2.61% on run A's grid,
# where sign-off read 2.81%, so its bound in percent keeps that margin
# under the top's 2.1%.
set ir_supply 0.7
set ir_partition_power 38.75e-3
set ir_sram_power 4.6e-3
set ir_estimate_limit 1.9

# Placement. Fanout is limited in placement's repair, on the estimate:
# run G's feed-through ready missed setup by 6 ps through a BUFx10 with
# 108 loads, and the same limit in the global-route stage's repair had
# not finished its first pass after 45 minutes (run H, stopped).
set place_density 0.60
set max_fanout 64
# Partition outputs with loads farther than this get a buffer at their pin
set block_output_reach 60
set block_output_buffer BUFx4_ASAP7_75t_L
# and, at global route, those whose slew at a load exceeds this (ps at SS),
# against sign-off's limit of 320 ps, for the routed wires' detours
set block_output_slew 220
set setup_margin 0

# Clock tree. Leaf clusters stay small, so that the clock pins' slew stays
# within the sign-off limit of 60 ps at the typical corner. Hold is
# repaired with a margin for the fast corner's minimum RC, which the
# placement estimate does not see.
set clock_ports {clk ctl_clk scan_clk}
set clock_buffer_drives {4 8 12}
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 15
# Buffers on an input's path to its first register are spread between a
# point this far inside the pin's edge and the register
set port_escape 6.0

# Clocks whose register trees are balanced against the partitions'
# internal latency by delay buffers, and the tree builder without its own
# insertion-delay balancing
set balanced_clocks {clk ctl_clk}
set cts_insertion_delay 0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10
set balance_limit 30
set balance_spread 40
# The target is the latest group of at least this many registers, or the
# blocks' registers if later
set balance_min_sinks 10
# Delay buffers go ahead of each group's driver, so that the driver, not
# a BUFx4 of the delay, drives the group's net (run E: 232 ps of clock
# slew at TT on a leaf net). Sinks that share a net with other kinds are
# clustered first (run F, without clusters: a group of nine sinks over
# 160 um ended at 625 ps).
set balance_ahead 1
# Clock slew at SS on the placement estimate, with margin for the routed
# wires, in rounds of sizing and splitting
set clock_slew_target 40
set clock_slew_rounds 8
# and no clock net longer than this from its driver to a load (um)
set clock_slew_length 60
# Long-wire repair before the arrivals are read, and legalization before
# each measurement (run C)
set balance_repair_first 1

# Designed roots: each test clock mux fixed at its pin with a buffer of
# its own, and a trunk of strong buffers from there to the partitions'
# clock pins
set root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L

# Global routing: a quarter of each layer's tracks held back, as the
# platform does. Setup and hold repair there did not end (run A) while the
# feed-through's west stage stood at the east end; with the stages at
# their pins they run again.
set grt_adjustment 0.25
set grt_repair_setup 1
set grt_repair_hold 1
set grt_layer_adjustments {}
# Run G's sign-off read up to 0.68 ns of slew at SS on 142 pins that the
# global-route estimate had within 0.32 ns: a BUFx3 left driving 282 um
# after setup repair, and a BUFx6f driving 177 loads. Slew is repaired
# again after setup repair, with a margin.
set grt_slew_margin 20

# Timing ECO on the routed database, before the fillers: threshold swaps,
# which keep every wire, then the resizing of the drivers whose loads'
# slew stays over eco_slew_limit, whose nets are routed again. The
# resizer's own repair is not used there: in a session with the routed
# database it crashed in the global router's callbacks (signal 11) or
# found no global route for a net (RSZ-0074).
set eco_stage 1
set eco_rounds 6
set eco_paths 400
# Margins over the flow's own figures, which time every mode at once: run
# J's sign-off read 7.7 ps less hold at FF in shift mode on the east
# feed-through's inputs (flow +6.9 ps, sign-off -0.8 ps), and flat timing
# read 8 ps less setup at SS on px_tready's paths (flow +0.6, flat -7.4)
set eco_setup_margin 10
set eco_hold_margin 10
# Swaps keep this much of the other check's slack through the cell
set eco_hold_guard 10
set eco_setup_guard 30
# Slew that the ECO stage mends at the nets' drivers (ps): sign-off's limit
# of 320 ps at SS less a margin for its own extraction of the routed wires
set eco_slew_limit 290
# Drivers of the pins still over eco_slew_limit after the swaps, in any of
# these sign-off modes, are resized until their loads' slew on the routed
# wires reaches eco_resize_slew (ps), then routed again (flow/eco_slew.tcl)
set eco_slew_modes {func shift mbist}
set eco_resize_slew 270
