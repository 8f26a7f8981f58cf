source flow/common/lef_resistance.tcl
read_db $::env(PARASITICS_DB)

# a routed database is extracted, a placed one gets the platform's wire estimate
if {$::env(PARASITICS_MODE) eq "extract"} {
  restore_lef_resistance
  extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
  write_spef $::env(PARASITICS_SPEF)
} else {
  foreach lib $::env(PARASITICS_LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
}
