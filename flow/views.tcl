# one session for each corner, so that each timing model carries only its
# own corner's delays
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set top $::env(TOP)
file mkdir $out

read_db $::env(LAYOUT_INPUT)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# parasitics
# The typical SPEF comes from the open tool's extraction of the routed DEF
# (flow/views_extract.tcl), as sign-off's does, because the layout tool's
# extractor also counts the router's patches and gave nets a median of 8% more
# capacitance. The slow and fast SPEFs scale its capacitance by 1.12 and 0.88
# and keep its resistance, as sign-off's corners do.
set capacitance_scale [dict create typ 1 slow 1.12 fast 0.88]
set nominal $out/${top}_typ.spef
if {![file exists $nominal]} {
  error "views: $nominal has not been extracted"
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
