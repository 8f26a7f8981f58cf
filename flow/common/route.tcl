source flow/$::env(DESIGN)/settings.tcl
set corners $timing_corners
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source tools/layout.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $::env(RESULTS)/reports

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_corners 5_global

# repair on the global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_repair.rpt
estimate_parasitics -global_routing

# nets rerouted around the hold buffers can take long detours, so their drivers are repaired once more
repair_design
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_detour.rpt
estimate_parasitics -global_routing
report_corners 5_route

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

# repair on extracted wires, where a net that the router took round a crowded place reads its real length
repair_extracted $routed_setup_margin $hold_margin $routed_cap_margin $::env(PLATFORM_DIR)/rcx_patterns.rules
set antennas [check_antennas -report_file $reports/5_route.antenna.txt]
puts "route: $antennas antenna violations"

report_design_area > $reports/5_route.area.txt
write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
