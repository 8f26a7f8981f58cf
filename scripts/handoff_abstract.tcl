set design $::env(ABSTRACT_DESIGN)
read_db $::env(ABSTRACT_DB)

# abstract: every layer blocked over the die, then the keep-out cleared on all of them
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set keepouts [$block getBlockages]
if {[llength $keepouts] != 1} {
  error "[llength $keepouts] placement blockages, where the keep-out should be the only one"
}
set keepout [[lindex $keepouts 0] getBBox]
proc microns {values} {
  lmap value $values {format %.3f [expr {double($value) / $::dbu}]}
}
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] keep_x0 keep_y0 keep_x1 keep_y1
if {$keep_x1 != $die_x1 || $keep_y1 != $die_y1} {
  error "the keep-out does not reach the die's north-east corner"
}
set clear [list [microns [list $die_x0 $die_y0 $die_x1 $keep_y0]] [microns [list $die_x0 $keep_y0 $keep_x0 $die_y1]]]

# The supply layer carries the pins, which a full blockage would cover, so it is blocked only where it
# holds supply wires that are not pins.
set supply_layer $::env(ABSTRACT_SUPPLY_LAYER)
set pin_boxes {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_layer} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set supply_blocks {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set covered 0
      foreach pin $pin_boxes {
        lassign $pin px0 py0 px1 py1
        if {$px0 <= $x0 && $py0 <= $y0 && $x1 <= $px1 && $y1 <= $py1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend supply_blocks [microns [list $x0 $y0 $x1 $y1]]
      }
    }
  }
}

set file [open $::env(ABSTRACT_LEF)]
set text [read $file]
close $file
set at [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND $design" $text]
if {$at < 0 || $end < 0} {
  error "no obstructions in $::env(ABSTRACT_LEF)"
}
set layers [regexp -all -inline -line {^\s*LAYER (\S+) ;$} [string range $text $at $end]]
set blockages "\n  OBS"
foreach {line layer} $layers {
  set rectangles [expr {$layer eq $supply_layer ? $supply_blocks : $clear}]
  if {[llength $rectangles]} {
    append blockages "\n    LAYER $layer ;"
  }
  foreach rectangle $rectangles {
    append blockages "\n     RECT  [join $rectangle { }] ;"
  }
}
set file [open $::env(ABSTRACT_LEF) w]
puts -nonewline $file "[string range $text 0 $at-1]$blockages[string range $text $end end]"
close $file
puts "abstract: [expr {[llength $layers] / 2}] layers, the keep-out clear, [llength $supply_blocks] $supply_layer wires blocked"
