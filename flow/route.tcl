set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $::env(LAYOUT_REPORTS)
set started [clock seconds]
set_propagated_clock [all_clocks]

# detailed route
file delete -force $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "route: routed after [expr {[clock seconds] - $started}] s"

# hold on the extracted routes
# The estimates before routing misjudge the clock arrivals, which decide the
# SRAM data inputs' hold of about 1 ns, so hold is repaired once more on the
# extracted wires and the changed nets are routed again. Setup is left to the
# global route stage, because nets that setup repair added here were timed
# with no wire after routing, and sign-off found them 0.5 ns late. The timer
# reads extracted wires only from a SPEF, so each extraction is written out
# and read back.
# The cut layers get the technology LEF's resistance first, as sign-off's
# extraction has them: the RC settings that the estimates use leave a
# thousandth of an ohm on each cut, the extraction rules hold none, and the
# clock then arrives about 0.13 ns early at the leaves.
source [file join [file dirname [info script]] .. scripts lef_via_resistance.tcl]
proc extract_for_timing {name} {
  set spef [file join $::reports $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
extract_for_timing detailed
remove_fillers
global_route -start_incremental

# The extraction is nominal, and sign-off's slow corner takes its
# capacitance times 1.12, so loads are repaired with a margin of their own:
# without it two nets reached 305 fF against a limit of 300 fF there.
repair_design -cap_margin $::env(ROUTE_CAP_MARGIN) -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)

# The functional SDC gives the scan ports no budget, so hold from scan_in to
# the first flop of each chain and along the chains is repaired once more
# under the shift SDC, then the functional one is read again. The functional
# SDC's exceptions on the scan and reset ports are taken back first: reading
# the shift SDC over them left scan_in untimed for hold, and sign-off found
# scan_in[13] to its chain's first flop at +0.007 ns (shift, fast corner).
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_peak_n}]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
foreach clock {clk_core clk_peak} {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "route: hold repaired and routed again after [expr {[clock seconds] - $started}] s"

# checks
check_placement -verbose
check_antennas
if {![file exists $reports/drc.rpt]} {
  error "route: the router wrote no violation report"
}
set report [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $violations router DRC violations"

# timing on the extracted routes
extract_for_timing final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_skew -digits 3 > $reports/clock_skew.txt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set output [file rootname $::env(LAYOUT_OUTPUT)]
write_db $::env(LAYOUT_OUTPUT)
write_def $output.def
write_verilog $output.v
puts "route: written after [expr {[clock seconds] - $started}] s"
