# paths into and out of the sectors at each corner, and the clock at their pins against the top's registers
proc report_sectors {stage} {
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  set sectors [get_cells -filter "ref_name == $::sector_master" *]
  set inputs [get_pins -of_objects $sectors -filter {direction == input && name != clk}]
  set outputs [get_pins -of_objects $sectors -filter {direction == output}]
  set file [open $reports/$stage.sectors.txt w]
  puts $file [format "%-8s %10s %10s %10s %10s %10s %10s" corner setup_in hold_in setup_out hold_out clk_pins registers]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set figures {}
    foreach ends [list [list -to $inputs] [list -from $outputs]] {
      foreach side {max min} {
        set path [find_timing_paths {*}$ends -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
        lappend figures [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "-"}]
      }
    }
    set pins [lmap pin [get_pins -of_objects $sectors -filter {name == clk}] {rise_arrival $pin $corner}]
    set mean [mean_clock_arrival clk $corner]
    lappend figures [format "%.3f..%.3f" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]] [format %.3f $mean]
    puts $file [format "%-8s %10s %10s %10s %10s %10s %10s" $corner {*}$figures]
  }
  close $file
  report_checks -to $inputs -path_delay min_max -format full_clock_expanded -digits 3 > $reports/$stage.sectors_in.txt
  report_checks -from $outputs -path_delay min_max -format full_clock_expanded -digits 3 > $reports/$stage.sectors_out.txt
}
