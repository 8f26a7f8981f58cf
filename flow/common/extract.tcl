source flow/common/lef_resistance.tcl
source flow/$::env(DESIGN)/settings.tcl

# The router's own extractor counts about 0.16 fF more on a short net than sign-off's extractor, which cost the
# sector 93 ps on its worst path, so the final layout is extracted from its DEF with the same engine, rules model
# and layer resistances as sign-off.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS)/final.def
restore_lef_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef

# each corner's copy carries sign-off's spread of wire capacitance about the extracted value
set file [open $::env(RESULTS)/final.spef]
set text [read $file]
close $file
foreach corner {slow typ fast} {
  set unit "*C_UNIT [dict get $capacitance_spread $corner] PF"
  if {![regsub -line {^\*C_UNIT 1 PF$} $text $unit scaled]} {
    error "no capacitance unit of 1 PF in $::env(RESULTS)/final.spef"
  }
  set file [open $::env(RESULTS)/final_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "extract: $corner with [dict get $capacitance_spread $corner] times the extracted capacitance"
}
