set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
set reports $::env(LAYOUT_REPORTS)
set output [file rootname $::env(LAYOUT_OUTPUT)]
set started [clock seconds]
set_propagated_clock [all_clocks]

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group $::env(ECO_PORT_GROUP)

# extraction for the timer
# The layout tool times extracted wires only once they are read back as SPEF.
# The cut layers get the technology LEF's resistance first, as in the route
# stage.
source [file join [file dirname [info script]] .. scripts lef_via_resistance.tcl]
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::reports/$name.spef
  read_spef $::reports/$name.spef
}

# port paths and worst slacks at both corners
proc report_ports {name} {
  set file $::reports/${name}_ports.txt
  set outputs [get_ports -filter "direction == output" $::group*]
  set inputs [get_ports -filter "direction == input" $::group*]
  report_checks -path_delay max -to $outputs -group_path_count 3 -digits 3 -fields {slew cap} > $file
  report_checks -path_delay max -from $inputs -group_path_count 3 -digits 3 -fields {slew cap} >> $file
  report_checks -path_delay min -to $outputs -group_path_count 1 -digits 3 >> $file
  report_checks -path_delay min -from $inputs -group_path_count 1 -digits 3 >> $file
  report_checks -path_delay max -to [get_ports cam_*_tready] -group_path_count 1 -digits 3 >> $file
  report_checks -path_delay max -from [get_ports cam_*] -group_path_count 1 -digits 3 >> $file
  foreach corner $::corners {
    foreach {side label} {max setup min hold} {
      puts [format "eco: %s %s %s worst %.3f ns, to %s outputs %.3f ns, from %s inputs %.3f ns" $name $corner $label \
        [worst_slack -scene $corner -$side] $::group [port_slack $outputs $corner $side] $::group [port_slack $inputs $corner $side]]
    }
  }
}
proc port_slack {ports corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
                  {*}[expr {[get_property [lindex $ports 0] direction] eq "output" ? "-to" : "-from"}] $ports] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

read_extraction base
report_ports base
puts "eco: base timed after [elapsed] s"

# clock tree held
# Every net of the clock network and every cell that drives one is kept from
# repair, so clock buffers and clock gates and their copies keep their size
# and place.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set held [lmap object [concat $clock_nets $clock_cells] { expr {[$object isDoNotTouch] ? [continue] : $object} }]
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

# cells and their nets, to tell what a round changed
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? "" : [[$iterm getNet] getName]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $state
}

# end of a round
# Cells that the round left alone are locked while the new, resized and moved
# ones are legalized. A net loses its wire when one of its pins moved, changed
# cell or changed net, and the router then routes it again from new guides.
proc finish_round {start moved_nets name} {
  set block [ord::get_db_block]
  set unchanged {}
  foreach inst [$block getInsts] {
    set key [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $key]} continue
    lassign [dict get $start $key] master x y
    if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} continue
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  set changed [dict create]
  foreach net $moved_nets {
    dict set changed $net 1
  }
  dict for {key entry} [cell_state] {
    set before [expr {[dict exists $start $key] ? [dict get $start $key] : {}}]
    if {$before eq $entry} continue
    set placed [expr {[lrange $before 0 2] eq [lrange $entry 0 2]}]
    foreach old [lindex $before 3] new [lindex $entry 3] {
      if {!$placed || $old ne $new} {
        dict set changed $old 1
        dict set changed $new 1
      }
    }
  }
  dict for {key entry} $start {
    if {[$block findInst $key] eq "NULL"} {
      foreach net [lindex $entry 3] {
        dict set changed $net 1
      }
    }
  }
  set rerouted 0
  foreach key [dict keys $changed] {
    set net [$block findNet $key]
    if {$key eq "" || $net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $name: $rerouted nets routed again"

  global_route -end_incremental -congestion_report_file $::reports/${name}_congestion.rpt

  # Fill goes in ahead of the detailed route, as in the route stage, so that
  # the router keeps its wires clear of the decap cells' Metal1.
  filler_placement $::env(FILL_CELLS)
  global_connect
  file delete -force $::reports/drc.rpt
  detailed_route -output_drc $::reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  puts "eco: $name routed after [elapsed] s"
}

# ports of the point output in base order
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match "${group}*" [$bterm getName]]} {
    lappend ports [list [[$bterm getBBox] xMin] $bterm]
  }
}
set ports [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]

# free slots of the east quarter
# The east quarter's own pins stand one slot apart up to its east end, so the
# free slots continue their spacing westward to the quarter's edge. The
# westmost free slots are taken, in front of the port flops.
set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set quarter [expr {([$die xMin] + 0.75 * [$die dx]) / $dbu}]
set slot $::env(IO_SLOT_PITCH)
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$center >= $quarter} {
    lappend east $center
  }
}
if {![llength $east]} {
  error "eco: no pins in the east quarter from [format %.2f $quarter] um"
}
set slots {}
set first_pin [tcl::mathfunc::min {*}$east]
for {set x [expr {$first_pin - $slot}]} {$x - $slot / 2.0 >= $quarter} {set x [expr {$x - $slot}]} {
  set slots [linsert $slots 0 $x]
}
if {[llength $slots] < [llength $ports]} {
  error "eco: [llength $slots] free slots west of the east quarter's pins, [llength $ports] wanted"
}
set slots [lrange $slots 0 [llength $ports]-1]
puts [format "eco: %d pins of %s into slots from %.2f to %.2f um, east quarter from %.2f um" \
  [llength $ports] $group [lindex $slots 0] [lindex $slots end] $quarter]

# pin move
# Each pin keeps its layer and size. The cells on its port net (the port
# buffer and any antenna diode) go with it to the first row.
remove_fillers
global_route -start_incremental
set start [cell_state]
set layer $::env(IO_PIN_LAYER)
set core [$block getCoreArea]
set moved_nets {}
set port_cells 0
foreach bterm $ports x $slots {
  set box [$bterm getBBox]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$pin_layer ne $layer} {
    error "eco: [$bterm getName] is on $pin_layer, $layer wanted"
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_y0] \
    -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]] -force_to_die_boundary
  set new_box [$bterm getBBox]
  if {[$new_box dx] != [$box dx] || [$new_box dy] != [$box dy]} {
    error "eco: [$bterm getName] changed its shape"
  }
  set net [$bterm getNet]
  lappend moved_nets [$net getName]
  set center [expr {([$new_box xMin] + [$new_box xMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setLocation [expr {$center - [[$inst getMaster] getWidth] / 2}] [$core yMin]
    incr port_cells
  }
}
puts "eco: [llength $ports] pins moved, $port_cells port cells with them"

# buffers on the moved nets
# A flop's output gets a buffer beside it for the long way to its port
# buffer, so that the flop's own scan and hold loads stay on a short net. On
# the input side the buffer stands beside the port buffer and drives the long
# way to the loads.
set buffers 0
foreach bterm $ports {
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[llength [signal_pins [$iterm getInst] Output]] == 1} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "eco: [$bterm getName] has no port buffer"
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set load [lindex [signal_pins $port_buffer Input] 0]
    set driver [[$load getNet] getFirstOutput]
    set place [[$driver getInst] getLocation]
    set loads [list $load]
  } else {
    set net [[lindex [signal_pins $port_buffer Output] 0] getNet]
    set place [$port_buffer getLocation]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  }
  insert_buffer -buffer_cell $::env(ECO_BUFFER) -buffer_name eco_port_buffer -net_name eco_port_net \
    -location [lmap value $place { expr {double($value) / $dbu} }] \
    -load_pins [lmap iterm $loads { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  incr buffers
}
puts "eco: $buffers buffers of $::env(ECO_BUFFER) on the moved nets"
finish_round $start $moved_nets move

# repair at the revised budgets
# Setup and hold are repaired on the extracted wires of the moved design, in
# functional mode at both corners. Setup takes ECO_SETUP_MARGIN, wider than
# the route stage's, because sign-off found the moved pt_tready paths about
# 0.04 ns later than this extraction does.
read_extraction moved
report_ports moved
remove_fillers
global_route -start_incremental
set start [cell_state]
repair_design -cap_margin $::env(ROUTE_CAP_MARGIN) -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -skip_cell_moves -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -skip_cell_moves -hold_margin $::env(ROUTE_HOLD_MARGIN)
puts "eco: repaired after [elapsed] s"
finish_round $start {} repair

# checks
check_placement -verbose
check_antennas
if {![file exists $reports/drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set report [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $violations router DRC violations"

# timing on the extracted routes
foreach object $held {
  $object setDoNotTouch 0
}
read_extraction eco
report_ports eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area
report_tns -digits 3

write_db $::env(LAYOUT_OUTPUT)
write_def $output.def
write_verilog $output.v
puts "eco: written after [elapsed] s"
