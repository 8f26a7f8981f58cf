set design $::env(MODEL_DESIGN)
set corner $::env(MODEL_CORNER)

# one corner a session
define_corners $corner
foreach lib $::env(MODEL_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# the model serves every mode of the chip, so the scan controls keep their arcs
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $::env(MODEL_LIB)
