# Late and early slew and arrival along one clock path of the partition
source [file join [file dirname [info script]] load_final.tcl]
foreach name {clkbuf_0_clk/A clkbuf_0_clk/Y clkbuf_1_0__f_clk/Y u_clock_gate.u_icg/CLK u_clock_gate.u_icg/GCLK
    clkbuf_0_g_list[0].u_list_buffer.clk/Y u_composite.colour_red[1][19]_reg/CLK} {
  set pin [get_pins $name]
  puts [format "slew: %-45s slew late %7.2f early %7.2f  arrival late %7.2f early %7.2f" $name \
    [get_property $pin slew_max_rise] [get_property $pin slew_min_rise] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
report_checks -to u_composite.colour_red[1][19]_reg/D -path_delay max -format full_clock_expanded -fields {slew cap} -digits 2
report_checks -to u_composite.colour_red[1][19]_reg/D -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2
