source flow/sector/settings.tcl
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# area after the scan swap and the tie split that follow
set scan_area [master_area [$db findMaster $scan_cell]]
set tie_pins [dict create {*}[split [join $tie_cells /] /]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {$name in $plain_flops} {
    set cell_area [expr {$cell_area + $scan_area}]
  } elseif {[dict exists $tie_pins $name]} {
    set loads [expr {[llength [[[$inst findITerm [dict get $tie_pins $name]] getNet] getITerms]] - 1}]
    set cell_area [expr {$cell_area + $loads * [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# outline
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [expr {double([[$lib findSite $site] getWidth]) / $dbu}]
    set row_height [expr {double([[$lib findSite $site] getHeight]) / $dbu}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set height [expr {round($width * $aspect_ratio / $row_height) * $row_height}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $width}]
set core_y1 [expr {$margin_y + $height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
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
proc size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
# the memories have their pins on the south edge, so a mirror turns them north
proc place {inst spec x y} {
  set orientation [expr {[lindex $spec 2] eq "north" ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set u_inst [find_macro $u_bank]
set v_inst [find_macro $v_bank]
set geometry_inst [find_macro $geometry_table]
lassign [size $u_inst] u_width u_height
lassign [size $v_inst] v_width v_height
lassign [size $geometry_inst] geometry_width geometry_height
if {$geometry_width + $macro_spacing > $width} {
  error "the core is too narrow for the geometry table"
}

# the u bank in the southwest corner
place $u_inst $u_bank $core_x0 $core_y0

# the geometry table in the northwest corner
set geometry_y [expr {$core_y1 - $geometry_height}]
place $geometry_inst $geometry_table $core_x0 $geometry_y

# the v bank on the west edge above the engine
set free [expr {$geometry_y - $macro_spacing - $v_height - ($core_y0 + $u_height)}]
set v_y [expr {$core_y0 + $u_height + $v_bank_share * $free}]
set v_y [expr {$core_y0 + floor(($v_y - $core_y0) / $row_height) * $row_height}]
place $v_inst $v_bank $core_x0 $v_y
check_macros

# the kit has no tap cell, so the rows are only cut around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
set south_x0 [expr {$core_x0 + $u_width + $macro_spacing}]
set south_split [expr {($south_x0 + $core_x1) / 2}]
set north_x0 [expr {$core_x0 + $geometry_width + $macro_spacing}]
set_io_pin_constraint -pin_names [ports strip_u_*] -region bottom:$south_x0-$south_split
set_io_pin_constraint -pin_names [ports strip_v_*] -region bottom:$south_split-$core_x1
set_io_pin_constraint -pin_names [ports $north_pins] -region top:$north_x0-$core_x1

# scan pins on the west edge, each chain's pair at the ends of its stripe, clear of the macros
proc clear_of_macros {y} {
  foreach inst [list $::u_inst $::v_inst $::geometry_inst] {
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $::dbu - $::macro_spacing / 4}]
    set top [expr {double([$box yMax]) / $::dbu + $::macro_spacing / 4}]
    if {$y > $bottom && $y < $top} {
      if {$top > $::core_y1 || ($y - $bottom < $top - $y && $bottom > $::core_y0)} {
        set y $bottom
      } else {
        set y $top
      }
    }
  }
  return $y
}
proc west_pin {name y} {
  set layer [lindex $::pin_layers_horizontal 0]
  place_pin -pin_name $name -layer $layer -location [list 0 [clear_of_macros $y]] -force_to_die_boundary
}
set stripe [expr {$height / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  west_pin "scan_in\[$chain\]" [expr {$core_y0 + ($chain + 0.1) * $stripe}]
  west_pin "scan_out\[$chain\]" [expr {$core_y0 + ($chain + 0.9) * $stripe}]
}
west_pin scan_en [expr {$core_y0 + 0.5 * $height}]
west_pin scan_mode [expr {$core_y0 + 0.5 * $height + 2.0}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# ties and scan cells
foreach tie $tie_cells {
  repair_tie_fanout $tie
}
source flow/common/scan_swap.tcl

report_stage 1_floorplan 0
write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
