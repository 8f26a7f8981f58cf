source flow/$::env(DESIGN)/settings.tcl
set corners $timing_corners
source flow/common/libs.tcl
source flow/common/checks.tcl
source tools/layout.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(RESULTS)/reports

# layout checks
global_connect
check_placement
check_macros
check_supplies
set faults [wiring_faults]
set antennas [check_antennas -report_file $reports/6_final.antenna.txt]
drt::check_drc -output_file $reports/6_final.drc.rpt
set file [open $reports/6_final.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "final: $faults wiring faults, $antennas antenna violations, $markers router rule violations"

# final layout
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS)/6_final.v

if {$faults || $antennas || $markers} {
  error "the routed layout has faults"
}
