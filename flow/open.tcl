read_db $::env(LAYOUT_INPUT)
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# signal pins of an instance, Input or Output
proc signal_pins {inst direction} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm is${direction}Signal] ? $iterm : [continue]}
  }
}
