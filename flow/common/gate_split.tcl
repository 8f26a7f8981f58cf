# Clock gates whose registers lie on both sides of a memory: a copy of the gate on the far side drives the
# registers there, and a gate whose registers all lie on the far side moves there. No net below a gate then
# has to go round the memory, which the tree builder's estimates, drawn straight across it, do not see.
set split_gate_master sg13g2_slgcp_1
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# -1 below a memory, 1 above it, 0 beside it or clear of its width
proc split_side {box x y} {
  if {$x < [$box xMin] || $x > [$box xMax]} {
    return 0
  }
  if {$y < [$box yMin]} {
    return -1
  }
  if {$y > [$box yMax]} {
    return 1
  }
  return 0
}

proc split_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set split_copies 0
set split_moves 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $split_gate_master || [string match spare_* [$gate getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [split_centre $gate] gx gy
  foreach box $macros {
    set side [split_side $box $gx $gy]
    if {$side == 0} {
      continue
    }
    set loads {}
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[split_side $box {*}[split_centre [$iterm getInst]]] == -$side} {
          lappend far $iterm
        }
      }
    }
    if {![llength $far]} {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [split_centre [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $far]}]
    set y [expr {$sy / [llength $far]}]
    if {[llength $far] == [llength $loads]} {
      $gate setLocation $x $y
      incr split_moves
      puts "gate split: [$gate getName] moves to its [llength $far] registers"
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_far"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_far"]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr split_copies
      puts "gate split: [$gate getName] keeps [expr {[llength $loads] - [llength $far]}] registers, a copy takes [llength $far]"
    }
    break
  }
}
puts "gate split: $split_copies gates copied and $split_moves moved across a memory"
detailed_placement
