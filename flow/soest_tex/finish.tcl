source flow/common/lef_resistance.tcl
source flow/soest_tex/settings.tcl
set corners $timing_corners
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/soest_tex/reports.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/5_route.odb
# the timer notes that the sector models see tied and shared inputs (sector_id, masked, cfg_*), as intended
suppress_message STA 3792
suppress_message STA 3793
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/soest_tex/rc.tcl
set reports $::env(RESULTS)/reports

# layout checks
global_connect
check_placement
check_macros
check_supplies
set faults [check_wiring]
set antennas [check_antennas -report_file $reports/6_final.antenna.txt]
drt::check_drc -output_file $reports/6_final.drc.rpt
set markers [regexp -all -line {^violation type:} [read [open $reports/6_final.drc.rpt]]]

puts "final: $faults wiring faults, $antennas antenna violations, $markers router rule violations"

# extraction drops the router's patches, so the layout is written first
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS)/6_final.v

# timing on extracted wires, with sign-off's spread of capacitance at each corner
restore_lef_resistance
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
set file [open $::env(RESULTS)/6_final.spef]
set text [read $file]
close $file
foreach corner $corners {
  set unit "*C_UNIT [dict get $capacitance_spread $corner] PF"
  if {![regsub -line {^\*C_UNIT 1 PF$} $text $unit scaled]} {
    error "no capacitance unit of 1 PF in $::env(RESULTS)/6_final.spef"
  }
  set file [open $::env(RESULTS)/6_final_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $::env(RESULTS)/6_final_$corner.spef
}
report_stage 6_final
report_corners 6_final
set_case_analysis 1 [get_ports {scan_en scan_mode}]
report_corners 6_final_shift
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_sectors 6_final
check_constraints
if {[report_clocks 6_final]} {
  error "a memory is clocked after registers that take its read data"
}

if {$faults || $antennas || $markers} {
  error "the routed layout has faults"
}
