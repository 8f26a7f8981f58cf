# chains by location: the scan flops are taken in a serpentine of horizontal bands from south to north,
# and the run is cut into equal parts, chain 0 the southmost
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq $scan_enable && [$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set band [expr {round($scan_band * $dbu)}]
set bands {}
set order {}
foreach entry [lsort -integer -index 2 $flops] {
  lassign $entry inst x y
  dict lappend bands [expr {$y / $band}] [list $inst $x]
}
foreach index [lsort -integer [dict keys $bands]] {
  set row [lsort -integer -index 1 [dict get $bands $index]]
  if {$index % 2} {
    set row [lreverse $row]
  }
  foreach entry $row {
    lappend order [lindex $entry 0]
  }
}

# a synchronizer's first stage is followed by its second, so that no chain ends on it
proc second_stage {inst} {
  if {![string match $::sync_first_stage [$inst getName]]} {
    return ""
  }
  set net [[$inst findITerm Q] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
        return [$iterm getInst]
      }
      set cell [get_lib_cells [[[$iterm getInst] getMaster] getName]]
      if {[$iterm isInputSignal] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal]} {
            set next [$pin getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}
set seconds {}
foreach inst $order {
  set second [second_stage $inst]
  if {$second ne ""} {
    dict set seconds $inst $second
  }
}
set moved [dict values $seconds]
set sequence {}
foreach inst $order {
  if {$inst in $moved} {
    continue
  }
  lappend sequence $inst
  if {[dict exists $seconds $inst]} {
    lappend sequence [dict get $seconds $inst]
  }
}

# the constant behind a scan output, once the port has left its net
proc remove_cone {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_cone $input
  }
}

# cut into chains, never between the two stages
set total [llength $sequence]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  if {$end < $total && [dict exists $seconds [lindex $sequence $end-1]]} {
    incr end
  }
  set members [lrange $sequence $start $end-1]
  set start $end

  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst $members {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $previous
    }
  }

  # the last flop drives the scan output in place of its constant
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  remove_cone $constant
  $port connect $previous
  puts "scan: chain $chain has [llength $members] flops"
}
