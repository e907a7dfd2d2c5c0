# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.015 [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock-domain crossings
# The endpoints are found by structure: every register of one clock that a
# register of the other clock reaches. These are the first stages of the
# synchronizers and the read-side registers of the dual-clock FIFOs, so the
# list follows the RTL without naming its instances. Cells clocked by both
# clocks (the two-port delay macros) are left out on both sides, because each
# of their ports is timed to its own clock and the crossing inside the macro
# is no timing path.
proc crossing_ends {launch capture} {
  set names {}
  foreach clock [list $launch $capture] {
    foreach cell [all_registers -clock $clock -cells] { dict lappend names [get_full_name $cell] $clock }
  }
  set starts {}
  foreach cell [all_registers -clock $launch -cells] {
    if {[dict get $names [get_full_name $cell]] eq $launch} { lappend starts $cell }
  }
  set ends {}
  set outputs [get_pins -of_objects $starts -filter "direction == output"]
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $names $name] && [dict get $names $name] eq $capture} { lappend ends $cell }
  }
  return $ends
}

foreach {launch capture} {clk_peak clk_core clk_core clk_peak} {
  set ends [crossing_ends $launch $capture]
  if {![llength $ends]} continue
  # The clocks are asynchronous, so a crossing has no hold relation and its
  # setup is bounded by one clk_core period, which the synchronizer or the
  # Gray-coded pointer then allows for.
  set_max_delay 6.25 -ignore_clock_latency -from [get_clocks $launch] -to $ends
  set_false_path -hold -from [get_clocks $launch] -to $ends
}
