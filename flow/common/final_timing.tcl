source flow/$::env(DESIGN)/settings.tcl
set corners $timing_corners
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# each corner reads its own extraction, as sign-off does
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/final_$corner.spef
}
report_stage 6_final
report_corners 6_final
check_constraints
if {[report_clocks 6_final]} {
  error "a memory is clocked after registers that take its read data"
}
