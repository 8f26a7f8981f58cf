# Extraction takes each layer's resistance from the database, where the platform's RC script has left per-micron
# estimates (ten times the sheet resistance on Metal1, a tenth of the cut resistance on the vias). Sign-off extracts
# with the technology LEF's values, so these are put back before every extraction.
proc restore_lef_resistance {} {
  set file [open $::env(TECH_LEF)]
  set text [read $file]
  close $file
  set layer ""
  set restored 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^LAYER (\S+)$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && $line eq "END $layer"} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^RESISTANCE (?:RPERSQ )?([0-9.eE+-]+) ;} $line -> value]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "layer $layer of $::env(TECH_LEF) is not in the database"
      }
      $tech_layer setResistance $value
      incr restored
    }
  }
  if {$restored == 0} {
    error "no layer resistance in $::env(TECH_LEF)"
  }
  puts "resistance: $restored layers as $::env(TECH_LEF) gives them"
}
