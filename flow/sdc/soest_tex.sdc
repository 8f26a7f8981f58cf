set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
  error "soest_tex.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set track_period 40.0
} else {
  set core_period 7.352
  set track_period 7.874
}
set test_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name trk_clk -period $track_period [get_ports trk_clk]
create_clock -name jtag_tck -period $test_period [get_ports jtag_tck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test modes
set test [expr {$mode eq "shift" ? 1 : 0}]
# scan_en selects the scan data of every flop and opens every clock gate, so it is static in each mode
set_case_analysis $test [get_ports scan_en]
# scan_mode is the static test-mode select, which bypasses the reset synchronizers
set_case_analysis $test [get_ports scan_mode]

if {$mode eq "bist"} {
  set memories [get_cells -hierarchical -filter {ref_name =~ RM_IHPSG13_*}]
  # march tests drive the memories through their BIST ports, which these pins select for the whole mode
  set_case_analysis 1 [get_pins -of_objects $memories -filter {name =~ *_BIST_EN}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk trk_clk jtag_tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set track [at_mean_arrival trk_clk]
set tap [at_mean_arrival jtag_tck]

set core_inputs [get_ports {strip*_valid strip*_data[*] roi_ready}]
set core_outputs [get_ports {strip*_ready roi_valid roi_data[*]}]
set track_inputs [get_ports {trk_valid trk_data[*]}]
set track_outputs [get_ports trk_ready]
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set tap_outputs [get_ports jtag_tdo]

# scan chains 0 to 19 shift on clk, 20 on trk_clk
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set track_scan_inputs [get_ports {scan_in[20]}]
set track_scan_outputs [get_ports {scan_out[20]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max [expr {0.25 * $core_period}] [concat $core_inputs $core_scan_inputs]
  set_output_delay {*}$core -max [expr {0.25 * $core_period}] [concat $core_outputs $core_scan_outputs]
  set_input_delay {*}$track -max [expr {0.25 * $track_period}] [concat $track_inputs $track_scan_inputs]
  set_output_delay {*}$track -max [expr {0.25 * $track_period}] [concat $track_outputs $track_scan_outputs]
  set_input_delay {*}$tap -max [expr {0.25 * $test_period}] $tap_inputs
  set_output_delay {*}$tap -max [expr {0.25 * $test_period}] $tap_outputs
} else {
  # strip links
  set_input_delay {*}$core -max 2.9 [get_ports {strip*_valid strip*_data[*]}]
  set_output_delay {*}$core -max 2.9 [get_ports {strip*_ready}]

  # track port
  set_input_delay {*}$track -max 3.5 $track_inputs
  set_output_delay {*}$track -max 3.5 $track_outputs

  # regions of interest
  set_input_delay {*}$core -max 3.7 [get_ports roi_ready]
  set_output_delay {*}$core -max 3.7 [get_ports {roi_valid roi_data[*]}]

  # test access port, where jtag_tdo leaves on the falling edge and is taken outside on the next rising one
  set_input_delay {*}$tap -max 10.0 $tap_inputs
  set_output_delay {*}$tap -max 10.0 $tap_outputs

  # scan
  set_input_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_inputs
  set_output_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_outputs
  set_input_delay {*}$track -max [expr {0.25 * $track_period}] $track_scan_inputs
  set_output_delay {*}$track -max [expr {0.25 * $track_period}] $track_scan_outputs
}
set_input_delay {*}$core -min 0.0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core -min 0.0 [concat $core_outputs $core_scan_outputs]
set_input_delay {*}$track -min 0.0 [concat $track_inputs $track_scan_inputs]
set_output_delay {*}$track -min 0.0 [concat $track_outputs $track_scan_outputs]
set_input_delay {*}$tap -min 0.0 $tap_inputs
set_output_delay {*}$tap -min 0.0 $tap_outputs

# asynchronous resets, each held to the clock of its own synchronizer
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$track 0.0 [get_ports trk_rst_n]
set_input_delay {*}$tap 0.0 [get_ports jtag_trst_n]
set bound 7.352
set resets {rst_n trk_rst_n jtag_trst_n}
if {$mode eq "shift"} {
  # the tester holds the functional resets inactive while it shifts, and in scan mode they reach every
  # partition flop through the bypass, a path that no shift cycle uses
  set_case_analysis 1 [get_ports {rst_n trk_rst_n}]
  set resets {jtag_trst_n}
}
foreach port $resets {
  # the reset is asserted at any time and released through a synchronizer, so its wires only need a bound
  set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
  # nor has it a clock edge to hold against
  set_false_path -hold -from [get_ports $port]
}

# crossings: the first stage of every synchronizer, and the registers that take the data that a synchronized
# pointer or acknowledge guards (the track FIFO's output and the TAP's shift register)
proc crossing_captures {capture} {
  set patterns {{*sync*.stage\[0\]*} u_track_rx.u_fifo.out_data* u_jtag_tap.dr_shift*}
  set found {}
  foreach cell [all_registers -clock $capture -cells] {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend found $cell
        break
      }
    }
  }
  if {![llength $found]} {
    error "soest_tex.sdc: no register of $capture captures from another clock"
  }
  return $found
}

foreach {launch capture} {trk_clk clk clk trk_clk} {
  set captures [crossing_captures $capture]
  # the track FIFO passes Gray pointers, its flush request and acknowledge through synchronizers, and its
  # entries are read only once their pointer has crossed, so these paths need a bound and no more
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $captures
  # the two clocks are asynchronous, so no edge pairs up for hold
  set_false_path -hold -from [get_clocks $launch] -to $captures
}

foreach {launch capture} {jtag_tck clk clk jtag_tck} {
  set captures [crossing_captures $capture]
  # the TAP's requests, its acknowledge and the renewal by rst_n cross through synchronizers, and the
  # snapshot loads only while the TAP waits for the acknowledge, so these paths need a bound and no more
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $captures
  # the two clocks are asynchronous, so no edge pairs up for hold
  set_false_path -hold -from [get_clocks $launch] -to $captures
}
