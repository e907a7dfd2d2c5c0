# one session for each corner, so that each timing model carries only its
# own corner's delays; the slow one runs first and writes the SPEF
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

read_db $::env(LAYOUT_INPUT)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# parasitics
# The extraction rules are nominal, and one SPEF serves every corner.
set spef $out/$::env(TOP).spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# constraints without the ports' driving cell
# The timing model would otherwise count the driver into every arc, which the
# top adds again with its own driver, so the command is a no-op while the SDC
# is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(TOP)_$corner $out/$::env(TOP)_$corner.lib

# corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef
  write_verilog $out/$::env(TOP).v
}
puts "views: $corner written to $out"
