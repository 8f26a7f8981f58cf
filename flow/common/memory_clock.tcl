# a memory clocked after the registers that take its read data moves up its tree, a buffer at a time,
# until it leads them by the given time at every corner
proc lead_memory_clocks {lead} {
  # a move changes the load of the net that the other port of a memory hangs on, so the pass is repeated
  for {set pass 0} {$pass < 4} {incr pass} {
    if {![lead_memory_clocks_once $lead]} {
      return
    }
  }
}

proc lead_memory_clocks_once {lead} {
  set moves 0
  foreach macro [get_cells -hierarchical -filter {ref_name =~ RM_IHPSG13_*}] {
    set name [get_full_name $macro]
    foreach side {A B} {
      if {![llength [get_pins -quiet $name/${side}_CLK]]} {
        continue
      }
      set captures {}
      foreach data [get_pins $name/${side}_DOUT*] {
        lappend captures {*}[capture_clock_pins $data]
      }
      if {![llength $captures]} {
        continue
      }
      set clock_pin [[ord::get_db_block] findITerm $name/${side}_CLK]
      while {1} {
        set gaps {}
        foreach scene [sta::scenes] {
          set memory [rise_arrival [get_pins $name/${side}_CLK] [$scene name]]
          set capture [tcl::mathfunc::min {*}[lmap pin $captures {rise_arrival $pin [$scene name]}]]
          lappend gaps [expr {$capture - $memory}]
        }
        set gap [tcl::mathfunc::min {*}$gaps]
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$gap >= $lead || $driver eq "NULL" ||
            ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        puts [format "memory clock: %s/%s_CLK leads its capture by %.3f ns, moved from %s to %s" $name $side \
          $gap [[$clock_pin getNet] getName] [$upper getName]]
        $clock_pin disconnect
        $clock_pin connect $upper
        estimate_parasitics -placement
        incr moves
      }
    }
  }
  return $moves
}
