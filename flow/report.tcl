# Stage reports: worst paths and slack at each corner, skew and area
proc report_stage {stage parasitics} {
  global out corners
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {fanout} > $out/${stage}_${corner}_setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
      > $out/${stage}_${corner}_hold.txt
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_clock_skew
  report_design_area
}
