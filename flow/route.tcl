# Detailed routing of the global routes
source flow/load.tcl
read_db $out/5_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/5_route_drc.rpt -output_maze $out/5_route_maze.log -verbose 1
check_antennas -report_file $out/5_route_antennas.rpt
write_db $out/5_route.odb
