set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports $::env(LAYOUT_REPORTS)
set started [clock seconds]
set_propagated_clock [all_clocks]

# global route
# No overflow is accepted here, so a crowded channel mouth stops the flow
# with its congestion report rather than at detailed routing.
global_route -congestion_report_file $reports/congestion.rpt
puts "global_route: routed after [expr {[clock seconds] - $started}] s"

# repair on the global routes
# Setup is repaired with a margin here, because the route stage repairs hold
# alone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
puts "global_route: repaired after [expr {[clock seconds] - $started}] s"

# antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# fill
# The fill list is taken widest first, so decap cells fill every gap of four
# sites or more and plain fill cells the rest. Fill goes in ahead of detailed
# routing, here and in every later round, so that the router sees the decap
# cells' Metal1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/global_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/global_timing.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(LAYOUT_OUTPUT)
puts "global_route: written after [expr {[clock seconds] - $started}] s"
