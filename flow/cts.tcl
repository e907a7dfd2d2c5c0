set corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
set reports $::env(LAYOUT_REPORTS)
set started [clock seconds]

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sram clock pins
# The clk_core pins of the SRAMs are taken off the clock before the tree is
# built and hung back on it afterwards, each at its own lead ahead of its
# capture flops (below), so that the read has that much more of the cycle.
set core_port [$block findBTerm clk_core]
set core_net [$core_port getNet]
set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off clk_core"

# balanced roots of the bank write-data branches
# The write-data registers of a bank lie along its 784 um channel behind one
# clock gate, and a gate left at one end of its registers made the far end
# the latest sink of the whole tree. Each such gate is moved to the middle of
# its registers before the tree is built, so that its branch reaches both
# ends alike.
foreach inst [$block getInsts] {
  if {![string match $::env(BALANCED_GATES) [$inst getName]]} continue
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [[$gated getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [centre [$load getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [centre $inst] old_x old_y
  $inst setLocation [expr {[[$inst getBBox] xMin] + $x - $old_x}] [expr {[[$inst getBBox] yMin] + $y - $old_y}]
  puts [format "cts: %s moved %.0f um to the middle of its %d registers" [$inst getName] \
    [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}] [llength $xs]]
}

# legalization before the tree
estimate_parasitics -placement
repair_design
detailed_placement
puts "cts: legalized after [elapsed] s"

# trees
# The tree builder buffers the long wire from the clk_core pin in the east
# quarter to the middle of the die, and that is the trunk. Buffers placed by
# hand along the same way were moved and chained by the builder and added
# 0.7 ns of insertion delay.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
set_propagated_clock [all_clocks]

# roots of deep gated branches
# A gated branch whose root drives further tree buffers spans a long way,
# and with the small root its flops came up to 0.2 ns after the rest of the
# tree. Such roots get the strong buffer; roots that drive flops alone stay
# small.
set deep_root [$db findMaster $::env(DEEP_GATED_ROOT_BUFFER)]
set deep_roots 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  foreach load [[$gated getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set root [$load getInst]
    set master [$root getMaster]
    if {[$master isSequential] || [$master isBlock] || [$root findITerm GCLK] ne "NULL"} continue
    set output [$root findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach next [[$output getNet] getITerms] {
      set next_master [[$next getInst] getMaster]
      if {[$next isInputSignal] && ![$next_master isSequential] && ![$next_master isBlock]} {
        $root swapMaster $deep_root
        incr deep_roots
        break
      }
    }
  }
}
puts "cts: $deep_roots roots of deep gated branches take $::env(DEEP_GATED_ROOT_BUFFER)"
estimate_parasitics -placement
puts "cts: trees built after [elapsed] s"

# sram clock taps
# Each SRAM clock pin gets its own buffer beside the pin. Its input net and
# size are those that, tried by timing, put the pin nearest to its lead ahead
# of the mean arrival at its capture flops. Only tree nets ahead of the clock
# gates, within SRAM_TAP_REACH um and with room for one more load under the
# fanout limit of 8 are tried.
proc arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set tree_nets {}
set pending [list $core_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend tree_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
}

set tap_master [$db findMaster [lindex $::env(SRAM_CLOCK_BUFFERS) end]]
set reach [expr {$::env(SRAM_TAP_REACH) * $dbu}]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]

proc capture_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend pins $load
      }
    }
  }
  return $pins
}

proc mean_capture_arrival {macro} {
  set related [lmap pin [capture_pins $macro] { arrival [[$pin getInst] findITerm CLK] }]
  if {![llength $related]} {
    error "cts: no capture flop found for [$macro getName]"
  }
  expr {[tcl::mathop::+ {*}$related] / [llength $related]}
}

proc capture_slack {macro} {
  set worst ""
  foreach pin [capture_pins $macro] {
    set slack [get_property [sta::db_to_sta_pin $pin] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hangs the tap on the tree net and size that put the SRAM clock pin nearest
# to LEAD ahead of the mean arrival at its capture flops. A first round of
# tries on the nearest guesses gives the delay from a tree net's driver
# through the tap to the pin, and a second round picks again with it.
proc hang_tap {pin tap lead} {
  set macro [$pin getInst]
  set target [expr {[mean_capture_arrival $macro] - $lead}]
  set tap_place [centre $tap]
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set offset 0.15
  set best ""
  set tried {}
  foreach round {1 2} {
    set candidates {}
    foreach net $::tree_nets {
      if {$net in $tried} continue
      set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
      if {$loads >= $::env(CTS_CLUSTER_SIZE)} continue
      set driver [$net getFirstOutput]
      if {[distance [centre [$driver getInst]] $tap_place] > $::reach} continue
      lappend candidates [list [expr {abs([arrival $driver] + $offset - $target)}] $net]
    }
    if {$round == 1 && ![llength $candidates]} {
      error "cts: no clk_core tree net within $::env(SRAM_TAP_REACH) um of [$macro getName]"
    }
    set offsets {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
      set net [lindex $candidate 1]
      lappend tried $net
      $input connect $net
      foreach size $::env(SRAM_CLOCK_BUFFERS) {
        $tap swapMaster [$::db findMaster $size]
        estimate_parasitics -placement
        set at [arrival $pin]
        if {$size eq [lindex $::env(SRAM_CLOCK_BUFFERS) end]} {
          lappend offsets [expr {$at - [arrival [$net getFirstOutput]]}]
        }
        set miss [expr {abs($at - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $net $size]
        }
      }
      $input disconnect
    }
    if {[llength $offsets]} {
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    }
  }
  $tap swapMaster [$::db findMaster [lindex $best 2]]
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  expr {$target + $lead - [arrival $pin]}
}

set taps {}
set tap_index 0
foreach pin $sram_pins {
  set macro [$pin getInst]
  set box [$macro getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
    set tap_y [expr {[$box yMin] - $halo - [$tap_master getHeight]}]
  } else {
    set tap_y [expr {[$box yMax] + $halo}]
  }
  incr tap_index
  set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$tap_index"]
  $tap setLocation [expr {$pin_x - [$tap_master getWidth] / 2}] $tap_y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "sram_clock_$tap_index"]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  $pin connect $tap_net
  dict set taps $pin $tap
}

# leads
# Every SRAM is first hung SRAM_CLOCK_LEAD ahead of its captures. Its lead is
# then set from the read capture slack that this gives: the read keeps
# SRAM_CAPTURE_SLACK, with a lead of at most SRAM_CLOCK_LEAD_MAX and at least
# 0, so that an SRAM whose read has time to spare is not clocked early and
# does not widen the skew.
dict for {pin tap} $taps {
  hang_tap $pin $tap $::env(SRAM_CLOCK_LEAD)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {pin tap} $taps {
  set macro [$pin getInst]
  set first_lead [expr {[mean_capture_arrival $macro] - [arrival $pin]}]
  set slack [capture_slack $macro]
  set lead [expr {min($::env(SRAM_CLOCK_LEAD_MAX), max(0.0, $first_lead + $::env(SRAM_CAPTURE_SLACK) - $slack))}]
  set reached [hang_tap $pin $tap $lead]
  puts [format "cts: %s read slack %.3f ns at a lead of %.3f ns, clock at %.3f ns, %.3f ns ahead of its %d capture flops" \
    [$macro getName] $slack $first_lead [arrival $pin] $reached [llength [capture_pins $macro]]]
}
detailed_placement

# port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
puts "cts: repair and legalization done after [elapsed] s"

# timing
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/clock_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(LAYOUT_OUTPUT)
puts "cts: written after [elapsed] s"
