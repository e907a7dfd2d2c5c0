foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_INPUT)

# via resistance
source [file join [file dirname [info script]] .. scripts lef_via_resistance.tcl]

# parasitics at the nominal rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_OUTPUT)
puts "views: extracted $::env(LAYOUT_INPUT) into $::env(LAYOUT_OUTPUT)"
