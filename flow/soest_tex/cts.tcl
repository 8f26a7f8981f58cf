source flow/soest_tex/settings.tcl
set corners $timing_corners
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/soest_tex/reports.tcl
source flow/common/memory_clock.tcl
source tools/layout.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/3_place.odb
# the timer notes that the sector models see tied and shared inputs (sector_id, masked, cfg_*), as intended
suppress_message STA 3792
suppress_message STA 3793
read_constraints $::env(SDC)
source flow/soest_tex/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# tree, balanced against the sectors' own insertion delay that their models give
estimate_parasitics -placement
build_clock_tree $clock_buffers $clock_root_buffer $clock_leaf_buffer $clock_cluster_size \
  $clock_buffer_distance $clock_max_slew
report_cts -out_file $::env(RESULTS)/reports/4_cts.tree.txt

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_tree
report_sectors 4_tree

lead_memory_clocks $memory_clock_lead

# buffers with the scan enable free, so that it keeps its tree
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# setup and hold in the functional mode, then in scan shift, where the test mode lets the reset port past its
# synchronizers straight to every register within the reset's bound. The shift repair rebuilds the reset's
# buffer trees, and a last functional pass, which removes and shrinks nothing, wins back what that took.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_size_down
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
check_constraints
check_macros
check_supplies
report_stage 4_cts
report_corners 4_cts
set_case_analysis 1 [get_ports {scan_en scan_mode}]
report_corners 4_cts_shift
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_sectors 4_cts
if {[report_clocks 4_cts]} {
  error "a memory is clocked after registers that take its read data"
}

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
