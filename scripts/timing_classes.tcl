set input $::env(LAYOUT_INPUT)
set spef $::env(TIMING_SPEF)
foreach path [list $input {*}[expr {$spef eq "" ? "" : $spef}] $::env(TIMING_SDC)] {
  if {![file isfile $path] || ![file readable $path]} {
    error "timing classes: cannot read $path"
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $input
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# parasitics
# A routed block is timed with sign-off's extraction, and an unrouted stage
# with the wires estimated from placement.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
}

# every endpoint, its worst path
# Each endpoint's worst setup path is written with its slack, so that the
# summary can count the failing ones and compare two revisions endpoint by
# endpoint.
proc pin_name {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return -
  }
  return [get_full_name $pin]
}

proc cell_of {pin} {
  if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set out [open $::env(TIMING_OUT) w]
puts $out "endpoint\tend_cell\tstartpoint\tstart_cell\tlaunch\tcapture\tslack_ns"
set count 0
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set end_pin [get_property $end endpoint]
  set start_pin [get_property $end startpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch [expr {$launch eq "" || $launch eq "NULL" ? "-" : [get_name $launch]}]
  set capture [expr {$capture eq "" || $capture eq "NULL" ? "-" : [get_name $capture]}]
  puts $out [join [list [pin_name $end_pin] [cell_of $end_pin] [pin_name $start_pin] [cell_of $start_pin] \
    $launch $capture [format %.4f [get_property $end slack]]] \t]
  incr count
}
close $out
if {$count == 0} {
  error "timing classes: no timed endpoint"
}
puts "timing classes: $count endpoints written to $::env(TIMING_OUT)"

# failing paths in full, for the record
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(TIMING_PATHS)
