# mode (func, shift or bist)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
  error "sector.sdc: unknown mode $mode"
}

# clock
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 7.352
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test modes
set test [expr {$mode eq "shift" ? 1 : 0}]
# scan_en selects the scan data of every flop and opens every clock gate, so it is static in each mode
set_case_analysis $test [get_ports scan_en]
# scan_mode is the static test-mode select of the chip
set_case_analysis $test [get_ports scan_mode]

if {$mode eq "bist"} {
  set memories [get_cells -hierarchical -filter {ref_name =~ RM_IHPSG13_*}]
  # march tests drive the memories through their BIST ports, which these pins select for the whole mode
  set_case_analysis 1 [get_pins -of_objects $memories -filter {name =~ *_BIST_EN}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {0.25 * $period}] [all_inputs -no_clocks]
  set_output_delay {*}$outside -max [expr {0.25 * $period}] [all_outputs]
} else {
  # strip links
  set_input_delay {*}$outside -max 3.3 [get_ports {strip_u_valid strip_u_data[*] strip_v_valid strip_v_data[*]}]
  set_output_delay {*}$outside -max 3.3 [get_ports {strip_u_ready strip_v_ready}]

  # scan
  set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports {scan_en scan_mode scan_in[*]}]
  set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports {scan_out[*]}]

  # every other port
  set_input_delay {*}$outside -max 4.4 [get_ports -filter {direction == input && name !~ strip_* && name !~ scan_* && name != clk} *]
  set_output_delay {*}$outside -max 4.4 [get_ports -filter {direction == output && name !~ strip_* && name !~ scan_*} *]
}
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0.0 [all_outputs]
