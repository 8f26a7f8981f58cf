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

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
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
      set own "NULL"
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match memory_clock* [[$driver getInst] getName]]} {
        set own [$driver getInst]
      }
      while {1} {
        set gaps {}
        foreach scene [sta::scenes] {
          set memory [rise_arrival [get_pins $name/${side}_CLK] [$scene name]]
          set capture [tcl::mathfunc::min {*}[lmap pin $captures {rise_arrival $pin [$scene name]}]]
          lappend gaps [expr {$capture - $memory}]
        }
        set gap [tcl::mathfunc::min {*}$gaps]
        set input [expr {$own eq "NULL" ? $clock_pin : [$own findITerm A]}]
        set driver [[$input getNet] getFirstOutput]
        if {$gap >= $lead || $driver eq "NULL" ||
            ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        # a net that already drives as many loads as the fanout limit allows is passed for the one above it
        set upper [[[$driver getInst] findITerm A] getNet]
        while {[net_loads $upper] >= $::clock_cluster_size} {
          set driver [$upper getFirstOutput]
          if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
          }
          set upper [[[$driver getInst] findITerm A] getNet]
        }
        if {[net_loads $upper] >= $::clock_cluster_size} {
          break
        }
        # the memory takes its own buffer beside the net's load that it passes, so that the net carries no
        # long wire to the memory and the registers below it keep their arrival
        lassign [[$driver getInst] getLocation] x y
        if {$own eq "NULL"} {
          set own [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $::memory_clock_buffer \
            -load_pins [get_pins $name/${side}_CLK] -buffer_name memory_clock -net_name memory_clock]]]
        }
        puts [format "memory clock: %s/%s_CLK leads its capture by %.3f ns, its buffer moved from %s to %s" $name \
          $side $gap [[[$own findITerm A] getNet] getName] [$upper getName]]
        [$own findITerm A] disconnect
        [$own findITerm A] connect $upper
        $own setLocation $x $y
        $own setPlacementStatus PLACED
        estimate_parasitics -placement
        incr moves
      }
    }
  }
  return $moves
}
