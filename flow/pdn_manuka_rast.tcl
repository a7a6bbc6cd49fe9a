# Top grid: the partition's grid up to M6 in the strip and around the
# SRAMs, M7 straps over everything that join the partitions' M6 pins, and
# an M8 and M9 mesh under the bumps

# The platform gives M8 and M9 no resistance, which the grid analysis
# needs; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bumps on a 50 um checkerboard over the whole die, VDD where the column
# and row numbers add up to an even number. M9 has five VSS and VDD pairs
# to a bump column, at the deck's largest width, with one pair centred under
# the column, so that every pad covers a whole strap of its own net. M8
# pairs stand 6.25 um apart, as close as their spacing allows. Run A's
# grid, with one M9 pair a column and M8 pairs 25 um apart, lost about half
# of its drop in spreading each bump's current over M9 and M8.
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_offset [expr {$bump_pitch / 2.0}]
set m9_width 4.0
set m9_spacing 1.0
# pdngen measures an offset from the core's edge to the first strap's centre
set m9_offset [expr {fmod($bump_offset - ($m9_spacing + $m9_width) / 2.0, $m9_pitch) + $m9_pitch \
  - [$core xMin] / double([$block getDbUnitsPerMicron])}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts where pdngen puts 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Arrays between M8 and M9 at the default pitch break the wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M4 supply pins to the M5 straps
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: their M6 straps to the M7 straps above
define_pdn_grid -name partition -macro -cells $hardened_blocks -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Feed points for the IR analysis, written after the grid is built
# (flow/bump_points.tcl)
set bump_points_after_grid 1
