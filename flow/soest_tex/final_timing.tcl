source flow/soest_tex/settings.tcl
set corners $timing_corners
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/soest_tex/reports.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/6_final.odb
# the timer notes that the sector models see tied and shared inputs (sector_id, masked, cfg_*), as intended
suppress_message STA 3792
suppress_message STA 3793
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# each corner reads its own extraction, as sign-off does
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/final_$corner.spef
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
