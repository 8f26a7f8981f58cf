set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corners $::env(TIMING_CORNERS)

# the open timer links a netlist only against the LEF views; the layout program needs none
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(TIMING_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)
# the timer notes that the sector models see tied and shared inputs (sector_id, masked, cfg_*), as intended
suppress_message STA 3792
suppress_message STA 3793

# parasitics before the constraints, as in sign-off, since the port budgets count from the clock arrival
foreach corner $corners {
  foreach {path spef} $::env(TIMING_SPEF_[string toupper $corner]) {
    if {$path eq "."} {
      read_spef -corner $corner $spef
    } else {
      read_spef -corner $corner -path $path $spef
    }
  }
}

# the flow's constraints in this mode, or a written mode file that must stand alone
if {$::env(TIMING_SOURCE) eq "flow"} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
} else {
  # a written file must read back whole, since a constraint whose object is not found is dropped with a warning
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(TIMING_SDC)} message]
  set messages [utl::teeStringEnd]
  set faults [lsearch -all -inline -regexp [split $messages \n] {(?i)^\[(warning|error) |not found}]
  if {$failed} {
    lappend faults $message
  }
  if {[llength $faults]} {
    puts "FAIL $::env(TIMING_SDC): [lindex $faults 0] (first of [llength $faults] warnings and errors)"
    error "constraints $::env(TIMING_SDC) do not read back"
  }

  # endpoints left without a check, each of which must be listed with its reason
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set lines [split [string trim [utl::teeStringEnd]] \n]
  set endpoints {}
  if {[llength $lines]} {
    if {![regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]} {
      error "unreadable line [lindex $lines 0]"
    }
    foreach line [lrange $lines 1 end] {
      if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
        error "unreadable line $line"
      }
      lappend endpoints $endpoint
    }
    if {[llength $endpoints] != $count} {
      error "$count unconstrained endpoints announced, [llength $endpoints] listed"
    }
  }
  set file [open [file rootname $::env(TIMING_OUT)].unconstrained w]
  puts -nonewline $file [join [lmap endpoint $endpoints {string cat $endpoint \n}] ""]
  close $file
  puts "timing: [llength $endpoints] unconstrained endpoints"
}

set results [open $::env(TIMING_OUT) w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set line [list $level $mode $corner]
  foreach side {max min} {
    lappend line [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    lappend line [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  puts $results [join $line \t]
  puts "timing: [join $line { }]"
  if {![info exists ::env(TIMING_REPORTS)]} {
    continue
  }

  # the five worst paths of all groups, one an endpoint
  set report $::env(TIMING_REPORTS)/${level}_${mode}_$corner.rpt
  set file [open $report w]
  puts $file "$level, mode $mode, corner $corner"
  puts $file [format "worst setup slack %s ns (total %s ns)" {*}[lrange $line 3 4]]
  puts $file [format "worst hold slack %s ns (total %s ns)" {*}[lrange $line 5 6]]
  close $file
  foreach side {max min} title {setup hold} {
    # the worst paths of every group in order of slack, of which the first five are kept; the path report
    # command alone prints the same in both timers, and the open timer runs the captured command in a scope of
    # its own, so that it is passed with its values
    with_output_to_variable paths [list report_checks -path_delay $side -scenes $corner -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3]
    set starts [lmap pair [regexp -all -inline -indices -line {^Startpoint: } $paths] {lindex $pair 0}]
    if {![llength $starts]} {
      error "no $title paths in $level $mode $corner"
    }
    lappend starts [string length $paths]
    set text [string range $paths [lindex $starts 0] [lindex $starts [expr {min(5, [llength $starts] - 1)}]]-1]
    set file [open $report a]
    puts $file "\nfive worst $title paths\n\n$text"
    close $file
  }
}
close $results

if {[info exists ::env(TIMING_WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 6 $::env(TIMING_WRITE_SDC)
}
