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

# setup and hold at each corner, and the tables of the worst paths
proc report_corners {stage} {
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  set file [open $reports/$stage.corners.txt w]
  puts $file [format "%-8s %12s %12s %12s %12s" corner setup_slack setup_tns hold_slack hold_tns]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] / [sta::unit_scale time]}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] / [sta::unit_scale time]}]
      lappend figures $worst $total
    }
    puts $file [format "%-8s %12.3f %12.3f %12.3f %12.3f" [$scene name] {*}$figures]
  }
  close $file
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pins nets} -digits 3 > $reports/$stage.hold.txt
}

# clock latency and skew, and each memory's clock against the registers that take its read data
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc capture_clock_pins {pin} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter {direction == input}] {
    set cell [get_cells -of_objects $load]
    set clocks [get_pins -quiet -of_objects $cell -filter {is_register_clock == 1}]
    if {[llength $clocks]} {
      lappend found {*}$clocks
    } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend found {*}[capture_clock_pins [get_pins -of_objects $cell -filter {direction == output}]]
    }
  }
  return $found
}

proc report_clocks {stage} {
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  report_clock_latency -digits 3 > $reports/$stage.clocks.txt
  report_clock_skew -digits 3 >> $reports/$stage.clocks.txt
  set file [open $reports/$stage.clocks.txt a]
  puts $file [format "\n%-44s %-6s %8s %8s %8s" "memory clock" corner memory capture gap]
  set late 0
  foreach macro [get_cells -hierarchical -filter {ref_name =~ RM_IHPSG13_*}] {
    set name [get_full_name $macro]
    foreach side {A B} {
      set clock [get_pins -quiet $name/${side}_CLK]
      if {![llength $clock]} {
        continue
      }
      set captures {}
      foreach data [get_pins $name/${side}_DOUT*] {
        lappend captures {*}[capture_clock_pins $data]
      }
      if {![llength $captures]} {
        continue
      }
      foreach scene [sta::scenes] {
        set memory [rise_arrival $clock [$scene name]]
        set capture [tcl::mathfunc::min {*}[lmap pin $captures {rise_arrival $pin [$scene name]}]]
        set gap [expr {$capture - $memory}]
        if {$gap < 0} {
          incr late
        }
        puts $file [format "%-44s %-6s %8.3f %8.3f %8.3f" $name/${side}_CLK [$scene name] $memory $capture $gap]
      }
    }
  }
  close $file
  return $late
}
