read_db $::env(LAYOUT_INPUT)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# The kit's scan flop of sg13g2_NAME is sg13g2_sNAME (its Liberty test_cell
# is NAME), with the same pins plus SCD and SCE. Both must be sequential in
# the Liberty. A master without such a twin is left as it is, so latches and
# clock gates stay.
proc pin_names {master} {
  lsort [lmap mterm [$master getMTerms] { $mterm getName }]
}

set twins [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {![regexp {^([a-z0-9]+_)(.*)$} $master -> prefix rest]} continue
  set twin [$db findMaster ${prefix}s$rest]
  if {$twin eq "NULL" || ![$twin isSequential] || ![[$db findMaster $master] isSequential]} continue
  set pins [pin_names [$db findMaster $master]]
  set twin_pins [pin_names $twin]
  if {[lsort [concat $pins SCD SCE]] ne $twin_pins} continue
  dict set twins $master $twin
}
if {![dict size $twins]} {
  error "scan: no flop of the netlist has a scan twin in the libraries"
}

# scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "scan: the netlist has no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# swap
# The twin has more pins, so the flop is rebuilt under its own name with its
# nets, and SCE goes to the enable. SCD stays open until the chains are
# stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set twin [dict get $twins $master]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net
  dict incr swapped "$master -> [$twin getName]"
}

dict for {pair count} $swapped {
  puts "scan: $count $pair"
}
puts "scan: [tcl::mathop::+ {*}[dict values $swapped]] flops swapped, enable on $::env(SCAN_ENABLE_PORT)"

# clock gate test enables
# Synthesis ties the test enable of the gates that it infers low, so in shift
# those gates would stop the clock by their functional enable. Every gate's
# test enable goes to the test mode port, which holds them open in shift.
set test_port [$block findBTerm $::env(TEST_MODE_PORT)]
if {$test_port eq "NULL" || [$test_port getNet] eq "NULL"} {
  error "scan: the netlist has no connected port $::env(TEST_MODE_PORT)"
}
set test_net [$test_port getNet]
set rewired 0
set gates 0
foreach inst [$block getInsts] {
  set test_pin [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
  if {$test_pin eq "NULL" || [[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  incr gates
  if {[$test_pin getNet] eq $test_net} continue
  $test_pin disconnect
  $test_pin connect $test_net
  incr rewired
}
puts "scan: $rewired of $gates clock gates get their test enable from $::env(TEST_MODE_PORT)"

write_db $::env(LAYOUT_OUTPUT)
