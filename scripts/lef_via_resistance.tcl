# Sets each cut layer's resistance in the database to the technology LEF's.
# The layout stages' RC settings leave the routed database with a tenth of
# the LEF's resistance on every cut layer (2 ohm for 20 on Via1 to Via4),
# and the extraction rules hold none, so a session that extracts the routed
# wires for a figure of record sources this first.
proc lef_via_resistance {lef_path} {
  set lef [open $lef_path]
  set layer ""
  set count 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
      puts "info  [$layer getName] $ohms ohm per cut, as the technology LEF gives"
      incr count
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    }
  }
  close $lef
  if {$count == 0} {
    error "lef_via_resistance: no cut layer resistance in $lef_path"
  }
}
lef_via_resistance $::env(TECH_LEF)
