read_db $::env(PARASITICS_DB)
foreach lib $::env(PARASITICS_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
