set corner $::env(MODELS_CORNER)
set side $::env(MODELS_SIDE)
set work $::env(MODELS_WORK)
file mkdir $work

define_corners $corner
foreach lib $::env(MODELS_LIBS) {
  read_liberty -corner $corner $lib
}

# the model alone in a wrapper of the block's name and ports, which the constraints then find unchanged
if {$side eq "model"} {
  set cell [lindex [get_lib_cells */$::env(MODELS_CELL)] 0]
  if {$cell eq ""} {
    error "no cell $::env(MODELS_CELL) in $::env(MODELS_LIBS)"
  }
  set ports [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_name $port]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit]} {
      set stem $name
      set bit ""
    }
    dict lappend ports $stem [list $direction $bit]
  }
  $iterator finish

  set declarations {}
  set connections {}
  dict for {stem bits} $ports {
    set direction [lindex $bits 0 0]
    set indices [lsearch -all -inline -not [lmap entry $bits {lindex $entry 1}] ""]
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    } else {
      set range ""
    }
    lappend declarations "  $direction $range$stem;"
    lappend connections "    .$stem\($stem\)"
  }
  set design $::env(MODELS_CELL)_model
  set netlist $work/$design.v
  set file [open $netlist w]
  puts $file "module $design ([join [dict keys $ports] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $::env(MODELS_CELL) u_model (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design $design

  # every port must reach the model pin of its own name
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "name == $name"]
    if {[llength $pins] != 1} {
      error "wrapper port $name does not reach u_model/$name"
    }
  }
} else {
  foreach netlist $::env(MODELS_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(MODELS_TOP)
  read_spef -corner $corner $::env(MODELS_SPEF)
}

# the constraints as the model was made with them: no driving cells, and in the wrapper without the lines that
# name objects inside the block, whose port budgets then count from the clock alone
set file [open $::env(MODELS_SDC)]
set text [string map [list \\\n " "] [read $file]]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell} $line]} {
    incr dropped
    continue
  }
  if {$side eq "model"} {
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line "" line
    if {[regexp {^\s*current_design|\[get_(pins|cells|nets)\M} $line]} {
      incr dropped
      continue
    }
  }
  lappend kept $line
}
set sdc $work/$side.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file
puts "models: $side constraints from $::env(MODELS_SDC), $dropped lines left out"

# a warning here means a constraint that did not apply, so the comparison would be void
set ::env(SIGNOFF_MODE) func
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
if {$failed} {
  error "constraints $sdc: $message"
}
set faults [lsearch -all -inline -regexp [split $messages \n] {(?i)^\[(warning|error) |not found}]
if {[llength $faults]} {
  error "constraints $sdc: [lindex $faults 0]"
}

# the models serve every mode, so the scan controls keep their arcs
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# launch edge of a path within the first period of its clock
proc launch_edge {end} {
  set tag [[[$end path] start_path] tag]
  if {![regexp {\s(\S+) ([\^v]) crpr_pin} $tag -> name edge]} {
    error "launch edge of tag $tag"
  }
  set waveform [[lindex [get_clocks $name] 0] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
}

# the worst path of each side at every data port: at inputs the setup and hold times that it asks of the port
# against its capture edge, at outputs the arrival after its launch edge
set results [open $::env(MODELS_OUT) w]
set clocks [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clocks} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set ends [lsearch -all -inline -not [lmap end $ends {expr {[$end is_unconstrained] ? "" : $end}}] ""]
    if {![llength $ends]} {
      puts $results [join [list $port $direction $delay - - -] \t]
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
    set slack [get_property $worst slack]
    set points [get_property $worst points]
    set arrival [get_property [lindex $points end] arrival]
    if {$direction eq "input"} {
      # the points count from the launch edge in its first period, the capture edge across clocks does not
      set shift [expr {[sta::time_sta_ui [$worst data_arrival_time]] - $arrival}]
      set edge [expr {[sta::time_sta_ui [$worst target_clk_time]] - $shift}]
      set required [get_property [lindex $points 0] required]
      set figure [expr {$delay eq "max" ? $edge - $required : $required - $edge}]
    } else {
      set figure [expr {$arrival - [launch_edge $worst]}]
    }
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts $results [join [list $port $direction $delay [format %.4f $figure] [format %.4f $slack] $endpoint] \t]
  }
}
close $results
puts "models: $side $corner ports written to $::env(MODELS_OUT)"
