proc report_stage {stage {timing 1}} {
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  report_design_area > $reports/$stage.area.txt
  if {!$timing} {
    return
  }
  report_worst_slack -max -digits 3 > $reports/$stage.slack.txt
  report_wns -digits 3 >> $reports/$stage.slack.txt
  report_tns -digits 3 >> $reports/$stage.slack.txt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pins nets} -digits 3 > $reports/$stage.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
}
