# every plain flop but those of the test clock becomes a scan flop of the same name
set unscanned {}
foreach clock $unscanned_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set unscanned [get_full_name $cell] 1
  }
}

# the timer's names lack the backslashes that the database keeps in escaped names
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[ord::get_db_block] findNet scan_en]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $plain_flops || [dict exists $unscanned [string map {\\ {}} $name]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [ord::get_db_block] $scan_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_cell, [dict size $unscanned] of $unscanned_clocks left plain"
