# one session for each corner, so that each timing model carries only its
# own corner's delays; the typical session runs first and extracts
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set top $::env(TOP)
file mkdir $out

read_db $::env(LAYOUT_INPUT)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# via resistance
# The cut layers get the technology LEF's resistance back before extracting.
source [file join [file dirname [info script]] .. scripts lef_via_resistance.tcl]

# parasitics
# The rules are nominal. The slow and fast SPEFs carry the same extraction
# with its capacitance scaled to the maximum and minimum RC corners, 1.12 and
# 0.88, and resistance unchanged, as sign-off's own extraction has them.
set capacitance_scale [dict create typ 1 slow 1.12 fast 0.88]
set nominal $out/${top}_typ.spef
if {$corner eq "typ"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
}
set spef $out/${top}_$corner.spef
if {$spef ne $nominal} {
  set source [open $nominal]
  set target [open $spef w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $target "*C_UNIT [dict get $capacitance_scale $corner] PF"
      break
    }
    puts $target $line
  }
  if {[eof $source]} {
    error "views: $nominal has no C_UNIT line"
  }
  fcopy $source $target
  close $source
  close $target
}
read_spef $spef

# constraints without the ports' driving cell
# The timing model would otherwise count the driver into every arc, which the
# top adds again with its own driver, so the command is a no-op while the SDC
# is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY)_$corner $out/${top}_$corner.lib

# corner-free views, written once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog $out/$top.v
}
puts "views: $corner written to $out"
