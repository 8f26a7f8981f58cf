source flow/common/lef_resistance.tcl
read_db $::env(PARASITICS_DB)
restore_lef_resistance
extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
write_spef $::env(PARASITICS_EXTRACTED)

# sign-off's spread of wire capacitance about the extracted value, as the top's settings record it; the
# typical corner takes the extracted value itself
set settings [interp create -safe]
interp eval $settings [read [set file [open $::env(PARASITICS_SETTINGS)]]]
close $file
set spread [interp eval $settings {set capacitance_spread}]
if {![dict exists $spread typ]} {
  dict set spread typ 1
}

set file [open $::env(PARASITICS_EXTRACTED)]
set text [read $file]
close $file
foreach corner $::env(PARASITICS_CORNERS) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $spread $corner] PF" scaled]} {
    error "no capacitance unit of 1 PF in $::env(PARASITICS_EXTRACTED)"
  }
  set file [open $::env(PARASITICS_OUT)_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "parasitics: $corner with [dict get $spread $corner] times the extracted capacitance"
}
