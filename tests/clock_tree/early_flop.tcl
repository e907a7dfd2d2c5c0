# A copy of a routed database with one clk_core flop taken off its leaf and
# hung on the net of the clk_core port, so that it is clocked far ahead of
# every other flop. Both nets are routed again, so that the copy extracts
# cleanly. The clock tree check must fail on it by its skew.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow open.tcl]
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

remove_fillers
global_route -start_incremental
set moved ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || ![[$inst getMaster] isSequential]} continue
  set leaf [$clock getNet]
  if {$leaf eq "NULL" || ![string match clkbuf_leaf_*clk_core [[[$leaf getFirstOutput] getInst] getName]]} continue
  $clock disconnect
  $clock connect $root
  foreach net [list $root $leaf] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  error "early flop: no flop on a clk_core leaf in $::env(LAYOUT_INPUT)"
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
puts "early flop: $moved now on [$root getName], both nets routed again"
write_db $::env(LAYOUT_OUTPUT)
