source flow/soest_tex/settings.tcl
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/2_pdn.odb
# the timer notes that the sector models see tied and shared inputs (sector_id, masked, cfg_*), as intended
suppress_message STA 3792
suppress_message STA 3793
read_constraints $::env(SDC)

# every path that leaves one clock for another ends at a register that the constraints bound
set open 0
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    set captures {}
    foreach pin [all_registers -clock $capture -data_pins] {
      dict set captures [get_full_name $pin] 1
    }
    set bound {}
    if {![catch {crossing_captures [get_name $capture]} cells]} {
      foreach cell $cells {
        dict set bound [get_full_name $cell] 1
      }
    }
    foreach pin [get_fanout -from [all_registers -clock $launch -output_pins] -endpoints_only -flat] {
      if {[dict exists $captures [get_full_name $pin]] && ![dict exists $bound [get_full_name [$pin instance]]]} {
        puts "crossing from [get_name $launch] to [get_full_name $pin] has no bound"
        incr open
      }
    }
  }
}
if {$open} {
  error "$open crossings have no bound"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# first placement, for the chains
global_placement -density $place_density
source flow/soest_tex/scan_stitch.tcl

# ports wired straight to a sector below the band keep their wire, as the sector registers them and no
# buffer could stand near them
set band_y0 [tcl::mathfunc::min {*}[lmap row [[ord::get_db_block] getRows] {[$row getBBox] yMin}]]
foreach bterm [[ord::get_db_block] getBTerms] {
  lassign [[$bterm getBBox] yMin] y
  if {[$bterm getSigType] eq "SIGNAL" && $y < $band_y0} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# the scan enable is free while buffers are chosen, so that it gets a port buffer and a tree, and held
# where timing steers the placement and in the reports, as free it would time shift paths across clocks
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density $place_density
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_connect
check_placement

# the functional mode's setup paths, with the scan enable held
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
check_constraints
check_macros
check_supplies
report_stage 3_place

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
