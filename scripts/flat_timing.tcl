set mode $::env(TIMING_MODE)
set corners $::env(TIMING_CORNERS)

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

# the top's extraction at the top and each block's at its instances, with sign-off's spread of wire
# capacitance about the extracted value at each corner, read ahead of the constraints as in sign-off, since
# the port budgets count from the clock arrival
set settings [interp create -safe]
interp eval $settings [read [set file [open $::env(TIMING_SETTINGS)]]]
close $file
set spread [interp eval $settings {set capacitance_spread}]
foreach corner $corners {
  set scaled_files [dict create]
  foreach {path spef} $::env(TIMING_SPEF) {
    if {![dict exists $scaled_files $spef]} {
      set file [open $spef]
      set text [read $file]
      close $file
      if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $spread $corner] PF" text]} {
        error "no capacitance unit of 1 PF in $spef"
      }
      set scaled $::env(TIMING_REPORTS)/${mode}_[file rootname [file tail $spef]]_$corner.spef
      set file [open $scaled w]
      puts -nonewline $file $text
      close $file
      dict set scaled_files $spef $scaled
    }
    if {$path eq "."} {
      read_spef -corner $corner [dict get $scaled_files $spef]
    } else {
      read_spef -corner $corner -path $path [dict get $scaled_files $spef]
    }
  }
}

# clocks stay ideal until the top has a clock tree, and the port budgets then count from its mean arrival
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(TIMING_PROPAGATED)
if {$::env(TIMING_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
read_sdc $::env(TIMING_SDC)
# only the self-test replaces the setup uncertainty, with one that no clock can meet
if {[info exists ::env(TIMING_SETUP_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(TIMING_SETUP_UNCERTAINTY) [all_clocks]
}

set results [open $::env(TIMING_OUT) w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set line [list $mode $corner]
  foreach check {max min} {
    set worst [sta::worst_slack_scene $scene $check]
    set total [sta::total_negative_slack_scene_cmd $scene $check]
    lappend line [format %.3f [sta::time_sta_ui $worst]] [format %.3f [sta::time_sta_ui $total]]
  }
  puts $results [join $line \t]
  puts "timing: [join $line { }]"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -format full_clock \
    > $::env(TIMING_REPORTS)/${mode}_${corner}_setup.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -format full_clock \
    > $::env(TIMING_REPORTS)/${mode}_${corner}_hold.txt
}
close $results
