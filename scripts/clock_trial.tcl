source flow/$::env(DESIGN)/settings.tcl
set corners {slow typ}
source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source tools/layout.tcl
set_thread_count $::env(THREADS)

set out $::env(CLOCK_TRIAL_OUT)
set gate_cell sg13g2_slgcp_1

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# a row's own settings, and the flow's where the row leaves one empty
foreach {name variable} {BUFFERS clock_buffers ROOT clock_root_buffer LEAF clock_leaf_buffer CLUSTER clock_cluster_size
                         DISTANCE clock_buffer_distance SLEW clock_max_slew} {
  if {[info exists ::env(CLOCK_TRIAL_$name)] && [string trim $::env(CLOCK_TRIAL_$name)] ne ""} {
    set $variable [string trim $::env(CLOCK_TRIAL_$name)]
  }
}

set database $::env(CLOCK_TRIAL_DB)
if {![file isfile $database] || [file size $database] == 0} {
  fail "missing input $database"
}
read_db $database
set block [ord::get_db_block]

# a trial judges a tree on placement estimates, so every cell must have its place and no tree yet
set unplaced 0
set built 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
  }
  incr built [string match clkbuf_* [$inst getName]]
}
if {$unplaced} {
  fail "$database: $unplaced cells are not placed"
}
if {$built} {
  fail "$database already holds $built clock tree buffers"
}

read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# tree
estimate_parasitics -placement
build_clock_tree $clock_buffers $clock_root_buffer $clock_leaf_buffer $clock_cluster_size \
  $clock_buffer_distance $clock_max_slew

# the port budgets follow the tree, as in the flow
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    fail "[$inst getName] drives [llength $nets] nets on the clock tree"
  }
  return [lindex $nets 0]
}

# walk from a net down to its sinks, counting buffers only; a load that is neither a tree cell nor a clock pin
# fails the trial, so that no branch is dropped unseen
proc walk {net levels} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set cell [get_lib_cells -quiet */$master]
    if {$master eq $::gate_cell && $pin eq "CLK"} {
      lappend ::tree(gate) $name
      walk [output_net $inst] $levels
    } elseif {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
      lappend ::tree(buffer) $name
      walk [output_net $inst] [expr {$levels + 1}]
    } elseif {[string match RM_IHPSG13_* $master]} {
      lappend ::sinks(memory) "$name/$pin"
    } elseif {[llength [get_pins -quiet $name/$pin]] && [get_property [get_pins $name/$pin] is_register_clock]} {
      lappend ::sinks(register) [list [get_pins $name/$pin] $levels]
    } else {
      fail "clk reaches $name/$pin, of no tree cell or register"
    }
  }
}

set ::tree(buffer) {}
set ::tree(gate) {}
set ::sinks(register) {}
set ::sinks(memory) {}
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "[$block getName] has no clock port clk"
}
walk [$port getNet] 0

# every register and memory port that the timer clocks from clk must hang on the walked tree
if {![llength $::sinks(register)]} {
  fail "clk reaches no register"
}
foreach sink $::sinks(register) {
  set reached([get_full_name [lindex $sink 0]]) 1
}
foreach pin $::sinks(memory) {
  set reached([get_full_name [get_pins $pin]]) 1
}
set missed {}
foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
  if {![info exists reached([get_full_name $pin])]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  fail "[llength $missed] clock pins that the timer clocks from clk lie off the walked tree, such as [lindex $missed 0]"
}

# register arrivals at the slow corner
set levels [lmap sink $::sinks(register) {lindex $sink 1}]
set arrivals [lmap sink $::sinks(register) {rise_arrival [lindex $sink 0] slow}]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $arrivals]}]
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# The workload's gate rates come from sign-off's power check on the final layout, which a placed database
# lacks. The trial therefore uses the timer's stated default at the inputs and lets it carry the activity
# through the logic to each gate's enable, with the scan pins at 0 as in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_power_activity -input -activity 0.1 -duty 0.5
set typical ""
foreach scene [sta::scenes] {
  if {[$scene name] eq "typ"} {
    set typical $scene
  }
}
if {$typical eq ""} {
  fail "no typical corner"
}
foreach kind {buffer gate} {
  set power($kind) 0.0
  foreach name $::tree($kind) {
    lassign [sta::instance_power [get_cells $name] $typical] internal switching leakage total
    set power($kind) [expr {$power($kind) + 1e3 * $total}]
  }
}

file mkdir [file dirname $out]
set file [open $out w]
puts $file "placement\t$database"
puts $file "buffers\t$clock_buffers"
puts $file "root\t$clock_root_buffer"
puts $file "leaf\t$clock_leaf_buffer"
puts $file "cluster\t$clock_cluster_size"
puts $file "distance\t$clock_buffer_distance"
puts $file "slew\t$clock_max_slew"
puts $file "tree buffers\t[llength $::tree(buffer)]"
puts $file "tree gates\t[llength $::tree(gate)]"
puts $file "levels\t[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]"
puts $file "registers\t[llength $arrivals]"
puts $file [format "mean (ns)\t%.3f" $mean]
puts $file [format "skew (ns)\t%.3f" $skew]
puts $file [format "power (mW)\t%.2f" [expr {$power(buffer) + $power(gate)}]]
puts $file [format "buffer power (mW)\t%.2f" $power(buffer)]
puts $file [format "gate power (mW)\t%.2f" $power(gate)]
puts $file "power activity\t0.1 transitions a cycle and a duty of 0.5 at the inputs, carried through the logic"
close $file
puts "clock trial: [llength $::tree(buffer)] buffers, mean [format %.3f $mean] ns, skew [format %.3f $skew] ns in $out"
