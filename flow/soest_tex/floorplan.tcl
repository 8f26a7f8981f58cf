source flow/soest_tex/settings.tcl
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $design
# the timer notes that the sector models see tied and shared inputs (sector_id, masked, cfg_*), as intended
suppress_message STA 3792
suppress_message STA 3793
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc size {master} {
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# the top's own area after the scan swap and the tie split that follow, the test clock's flops staying plain
set plain {}
foreach clock $unscanned_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set plain [get_full_name $cell] 1
  }
}
set scan_area [master_area [$db findMaster $scan_cell]]
set tie_pins [dict create {*}[split [join $tie_cells /] /]]
set cell_area 0.0
set macro_area 0.0
set sectors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $sector_master} {
    dict set sectors [$inst getName] $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {$name in $plain_flops && ![dict exists $plain [string map {\\ {}} [$inst getName]]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } elseif {[dict exists $tie_pins $name]} {
    set loads [expr {[llength [[[$inst findITerm [dict get $tie_pins $name]] getNet] getITerms]] - 1}]
    set cell_area [expr {$cell_area + $loads * [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[dict size $sectors] != $sector_count} {
  error "[dict size $sectors] instances of $sector_master, not $sector_count"
}

# outline: a channel of rows along the south edge for the port buffers, the sectors in a row on it, and the
# band above them across the core
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [expr {double([[$lib findSite $site] getWidth]) / $dbu}]
    set row_height [expr {double([[$lib findSite $site] getHeight]) / $dbu}]
  }
}
lassign [size [$db findMaster $sector_master]] sector_width sector_height
set channel_x [expr {floor($channel / $site_width) * $site_width}]
set channel_y [expr {floor($channel / $row_height) * $row_height}]
set width [expr {$sector_count * $sector_width + ($sector_count - 1) * $channel_x}]

# the band keeps the height that the planned utilization gave it at the first release, so that the die stays
# as the chip has it
set band_height [expr {round($band_height / $row_height) * $row_height}]
set height [expr {$channel_y + $sector_height + $channel_y + $band_height}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $width}]
set core_y1 [expr {$margin_y + $height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
set sector_y0 [expr {$core_y0 + $channel_y}]
set band_y0 [expr {$sector_y0 + $sector_height + $channel_y}]

# the keep-out in the northeast corner, out to the die edges
set keepout_x0 [expr {$core_x1 - round($keepout_width_share * $width / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y1 - round($keepout_height_share * $band_height / $row_height) * $row_height}]
set band_area [expr {$width * $band_height - ($core_x1 - $keepout_x0) * ($core_y1 - $keepout_y0)}]
puts [format "outline: sectors %.2f x %.2f um, channels %.2f and %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $sector_width $sector_height $channel_x $channel_y $width $height $die_x1 $die_y1]
puts [format "band: cells %.0f um2, macros %.0f um2, %.2f um high, %.0f um2 less the keep-out %.2f x %.2f um, %.1f%% used" \
  $cell_area $macro_area $band_height $band_area [expr {$core_x1 - $keepout_x0}] [expr {$core_y1 - $keepout_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / $band_area}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sectors
set index 0
foreach name [lsort -dictionary [dict keys $sectors]] {
  set inst [dict get $sectors $name]
  set x [expr {$core_x0 + $index * ($sector_width + $channel_x)}]
  place_macro -macro_name [$inst getName] -location [list $x $sector_y0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# memories along the north edge, the track store at the west end and the pixel table against the keep-out
proc find_macro {spec} {
  lassign $spec master pattern
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return $found
}
# the memories have their pins on the south edge, so a mirror turns them north
proc place {inst spec x y} {
  set orientation [expr {[lindex $spec 2] eq "north" ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set store_inst [find_macro $track_store]
set pixel_inst [find_macro $pixel_table]
lassign [size [$store_inst getMaster]] store_width store_height
lassign [size [$pixel_inst getMaster]] pixel_width pixel_height
if {$store_width + $macro_spacing + $pixel_width > $keepout_x0 - $core_x0} {
  error "the band is too narrow for the memories"
}
place $store_inst $track_store $core_x0 [expr {$core_y1 - $store_height}]
place $pixel_inst $pixel_table [expr {$keepout_x0 - $pixel_width}] [expr {$core_y1 - $pixel_height}]
check_macros

# the keep-out blocks placement and every layer
set keepout [list $keepout_x0 $keepout_y0 $die_x1 $die_y1]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

# rows in the port channel and in the band, clear of the keep-out and the memories; a row that touches the
# keep-out is cut too, because its rail there would lie on the keep-out's edge. The cut ends a site short of the
# keep-out, because a cell's n-well and implant reach 0.24 um past its edge.
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y >= round($sector_y0 * $dbu) && $y < round($band_y0 * $dbu)} {
    odb::dbRow_destroy $row
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= $y0 && [$box xMax] > $x0} {
    set sites [expr {($x0 - [$box xMin]) / [$row getSpacing] - 1}]
    lassign [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] [$row getSpacing]] \
      name row_site x y orient spacing
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the halo leaves short pieces of the channel's top two rows between the sectors, which no strap crosses
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($sector_y0 * $dbu) && [$box dx] < round($sector_width * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# pins: the strip links straight under their sector pins, across the port channel
proc ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set bterm [$::block findBTerm [get_name $port]]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend names [get_name $port]
    }
  }
  return $names
}
foreach name [ports $south_pins] {
  set placed 0
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {$placed || [[[$iterm getInst] getMaster] getName] ne $sector_master} {
      continue
    }
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $x 0] -force_to_die_boundary
    set placed 1
  }
  if {!$placed} {
    error "$name reaches no sector pin"
  }
}

# the other pins in groups along their edges beside the band, where their buffers stand
set_io_pin_constraint -pin_names [ports $west_pins] -region left:$band_y0-$core_y1
set_io_pin_constraint -pin_names [ports $east_pins] -region right:$band_y0-$keepout_y0
set centre [expr {($core_x0 + $core_x1) / 2}]
set_io_pin_constraint -pin_names [ports $north_pins] \
  -region top:[expr {$centre - $north_pin_span / 2}]-[expr {$centre + $north_pin_span / 2}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# ties and scan cells; the revision field's ties stay as they are, one of each pair without a load
foreach inst [$block getInsts] {
  foreach pattern $revision_cells {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst setDoNotTouch 1
    }
  }
}
foreach tie $tie_cells {
  repair_tie_fanout $tie
}
source flow/soest_tex/scan_swap.tcl

report_stage 1_floorplan 0
write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
