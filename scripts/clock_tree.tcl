set corners $::env(CLOCK_CORNERS)
set clocks $::env(CLOCK_NAMES)
set out $::env(CLOCK_OUT)
set gate_cell sg13g2_slgcp_1

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# every input is there before the layout is read
set inputs [concat $::env(CLOCK_LEFS) $::env(CLOCK_DEF) $::env(CLOCK_SDC)]
foreach corner $corners {
  lappend inputs {*}$::env(CLOCK_LIBS_[string toupper $corner]) $::env(CLOCK_SPEF_[string toupper $corner])
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
# an extraction older than its layout belongs to an earlier run
foreach corner $corners {
  set spef $::env(CLOCK_SPEF_[string toupper $corner])
  if {[file mtime $spef] < [file mtime $::env(CLOCK_DEF)]} {
    fail "$spef is older than $::env(CLOCK_DEF)"
  }
}

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CLOCK_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
set design [$block getName]

# the timer notes that the sector models at the top see tied and shared inputs, as intended
suppress_message STA 3792
suppress_message STA 3793
set ::clock_tree_built 1
source flow/common/checks.tcl
read_constraints $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(CLOCK_SPEF_[string toupper $corner])
}

# kind of each master on a clock net
proc master_kind {master} {
  if {[info exists ::kinds($master)]} {
    return $::kinds($master)
  }
  set kind other
  set cell [get_lib_cells -quiet */$master]
  if {$master eq $::gate_cell} {
    set kind gate
  } elseif {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
    set kind buffer
  } elseif {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
    set kind inverter
  } elseif {[string match RM_IHPSG13_* $master]} {
    set kind memory
  } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
    set kind partition
  }
  set ::kinds($master) $kind
  return $kind
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    fail "$::design: [$inst getName] drives [llength $nets] nets on the clock tree"
  }
  return [lindex $nets 0]
}

# walk from a net down to its sinks, keeping the buffer levels and the nearest gate above each sink; a load
# that is neither a tree cell nor a clock pin fails the run, so that no branch is dropped unseen
proc walk {net levels gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set kind [master_kind [$master getName]]
    if {$kind in {buffer inverter gate}} {
      set ::tree(area) [expr {$::tree(area) + [$master getWidth] * [$master getHeight]}]
    }
    if {[llength $sta_pin] != 1} {
      fail "$::design: the timer has no pin $name/$pin"
    }
    switch $kind {
      buffer - inverter {
        lappend ::tree($kind) $name
        walk [output_net $inst] [expr {$levels + 1}] $gate
      }
      gate {
        if {$pin ne "CLK"} {
          lappend ::loads(other) "$name/$pin"
          continue
        }
        lappend ::tree(gate) $name
        walk [output_net $inst] $levels $name
      }
      memory - partition {
        if {$pin in {A_BIST_CLK B_BIST_CLK}} {
          set kind bist
        } elseif {$pin ni {A_CLK B_CLK clk}} {
          lappend ::loads(other) "$name/$pin"
          continue
        }
        lappend ::loads($kind) [list $sta_pin $levels $gate]
      }
      default {
        if {[get_property $sta_pin is_register_clock]} {
          lappend ::loads(register) [list $sta_pin $levels $gate]
        } else {
          lappend ::loads(other) "$name/$pin"
        }
      }
    }
  }
}

# nominal arrival of the rising transition at a clock pin, the mean of the early and late derated arrivals,
# counted from the clock edge that makes it; a pin behind an odd number of inverters rises on the falling edge
proc arrival {pin clock corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  set number {(-?[0-9]+\.[0-9]+)}
  if {[regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  if {[regexp "\\($clock v\\) r $number:$number" $text -> early late]} {
    set fall [expr {[lindex [[get_clocks $clock] waveform] 1] / [sta::unit_scale time]}]
    incr ::inverted($clock,$corner)
    return [expr {($early + $late) / 2.0 - $fall}]
  }
  fail "$::design: no rising $clock arrival at [get_full_name $pin] in: [string trim $text]"
}

proc spread {values} {
  if {![llength $values]} {
    return {- - - 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [expr {$sum / [llength $values]}]] \
    [format %.3f [tcl::mathfunc::max {*}$values]] [llength $values]
}

# cells of the level, less fill, decap, tap and diode cells
set cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || \
      [string match *decap* [$master getName]] || [string match *fill* [$master getName]] || \
      [string match *antenna* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]

file mkdir [file dirname $out]
set file [open $out w]
puts $file "level\t$design"
puts $file "layout\t$::env(CLOCK_DEF)\t[file mtime $::env(CLOCK_DEF)]"
puts $file "cells\t$cells\t[format %.1f $cell_area]"

foreach clock $clocks {
  array unset ::tree
  array unset ::loads
  foreach kind {buffer inverter gate} {
    set ::tree($kind) {}
  }
  set ::tree(area) 0
  foreach kind {register memory bist partition other} {
    set ::loads($kind) {}
  }

  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    fail "$design has no port $clock"
  }
  set root [$port getNet]
  set fanout 0
  if {$root ne "NULL"} {
    foreach iterm [$root getITerms] {
      incr fanout [$iterm isInputSignal]
    }
  }
  if {!$fanout} {
    fail "$design: port $clock drives no cell"
  }
  walk $root 0 -

  # the walk must reach every register that the timer clocks from the port
  set timed [get_pins -quiet [all_registers -clock $clock -clock_pins]]
  set reached [concat $::loads(register) $::loads(memory) $::loads(bist) $::loads(partition)]
  array unset seen
  foreach load $reached {
    set seen([get_full_name [lindex $load 0]]) 1
  }
  set missed {}
  foreach pin $timed {
    if {![info exists seen([get_full_name $pin])]} {
      lappend missed [get_full_name $pin]
    }
  }
  if {[llength $::loads(other)]} {
    fail "$design: $clock reaches [llength $::loads(other)] pins of no clock tree cell or register, such as\
      [lindex $::loads(other) 0]"
  }
  if {![llength $::loads(register)]} {
    fail "$design: $clock reaches no register"
  }
  if {[llength $missed]} {
    fail "$design: $clock, [llength $missed] registers clocked in the timer lie off the walked tree, such as\
      [lindex $missed 0]"
  }

  set tree_area [expr {$::tree(area) / double($dbu * $dbu)}]
  set levels [lmap load $reached {lindex $load 1}]
  puts $file [join [list clock $clock [llength $::tree(buffer)] [llength $::tree(inverter)] [llength $::tree(gate)] \
    [format %.1f $tree_area] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]] \t]
  foreach kind {register memory bist partition} {
    set depths [lmap load $::loads($kind) {lindex $load 1}]
    if {[llength $depths]} {
      puts $file [join [list levels $clock $kind [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]] \t]
    } else {
      puts $file [join [list levels $clock $kind - -] \t]
    }
  }
  foreach kind {buffer inverter gate} {
    foreach name $::tree($kind) {
      puts $file "cell\t$clock\t$kind\t$name"
    }
  }

  foreach corner $corners {
    set ::inverted($clock,$corner) 0
    array unset groups
    foreach kind {register memory bist partition} {
      set values($kind) {}
      foreach load $::loads($kind) {
        lassign $load pin levels gate
        set value [arrival $pin $clock $corner]
        lappend values($kind) $value
        if {$kind in {register memory}} {
          lappend groups($gate) $value
        }
      }
      puts $file [join [list sinks $clock $corner $kind {*}[spread $values($kind)]] \t]
    }
    puts $file [join [list inverted $clock $corner $::inverted($clock,$corner)] \t]
    foreach gate [lsort [array names groups]] {
      lassign [spread $groups($gate)] low mean high count
      puts $file [join [list group $clock $corner $gate $count [format %.3f [expr {$high - $low}]] $low $high] \t]
    }
  }
}
close $file
puts "clock tree: $design [join $clocks {, }] at [join $corners {, }] in $out"
