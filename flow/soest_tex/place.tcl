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

# first placement, for the spare cells and the chains
global_placement -density $place_density
source flow/common/spares.tcl
source flow/soest_tex/scan_stitch.tcl

# the scan enable is free while buffers are chosen, so that it gets a port buffer and a tree, and held
# where timing steers the placement and in the reports, as free it would time shift paths across clocks
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# ports that the buffering skips, as they are held by case analysis, get one buffer of their own
set buffer_master [get_lib_cells */sg13g2_buf_2]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set bare 1
    }
  }
  if {$bare} {
    set name port_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_master -buffer_name $name -net_name $name
    incr added
  }
}
puts "place: $added more port buffers"

# repair must not hang a load on a port net ahead of its buffer, as hold repair did on trk_rst_n
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
    lappend port_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]
puts "place: [llength $port_nets] port nets kept as they are"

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
