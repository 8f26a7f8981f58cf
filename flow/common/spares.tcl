# spare cells in clusters over the first placement, fixed before the placement that timing steers; the map of
# them goes into the results for the checks, the hand-off and later metal changes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# rows open to spares, and the placement that sets the clusters' density
set rows {}
set region_y0 0
if {$spare_region eq "band"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sector_master} {
      set region_y0 [expr {max($region_y0, [[$inst getBBox] yMax])}]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $region_y0} {
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set rows [lsort -integer -index 0 $rows]
if {![llength $rows]} {
  error "spares: no row in the region $spare_region"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_y0 [lindex $rows 0 0]
set row_y1 [expr {[lindex $rows end 0] + $row_height}]
set row_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set row_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]

set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double($row_x1 - $row_x0) / $pitch))}]
set bins {}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $row_y0} {
    continue
  }
  set key [expr {($y - $row_y0) / $pitch * $columns + ($x - $row_x0) / $pitch}]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] sum sum_x sum_y
  } else {
    lassign {0.0 0.0 0.0} sum sum_x sum_y
  }
  dict set bins $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
}

# one cluster at each bin's centre of cell area, and a second in a bin that holds more than the dense share
set mean [expr {[tcl::mathop::+ {*}[lmap {key value} $bins {lindex $value 0}]] / [dict size $bins]}]
set targets {}
dict for {key value} $bins {
  lassign $value sum sum_x sum_y
  if {$sum < $spare_sparse_share * $mean} {
    continue
  }
  set x [expr {round($sum_x / $sum)}]
  set y [expr {round($sum_y / $sum)}]
  if {$sum > $spare_dense_share * $mean} {
    set column [expr {$key % $columns}]
    set centre [expr {round($row_x0 + ($column + 0.5) * $pitch)}]
    set offset [expr {$pitch / 4}]
    lappend targets [list [expr {$centre - $offset}] $y bin] [list [expr {$centre + $offset}] $y bin]
  } else {
    lappend targets [list $x $y bin]
  }
}

# a cluster in front of each memory's pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![string match $spare_memories [$master getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$inst getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set reach [expr {round(($macro_halo + 8.0) * $dbu)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $reach}]
  } else {
    set y [expr {[$box yMax] + $reach}]
  }
  lappend targets [list $x $y memory]
}

# and beside the registers that take or drive a port, unless a cluster stands near them already
set port_bins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCE] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $row_y0} {
      continue
    }
    set key [expr {($y - $row_y0) / $pitch * $columns + ($x - $row_x0) / $pitch}]
    dict lappend port_bins $key [list $x $y]
  }
}
dict for {key points} $port_bins {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set near 0
  foreach target $targets {
    if {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y) < $pitch / 2} {
      set near 1
    }
  }
  if {!$near} {
    lappend targets [list $x $y port]
  }
}

# more clusters where a cell still has none within reach, the farthest first; the reach leaves room for the
# cluster's own size and for cells that the later placement moves
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $row_y0} {
      lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
    }
  }
}
# the port buffers, placed later beside their pins, count too
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $row_y0} {
      lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
    }
  }
}
set reach [expr {round(($spare_distance - $spare_reach_margin) * $dbu)}]
set nearest [lmap cell $cells {
  lassign $cell x y
  tcl::mathfunc::min {*}[lmap target $targets {expr {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)}}]
}]
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $cells [lsearch -exact $nearest $worst]] x y
  lappend targets [list $x $y reach]
  set nearest [lmap cell $cells distance $nearest {
    expr {min($distance, abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y))}
  }]
}

# footprints: a cluster fills two rows, cells side by side in the order of the mix, ties last
set members {}
foreach {master_name count} $spare_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend members $master_name
  }
}
set inputs 0
foreach master_name $members {
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SCE SCD RESET_B}} {
      incr inputs
    }
  }
}
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend members $spare_tie
}
set widths [lmap master_name $members {[$db findMaster $master_name] getWidth}]
set half [expr {[tcl::mathop::+ {*}$widths] / 2}]

# sites taken so far: the memories and blocks with their halos, and each placed spare
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
}
proc free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# rows at a height, as a list of their x spans
set spans_at {}
foreach row $rows {
  dict lappend spans_at [lindex $row 0] $row
}
proc row_spans {y} {
  if {![dict exists $::spans_at $y]} {
    return {}
  }
  return [dict get $::spans_at $y]
}

# the place nearest a target where a run of rows holds the widths given for each
proc find_place {target_x target_y lengths} {
  set height [expr {[llength $lengths] * $::row_height}]
  set best ""
  set best_cost 0
  set heights [lmap y [dict keys $::spans_at] {list $y [expr {abs($y + $height / 2 - $target_y)}]}]
  foreach entry [lsort -integer -index 1 $heights] {
    lassign $entry y cost_y
    if {$best ne "" && $cost_y >= $best_cost} {
      break
    }
    set width [tcl::mathfunc::max {*}$lengths]
    set x [expr {$target_x - $width / 2}]
    set x [expr {$::row_x0 + ($x - $::row_x0) / $::site_width * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * 4 * $::site_width}]
      set x0 [expr {$x + $shift}]
      set cost [expr {$cost_y + abs($shift)}]
      if {$best ne "" && $cost >= $best_cost} {
        continue
      }
      set fits 1
      for {set level 0} {$level < [llength $lengths]} {incr level} {
        set row_y [expr {$y + $level * $::row_height}]
        set x1 [expr {$x0 + [lindex $lengths $level]}]
        set inside 0
        foreach span [row_spans $row_y] {
          if {$x0 >= [lindex $span 1] && $x1 <= [lindex $span 2]} {
            set inside 1
          }
        }
        if {!$inside || ![free $x0 $row_y $x1 [expr {$row_y + $::row_height}]]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set best [list $x0 $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "spares: no room near [microns $target_x] [microns $target_y]"
  }
  return $best
}

proc orient_at {y} {
  return [expr {[lindex [row_spans $y] 0 3] eq "R0" ? "R0" : "MX"}]
}

# cells are put down row by row from a corner, and their sites marked as taken
proc put_down {names masters x y split} {
  set insts {}
  set row_y $y
  set row_x $x
  set index 0
  foreach name $names master_name $masters {
    if {$index == $split} {
      set row_y [expr {$row_y + $::row_height}]
      set row_x $x
    }
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [orient_at $row_y]
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus FIRM
    lappend ::taken [list $row_x $row_y [expr {$row_x + [$master getWidth]}] [expr {$row_y + $::row_height}]]
    set row_x [expr {$row_x + [$master getWidth]}]
    lappend insts $inst
    incr index
  }
  return $insts
}

# the split of the members between the two rows, at the first that passes half the width
set split 0
set run 0
foreach width $widths {
  if {$run >= $half} {
    break
  }
  incr run $width
  incr split
}
set lengths [list $run [expr {[tcl::mathop::+ {*}$widths] - $run}]]

# nets that every spare flop and spare clock gate takes
set scan_enable [$block findNet scan_en]
set clock_net [[$block findBTerm $spare_clock] getNet]
set resets {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    dict incr resets [[$reset getNet] getName]
  }
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]]
puts "spares: flops reset by [$reset_net getName], gates clocked by [$clock_net getName]"

# the clusters, in order of height and then across
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]
set map {}
set flops {}
set cluster 0
foreach target $targets {
  lassign $target target_x target_y kind
  lassign [find_place $target_x $target_y $lengths] x y
  set names {}
  set index 0
  foreach master_name $members {
    set short [string map {sg13g2_ {}} $master_name]
    lappend names "spare_${cluster}_${index}_$short"
    incr index
  }
  set insts [put_down $names $members $x $y $split]

  # inputs tied low, a tie for each few, and outputs open
  set ties [lrange $insts end-[expr {$tie_count - 1}] end]
  set loads 0
  set tie_net ""
  foreach inst [lrange $insts 0 end-$tie_count] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || $pin in {CLK SCE SCD RESET_B}} {
        continue
      }
      if {$loads % $spare_tie_fanout == 0} {
        set tie [lindex $ties [expr {$loads / $spare_tie_fanout}]]
        set tie_net [odb::dbNet_create $block "[$tie getName]_low"]
        [$tie findITerm L_LO] connect $tie_net
      }
      $iterm connect $tie_net
      incr loads
    }
    if {[$inst findITerm SCE] ne "NULL"} {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm RESET_B] connect $reset_net
      lappend flops $inst
    }
  }
  foreach inst $insts master_name $members {
    lassign [$inst getLocation] cell_x cell_y
    set kind [expr {$master_name eq $spare_tie ? "tie" : "spare"}]
    set status [expr {$kind eq "spare" ? "free" : "-"}]
    lappend map [list [$inst getName] $master_name [microns $cell_x] [microns $cell_y] [$inst getOrient] $cluster \
      $kind $status]
  }
  incr cluster
}

# spare flops clocked through gates of their own, each gate opened by a register that resets low and takes a
# tie low, with a tie high beside it for the metal change that opens the gate; a constant enable would leave the
# flops unclocked for the timer, and the test enable opens the gates for scan
set order {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend order [list $inst $x $y]
}
set band [expr {2 * $pitch}]
set lines {}
foreach entry [lsort -integer -index 2 $order] {
  dict lappend lines [expr {[lindex $entry 2] / $band}] $entry
}
set serpentine {}
foreach key [lsort -integer [dict keys $lines]] {
  set line [lsort -integer -index 1 [dict get $lines $key]]
  if {$key % 2} {
    set line [lreverse $line]
  }
  lappend serpentine {*}$line
}
set gate_members [list $spare_clock_gate [lindex $spare_cells 0] $spare_tie $spare_tie_high]
set gate_lengths [list [tcl::mathop::+ {*}[lmap master_name $gate_members {[$db findMaster $master_name] getWidth}]]]
set group 0
for {set start 0} {$start < [llength $serpentine]} {incr start $spare_gate_flops} {
  set members_of [lrange $serpentine $start [expr {$start + $spare_gate_flops - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $members_of {lindex $entry 1}]] / [llength $members_of]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $members_of {lindex $entry 2}]] / [llength $members_of]}]
  lassign [find_place $x $y $gate_lengths] x y
  set names [list spare_gate_$group spare_gate_${group}_register spare_gate_${group}_tie_low \
    spare_gate_${group}_tie_high]
  lassign [put_down $names $gate_members $x $y 4] gate register low high

  set low_net [odb::dbNet_create $block "spare_gate_${group}_low"]
  [$low findITerm L_LO] connect $low_net
  [$register findITerm D] connect $low_net
  [$register findITerm SCE] connect $scan_enable
  [$register findITerm RESET_B] connect $reset_net
  [$register findITerm CLK] connect $clock_net
  set enable [odb::dbNet_create $block "spare_gate_${group}_enable"]
  [$register findITerm Q] connect $enable
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm CLK] connect $clock_net
  set gated [odb::dbNet_create $block "spare_gate_${group}_clock"]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  foreach entry $members_of {
    [[lindex $entry 0] findITerm CLK] connect $gated
  }
  foreach inst [list $gate $register $low $high] master_name $gate_members \
    kind {clock_gate gate_enable gate_tie gate_tie} {
    lassign [$inst getLocation] cell_x cell_y
    lappend map [list [$inst getName] $master_name [microns $cell_x] [microns $cell_y] [$inst getOrient] g$group \
      $kind -]
  }
  incr group
}

# the revision field's ties stand side by side next to the register that captures their bit
set revision 0
foreach pattern $revision_cells {
  set pair [lsort [lmap inst [$block getInsts] {
    expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
  }]]
  set pair [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $pair]
  if {[llength $pair] != 2} {
    error "spares: the revision bit $pattern matches [llength $pair] cells, not a tie high and a tie low"
  }
  set load ""
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set load [$other getInst]
          }
        }
      }
    }
  }
  if {$load eq ""} {
    error "spares: the revision bit $pattern drives nothing"
  }
  lassign [$load getLocation] x y
  set lengths_pair [list [tcl::mathop::+ {*}[lmap inst $pair {[$inst getMaster] getWidth}]]]
  lassign [find_place $x $y $lengths_pair] x y
  foreach inst $pair {
    $inst setOrient [orient_at $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend taken [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]]
    lappend map [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] \
      revision revision -]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr revision
}

# kept from repair, with their tie nets; the flops and their gates stay free for the chains, the tree
# builder and hold repair on the shift paths
foreach entry $map {
  set inst [$block findInst [lindex $entry 0]]
  if {[$inst findITerm CLK] ne "NULL"} {
    continue
  }
  $inst setDoNotTouch 1
  if {[lindex $entry 6] in {tie gate_tie revision}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# the map, and the counts for the log
set file [open $::env(RESULTS)/spares.tsv w]
puts $file "# spare cells of $design, as flow/common/spares.tcl placed them; x and y are the lower left corner in um"
puts $file [join {instance master x y orient cluster kind status} \t]
set counts {}
set spare_area 0.0
foreach entry $map {
  lassign $entry name master_name x y orient number kind status
  puts $file [join [list $name $master_name [format %.3f $x] [format %.3f $y] $orient $number $kind $status] \t]
  if {$kind ne "revision"} {
    dict incr counts $master_name
    set master [$db findMaster $master_name]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
close $file
set kinds {}
foreach target $targets {
  dict incr kinds [lindex $target 2]
}
puts [format "spares: %d clusters (%s), %d gates, %d revision pairs, %d cells of %.0f um2 beside %d cells of %.0f um2 (%.2f%%)" \
  $cluster [join [lmap {kind count} $kinds {list $kind $count}] ", "] $group $revision [llength $map] \
  [expr {$spare_area / $dbu / $dbu}] $cell_count [expr {$cell_area / $dbu / $dbu}] \
  [expr {100.0 * $spare_area / $cell_area}]]
puts "spares: [join [lmap {master_name count} $counts {list $master_name $count}] {, }]"
