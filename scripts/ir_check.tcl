foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)

proc add {sums key value} {
  upvar $sums table
  if {[dict exists $table $key]} {
    set value [expr {[dict get $table $key] + $value}]
  }
  dict set table $key $value
}

# instance powers of the workload run, and each block's sum
set rows {}
set blocks [dict create]
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  lappend rows $name $total
  set slash [string first / $name]
  if {$slash > 0} {
    add blocks [string range $name 0 [expr {$slash - 1}]] $total
  }
}
close $table

# a block analysed alone takes the powers of its hottest instance in the chip
set prefix ""
if {[info exists ::env(IR_INSTANCES)]} {
  set hottest ""
  foreach instance $::env(IR_INSTANCES) {
    if {![dict exists $blocks $instance]} {
      error "no instance $instance in $::env(IR_POWER)"
    }
    if {$hottest eq "" || [dict get $blocks $instance] > [dict get $blocks $hottest]} {
      set hottest $instance
    }
  }
  set prefix $hottest/
  puts [format "ir: block %s, the hottest at %.4f W" $hottest [dict get $blocks $hottest]]
}

set powers [dict create]
foreach {name total} $rows {
  if {$prefix ne ""} {
    if {[string first $prefix $name] != 0} {
      continue
    }
    set name [string range $name [string length $prefix] end]
  } elseif {[set slash [string first / $name]] > 0} {
    set name [string range $name 0 [expr {$slash - 1}]]
  }
  add powers $name $total
}
if {![dict size $powers]} {
  error "no instance powers under '$prefix' in $::env(IR_POWER)"
}

# every instance at its scaled power, fill and other cells without power at none
set matched 0
set applied 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $powers $name]} {
    set power [expr {[dict get $powers $name] * $scale}]
    dict unset powers $name
    incr matched
  }
  set applied [expr {$applied + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {[dict size $powers]} {
  error "[dict size $powers] instances of the power table are not in the layout, first [lindex [dict keys $powers] 0]"
}
puts [format "ir: %d instances, %.4f W at %.2f times the workload's power" $matched $applied $scale]
set core [$block getCoreArea]
puts [format "ir: core %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  {expr {double($value) / [$block getDefUnits]}}]]

# supplies, each fed at its taps or else over its block pins
set voltages {VDD 1.2 VSS 0.0}
foreach {net voltage} $voltages {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set source {}
  if {[info exists ::env(IR_TAPS)]} {
    source $::env(IR_TAPS)
    set source [list -vsrc $out/$net.taps.csv]
    # a tap is a square as wide as the ring that it lies on
    set taps [open $out/$net.taps.csv w]
    set layers [open $out/$net.taps.txt w]
    foreach tap [set power_taps_[string tolower $net]] {
      lassign $tap layer x y
      puts $taps "$x,$y,$ring_width,$voltage"
      puts $layers "$layer $x $y $ring_width"
    }
    close $taps
    close $layers
  }
  puts "ir: net $net"
  analyze_power_grid -net $net {*}$source -voltage_file $out/$net.voltage.csv -enable_em \
    -em_outfile $out/$net.current.csv
}

# maps of each rail: the cells' rails, where the drop is largest, and the straps that feed the blocks
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop ShowLegend 1
  gui::fit
  foreach {net voltage} $::voltages {
    gui::set_heatmap IRDrop Net $net
    foreach layer $::env(IR_MAP_LAYERS) {
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop rebuild
      save_image -resolution $::env(IR_MAP_RESOLUTION) $::env(IR_MAP_PREFIX)_${net}_$layer.png
    }
  }
}
gui::show draw false
