# chains by location for each clock: its scan flops are taken in a serpentine of horizontal bands from
# south to north, and the run is cut into equal parts, the first chain the southmost
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_enable [$block findNet scan_en]

# the timer's names lack the backslashes that the database keeps in escaped names
set domains {}
foreach clock $scan_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domains [get_full_name $cell] $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne $scan_enable || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $domains $name] || [llength [dict get $domains $name]] != 1} {
    error "scan flop $name is clocked by no scan clock or by several"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domains $name] [list $inst $x $y]
}

# a synchronizer's first stage is followed by its second, so that no chain ends on it
proc second_stage {inst} {
  if {![string match $::sync_first_stage [string map {\\ {}} [$inst getName]]]} {
    return ""
  }
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return ""
  }
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the constant that held a scan output low, and its cone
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

set band [expr {round($scan_band * $dbu)}]
foreach clock $scan_clocks {
  set chains [set scan_chains_$clock]
  if {![dict exists $flops $clock]} {
    error "no scan flop on $clock"
  }

  set bands {}
  foreach entry [lsort -integer -index 2 [dict get $flops $clock]] {
    lassign $entry inst x y
    dict lappend bands [expr {$y / $band}] [list $inst $x]
  }
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {$index % 2} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 0]
    }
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

  # cut into chains, never between the two stages
  set total [llength $sequence]
  set start 0
  set count [llength $chains]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set end [expr {($part + 1) * $total / $count}]
    if {$end < $total && [dict exists $seconds [lindex $sequence $end-1]]} {
      incr end
    }
    set members [lrange $sequence $start $end-1]
    set start $end

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    puts "scan: chain $chain on $clock has [llength $members] flops"
  }
}
