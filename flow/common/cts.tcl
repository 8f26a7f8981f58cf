source flow/$::env(DESIGN)/settings.tcl
set corners $timing_corners
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/memory_clock.tcl
source tools/layout.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/3_place.odb
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A gate whose registers lie on both sides of a memory gets a copy on the far side for the registers there,
# and one with all its registers on the far side moves there. The router takes a net across the v bank round
# its end, which the estimates that balance the tree do not see.
source flow/common/gate_split.tcl

# tree
estimate_parasitics -placement
build_clock_tree $clock_buffers $clock_root_buffer $clock_leaf_buffer $clock_cluster_size \
  $clock_buffer_distance $clock_max_slew
report_cts -out_file $::env(RESULTS)/reports/4_cts.tree.txt

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_tree
lead_memory_clocks $memory_clock_lead

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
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
if {[report_clocks 4_cts]} {
  error "a memory is clocked after registers that take its read data"
}

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
