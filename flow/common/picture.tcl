read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# memories of the partition, from its own layout
set partition_master ""
set partition_memories {}
if {[info exists ::env(PICTURE_PARTITION_DEF)]} {
  set file [open $::env(PICTURE_PARTITION_DEF)]
  set text [read $file]
  close $file
  regexp -line {^DESIGN (\S+) ;} $text -> partition_master
  regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> partition_dbu
  set pattern {^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)}
  foreach {-> name master_name x y orientation} [regexp -all -line -inline $pattern $text] {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [$master isBlock]} {
      set x [expr {round($x * double($dbu) / $partition_dbu)}]
      set y [expr {round($y * double($dbu) / $partition_dbu)}]
      lappend partition_memories [list $name $master $x $y $orientation]
    }
  }
  if {[$db findMaster $partition_master] eq "NULL" || [llength $partition_memories] == 0} {
    error "no memories of $partition_master in $::env(PICTURE_PARTITION_DEF)"
  }
}

# partitions and memories
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  }
}

# each copy of the partition gets its memories as instances of the picture's own, never written out
set inner_memories {}
foreach partition $partitions {
  if {[$partition getOrient] ne "R0"} {
    error "[$partition getName] is placed [$partition getOrient], and only R0 is drawn"
  }
  lassign [$partition getLocation] partition_x partition_y
  foreach memory $partition_memories {
    lassign $memory name master x y orientation
    set inst [odb::dbInst_create $block $master "[$partition getName].$name"]
    $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orientation]
    $inst setLocation [expr {$partition_x + $x}] [expr {$partition_y + $y}]
    $inst setPlacementStatus FIRM
    lappend inner_memories $inst
  }
}

# the partition's label goes into the tallest space between its memories
set label_share 0.5
if {[llength $partition_memories] > 0} {
  set partition_height [[$db findMaster $partition_master] getHeight]
  set spans {}
  foreach memory $partition_memories {
    lassign $memory name master x y orientation
    set height [expr {$orientation in {N S FN FS} ? [$master getHeight] : [$master getWidth]}]
    lappend spans [list $y [expr {$y + $height}]]
  }
  lappend spans [list $partition_height $partition_height]
  set top 0
  set tallest 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 - $top > $tallest} {
      set tallest [expr {$y0 - $top}]
      set label_share [expr {($y0 + $top) / 2.0 / $partition_height}]
    }
    set top [expr {max($top, $y1)}]
  }
}

# the port channel is the rows below the partitions
set channel {}
if {[llength $partitions] > 0} {
  set partition_y0 [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $partition_y0} {
      continue
    }
    if {$channel eq {}} {
      set channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $channel x0 y0 x1 y1
    set channel [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# cells, memories, keep-outs and pins, without supply wires and, unless asked for, signal routes
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(PICTURE_ROUTES)]
  gui::set_display_controls "Blockages/Routing" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  # highlight groups: 2 cyan, 3 magenta, 4 red, 6 dark magenta, 7 blue
  foreach inst $::partitions {
    gui::highlight_inst [$inst getName] 7
    set box [$inst getBBox]
    set y [expr {([$box yMin] + $::label_share * [$box getDY]) / $::dbu}]
    gui::add_label [lindex [centre $box] 0] $y [$inst getName] center white 18
  }
  foreach inst $::memories {
    gui::highlight_inst [$inst getName] 2
    gui::add_label {*}[centre [$inst getBBox]] [lindex [split [$inst getName] .] 0] center white 12
  }
  foreach inst $::inner_memories {
    gui::highlight_inst [$inst getName] 2
  }
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 4
    }
  }
  foreach blockage [$::block getBlockages] {
    gui::add_label {*}[centre [$blockage getBBox]] keep-out center white 16
  }

  # the channel's cells, its filler included so that the rows show
  if {$::channel ne {}} {
    lassign $::channel x0 y0 x1 y1
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
        gui::highlight_inst [$inst getName] [expr {[[$inst getMaster] isFiller] ? 6 : 3}]
      }
    }
    gui::add_label [expr {$x1 / $::dbu - 4}] [expr {$y1 / $::dbu + 4}] "port channel" "bottom right" white 12
  }

  set microns_per_pixel 1.0
  if {[info exists ::env(PICTURE_SCALE)]} {
    set microns_per_pixel $::env(PICTURE_SCALE)
  }
  save_image -resolution $microns_per_pixel $::env(PICTURE)
}
gui::show draw false
