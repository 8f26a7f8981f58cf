foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
if {$::env(POWER_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# parasitics: the top's own, then each block's at its instances
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 4

# every instance, for the figures and the drop analysis
set scene [sta::cmd_scene]
set out [open $::env(POWER_INSTANCES) w]
puts $out "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total] \t]
}
close $out
