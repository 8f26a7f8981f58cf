source flow/$::env(DESIGN)/settings.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

# one corner a session, so that each view gets its own corner's delays
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/common/libs.tcl

read_db $::env(RESULTS)/$::env(VIEW_SOURCE).odb
read_constraints $::env(VIEW_SDC)
# the views serve every mode of the top, so the scan enable keeps its arcs
unset_case_analysis [get_ports {scan_en scan_mode}]

# the final layout's extraction at this corner once the block is routed, estimated wires before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS)/final_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set views $::env(VIEWS)
file mkdir $views
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # the block's top layer holds nothing but its supply pins, so the parent may run straps onto their ends
  # and route over the rest: that layer's blockage is taken out
  set pin [lindex [[lindex [[[ord::get_db_block] findBTerm VDD] getBPins] 0] getBoxes] 0]
  set top_layer [[$pin getTechLayer] getName]
  set file [open $views/$design.lef]
  set text [read $file]
  close $file
  set at [string first "\n  OBS" $text]
  set blockages [string range $text $at end]
  if {$at < 0 || ![regsub "\n\\s*LAYER $top_layer ;\n\\s*RECT\[^;\]*;" $blockages "" blockages]} {
    error "no $top_layer blockage in $views/$design.lef"
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file "[string range $text 0 $at-1]$blockages"
  close $file
}
