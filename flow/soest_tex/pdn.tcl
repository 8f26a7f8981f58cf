source flow/soest_tex/settings.tcl
source flow/common/libs.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc microns {value} {
  expr {double($value) / $::dbu}
}
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] \
  core_x0 core_y0 core_x1 core_y1
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "[llength $blockages] placement blockages, where the keep-out should be the only one"
}
set keepout [[lindex $blockages 0] getBBox]
set keepout_x0 [microns [$keepout xMin]]
set keepout_y0 [microns [$keepout yMin]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the ring, with VSS inside, and the TopMetal2 straps, placed so that the ring's step below the keep-out
# falls between two of them, with the wide lines' space on either side
set nets {VSS VDD}
set ring_pitch [expr {$ring_width + $ring_spacing}]
set ring_depth [expr {[llength $nets] * $ring_pitch - $ring_spacing}]
set gap [expr {$top_strap_pitch / [llength $nets]}]
set clear_strap [expr {$keepout_y0 - $ring_offset - $ring_depth - ($gap - $ring_depth) / 2}]
set top_strap_offset [expr {fmod($clear_strap - $core_y0, $gap)}]
if {$gap - $top_strap_width - $ring_depth < 2 * $wide_space} {
  error "the TopMetal2 straps leave no room for the ring's step"
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the sectors' TopMetal1 pins joined from the TopMetal2 straps
define_pdn_grid -name sectors -macro -cells [list $sector_master] -voltage_domains CORE
add_pdn_connect -grid sectors -layers {TopMetal1 TopMetal2}

# Metal5 straps across the memories' upright Metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}

# the keep-out cuts the ring and the straps, and they stay whole up to it until the step joins them
pdngen -skip_trim

# what the grids can't draw: the ring's step around the keep-out, and the sectors' TopMetal1 straps
# continued south to the ring and north through the band, where they serve as the band's straps
proc draw {net layer x0 y0 x1 y1} {
  set wire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  odb::dbSBox_create $wire [$::tech findLayer $layer] \
    {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}] STRIPE
}
set step_x0 [expr {$keepout_x0 - $ring_offset - $ring_depth}]
set step_y0 [expr {$keepout_y0 - $ring_offset - $ring_depth}]
foreach net $nets {
  set index [lsearch $nets $net]
  set inside [expr {$ring_offset + $index * $ring_pitch}]
  set outside [expr {$inside + $ring_width}]
  set from_keepout [expr {$ring_offset + ([llength $nets] - 1 - $index) * $ring_pitch}]
  set x1 [expr {$keepout_x0 - $from_keepout}]
  set y1 [expr {$keepout_y0 - $from_keepout}]
  set x0 [expr {$x1 - $ring_width}]
  set y0 [expr {$y1 - $ring_width}]
  draw $net TopMetal1 $x0 $y0 $x1 [expr {$core_y1 + $outside}]
  draw $net TopMetal2 $x0 $y0 [expr {$core_x1 + $outside}] $y1
  draw $net TopMetal2 [expr {$x0 - 2 * $ring_width}] [expr {$core_y1 + $inside}] $x1 [expr {$core_y1 + $outside}]
  draw $net TopMetal1 [expr {$core_x1 + $inside}] [expr {$y0 - 2 * $ring_width}] [expr {$core_x1 + $outside}] $y1
}

set south_end [expr {$core_y0 - $ring_offset - $ring_depth}]
set north_end [expr {$core_y1 + $ring_offset + $ring_depth}]
set spacing [microns [[$tech findLayer TopMetal1] getSpacing]]
set overlap 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sector_master} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "sector [$inst getName] is turned [$inst getOrient]"
  }
  lassign [lmap value [$inst getLocation] {microns $value}] origin_x origin_y
  foreach net $nets {
    foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x0 [expr {$origin_x + [microns [$box xMin]]}]
        set x1 [expr {$origin_x + [microns [$box xMax]]}]
        set y0 [expr {$origin_y + [microns [$box yMin]]}]
        set y1 [expr {$origin_y + [microns [$box yMax]]}]
        draw $net TopMetal1 $x0 $south_end $x1 [expr {$y0 + $overlap}]

        # in the band a strap is wider than the pin, as it carries the band's current from the north taps
        set middle [expr {($x0 + $x1) / 2}]
        set half [expr {max($x1 - $x0, $band_strap_width) / 2}]
        set x0 [expr {$middle - $half}]
        set x1 [expr {$middle + $half}]
        # below the keep-out a strap ends just short of it, and beside it short of the step's upright part
        if {$x1 + $spacing <= $step_x0} {
          set end $north_end
        } elseif {$x0 >= $keepout_x0} {
          set end [expr {$keepout_y0 - $spacing}]
        } else {
          set end [expr {$step_y0 - $spacing}]
        }
        draw $net TopMetal1 $x0 [expr {$y1 - $overlap}] $x1 $end
      }
    }
  }
}

# vias from the drawn wires to the rails, the memories' straps, the ring and the TopMetal2 straps
pdngen -reset
define_pdn_grid -existing -name joins
# a rail draws little current, so its stack to a wide strap stays as narrow as to a pin's width, which keeps
# Metal2 to Metal5 open for signals under the strap
add_pdn_connect -grid joins -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid joins -layers {Metal5 TopMetal1}
add_pdn_connect -grid joins -layers {TopMetal1 TopMetal2}
pdngen

# feed taps: three on the north side at a sixth, a half and five sixths of its length west of the step, and
# three on the south side in the middle of the channels, as settings.tcl records them for the drop analysis
set sector_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sector_master} {
    set box [$inst getBBox]
    lappend sector_boxes [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set sector_boxes [lsort -real -index 0 $sector_boxes]
foreach net $nets {
  set middle [expr {$ring_offset + [lsearch $nets $net] * $ring_pitch + $ring_width / 2}]
  set planned {}
  foreach share {1 3 5} {
    lappend planned [list TopMetal2 [expr {$core_x0 + $share * ($step_x0 - $core_x0) / 6}] [expr {$core_y1 + $middle}]]
  }
  foreach west [lrange $sector_boxes 0 end-1] east [lrange $sector_boxes 1 end] {
    lappend planned [list TopMetal2 [expr {([lindex $west 1] + [lindex $east 0]) / 2}] [expr {$core_y0 - $middle}]]
  }
  set recorded [set power_taps_[string tolower $net]]
  set same [expr {[llength $recorded] == [llength $planned]}]
  foreach tap $recorded plan $planned {
    if {[lindex $tap 0] ne [lindex $plan 0] || abs([lindex $tap 1] - [lindex $plan 1]) > 0.01 ||
        abs([lindex $tap 2] - [lindex $plan 2]) > 0.01} {
      set same 0
    }
  }
  if {!$same} {
    set text [join [lmap plan $planned {format "{%s %.2f %.2f}" {*}$plan}]]
    error "settings.tcl should record the $net taps as $text"
  }

  foreach tap $recorded {
    lassign $tap layer x y
    set found 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
            [microns [$box xMin]] <= $x && $x <= [microns [$box xMax]] &&
            [microns [$box yMin]] <= $y && $y <= [microns [$box yMax]]} {
          set found 1
        }
      }
    }
    if {!$found} {
      error "the $net tap at $x $y on $layer lies on no wire of its net"
    }
  }
}
check_supplies -floorplanning

write_db $::env(RESULTS)/2_pdn.odb
write_def $::env(RESULTS)/2_pdn.def
