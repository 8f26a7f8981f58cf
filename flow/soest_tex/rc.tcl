# Sign-off extracts the slow corner with more wire capacitance and the fast one with less, so the estimates
# take the platform's values scaled in the same way at each corner.
source $::env(PLATFORM_DIR)/setRC.tcl
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $file] \n]
close $file
foreach corner $corners {
  set scale [dict get $capacitance_spread $corner]
  set scaled 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr scaled
    }
  }
  if {!$scaled} {
    error "no wire values in $::env(PLATFORM_DIR)/setRC.tcl to scale"
  }
}
