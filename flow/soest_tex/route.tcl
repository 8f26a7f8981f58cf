source flow/soest_tex/settings.tcl
set corners $timing_corners
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/soest_tex/reports.tcl
source tools/layout.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/4_cts.odb
# the timer notes that the sector models see tied and shared inputs (sector_id, masked, cfg_*), as intended
suppress_message STA 3792
suppress_message STA 3793
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/soest_tex/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $::env(RESULTS)/reports
set block [ord::get_db_block]

# Sector inputs on the sides, beside the channels and margins, have no row near them for a diode, so their
# nets run on the two upper signal layers, which join the diode in the band before they are etched, and
# drop to the pin in a short stack. Inputs on the south edge have the port channel's rows beside them.
# A net that reaches the inputs of several sectors (the configuration broadcast) runs along their north
# edges for millimetres, and on Metal3 sign-off's antenna check counts the sector's gate against it, so
# such nets take the upper layers too.
set sector_y1 [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sector_master ? [[$inst getBBox] yMax] : "Inf"}
}]]
set band_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] {
  expr {[[$row getBBox] yMin] >= $sector_y1 ? [[$row getBBox] yMin] : "Inf"}
}]]
set channel_row_y [tcl::mathfunc::max {*}[lmap row [$block getRows] {
  expr {[[$row getBBox] yMax] < $sector_y1 ? [[$row getBBox] yMin] : 0}
}]]
set remote {}
set sector_inputs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sector_master} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    dict incr sector_inputs [$net getName]
    if {[[$iterm getBBox] yMin] > [$box yMin] && [[$iterm getBBox] yMax] < [$box yMax]} {
      lappend remote [$net getName]
    }
  }
}
set sides [llength $remote]
dict for {name count} $sector_inputs {
  if {$count > 1} {
    lappend remote $name
  }
}
set remote [lsort -unique $remote]
keep_on_layers [join $remote_layers -] [get_nets $remote]
puts "route: [llength $remote] nets to sector pins run on the upper layers, $sides of them to pins on the sides"

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_corners 5_global
report_sectors 5_global

# A sector's pins meet its inner wires only in the GDS, where the stricter antenna deck counts no driver
# that a higher metal joins, so a diode stands beside each sector input and beside each gate that a sector
# drives. The diodes come before the repairs, which then time the nets with them.
global_route -start_incremental
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
set targets {}
proc add_diode {pin x y} {
  set inst [odb::dbInst_create $::block $::diode_master "sector_antenna_$::diodes"]
  [$inst findITerm A] connect [$pin getNet]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::targets [$inst findITerm A] [[$pin getInst] getName] [[$pin getMTerm] getName]
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sector_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [expr {[$box yMin] > [[$inst getBBox] yMin] ? max([$box yMax], $band_y0) : $channel_row_y}]
      add_diode $iterm [expr {([$box xMin] + [$box xMax]) / 2}] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lassign [[$load getInst] getLocation] x y
          add_diode $load $x $y
        }
      }
    }
  }
}
puts "route: $diodes diodes beside the sectors"
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_diodes.rpt
estimate_parasitics -global_routing

# repair on the global routes, in the functional mode and in scan shift as after the tree
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_size_down
repair_timing -hold -hold_margin $hold_margin

# a diode that buffering left on another branch of its net goes back to its pin's branch, where the pin's
# cell is still there
set moved 0
foreach {diode name pin_name} $targets {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$diode getNet] ne $net} {
    $diode disconnect
    $diode connect $net
    incr moved
  }
}
puts "route: $moved diodes joined to their pins again"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_repair.rpt

estimate_parasitics -global_routing
report_corners 5_route
set_case_analysis 1 [get_ports {scan_en scan_mode}]
report_corners 5_route_shift
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_sectors 5_route

# the detailed route takes long, so a layout that misses by far stops here
set slack [expr {[sta::worst_slack_cmd max] / [sta::unit_scale time]}]
if {$slack < $global_route_slack_limit} {
  write_db $::env(RESULTS)/5_global.odb
  error "setup slack [format %.3f $slack] ns on global routes is below $global_route_slack_limit ns"
}

# antennas on the global routes, then fill
repair_antennas $diode_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1

# repair on extracted wires, whose capacitance the estimates read low on long nets
repair_extracted $routed_setup_margin $routed_hold_margin $routed_cap_margin \
  $::env(PLATFORM_DIR)/rcx_patterns.rules
set antennas [check_antennas -report_file $reports/5_route.antenna.txt]
puts "route: $antennas antenna violations"

report_design_area > $reports/5_route.area.txt
write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
