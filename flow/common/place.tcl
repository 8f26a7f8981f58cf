source flow/$::env(DESIGN)/settings.tcl
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/2_pdn.odb
read_constraints $::env(SDC)
# the scan enable stays free in the flow, so that it gets a buffer tree and its shift paths are timed
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# first placement, for the spare cells and the chains
global_placement -density $place_density
source flow/common/spares.tcl
source flow/common/scan_stitch.tcl

buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
check_constraints
check_macros
check_supplies
report_stage 3_place

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
