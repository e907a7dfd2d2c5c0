set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
set reports $::env(LAYOUT_REPORTS)
set output [file rootname $::env(LAYOUT_OUTPUT)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

source [file join [file dirname [info script]] .. scripts lef_via_resistance.tcl]
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::reports/$name.spef
  read_spef $::reports/$name.spef
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {point} {
  format "%.2f %.2f" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]
}

# free spares
# A spare is free while every input sits on one of its cluster's tie cells
# and its output drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${prefix}(\\d+)_" $name -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set used 1 }
    } elseif {[$iterm isInputSignal] && $net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match "${prefix}*_tie_*" [[$driver getInst] getName]]} { set used 1 }
    }
  }
  if {!$used} {
    dict lappend free $master $inst
  }
}
foreach master [lsort [dict keys $free]] {
  puts "metal: [llength [dict get $free $master]] free spares of $master"
}

# a free spare of a master, the nearest to a place
proc take_spare {master point} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $master] {
    set gap [distance [center $inst] $point]
    if {$best eq "" || $gap < $best_distance || ($gap == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "metal: no free spare of $master"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

# connections
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held [lmap object [list $old $net] {
    expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
  }]
  foreach object $held { $object setDoNotTouch 0 }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# The driver of an existing net moves onto a new net, so that a spare can
# stand between it and the loads, which keep the old net.
proc split_driver {name} {
  set net [find_net $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "metal: net $name has no driving cell"
  }
  set inst [$driver getInst]
  set upstream [new_net metal_${name}_driver]
  connect $inst [[$driver getMTerm] getName] $upstream
  return [list $upstream [center $inst]]
}

# patch
# Each entry: role, master, the cell whose place picks the spare, and the
# input pins with what they take. A source is an existing net (net:), the
# output of an earlier role (role:), or the driver of a split net (split:).
# A role's output drives the loads of the net named in its last field, or a
# new net.
set record_write _014657_
set clear_n _074575_
set end_select _073172_
set write_bit27 _088762_
set write_bit32 _073204_
set residual u_triangulator.out_record
set patch [list \
  [list residual_a sg13g2_nand2_1 "$residual\[73\]\$_DFF_P_" [list A net:$residual\[73\] B net:$residual\[74\]] {}] \
  [list residual_b sg13g2_nand2_1 "$residual\[75\]\$_DFF_P_" [list A net:$residual\[75\] B net:$residual\[76\]] {}] \
  [list residual_c sg13g2_nand2_1 "$residual\[77\]\$_DFF_P_" [list A net:$residual\[77\] B net:$residual\[78\]] {}] \
  [list residual_d sg13g2_nand2_1 "$residual\[79\]\$_DFF_P_" [list A net:$residual\[79\] B net:$residual\[80\]] {}] \
  [list residual_e sg13g2_nand2_1 "$residual\[81\]\$_DFF_P_" [list A net:$residual\[81\] B net:$residual\[82\]] {}] \
  [list residual_f sg13g2_nand2_1 "$residual\[83\]\$_DFF_P_" [list A net:$residual\[83\] B net:$record_write] {}] \
  [list residual_ab sg13g2_nor2_1 "$residual\[75\]\$_DFF_P_" {A role:residual_a B role:residual_b} {}] \
  [list residual_cd sg13g2_nor2_1 "$residual\[79\]\$_DFF_P_" {A role:residual_c B role:residual_d} {}] \
  [list residual_ef sg13g2_nor2_1 "$residual\[81\]\$_DFF_P_" {A role:residual_e B role:residual_f} {}] \
  [list residual_low sg13g2_nor2_1 "$residual\[72\]\$_DFF_P_" [list A net:$residual\[72\] B net:u_triangulator.out_end] {}] \
  [list residual_high sg13g2_nand2_1 "$residual\[77\]\$_DFF_P_" {A role:residual_ab B role:residual_cd} {}] \
  [list residual_rest sg13g2_nand2_1 "$residual\[81\]\$_DFF_P_" {A role:residual_ef B role:residual_low} {}] \
  [list saturated_point sg13g2_nor2_1 "u_egress.discarded\$_DFFE_PP_" {A role:residual_high B role:residual_rest} {}] \
  [list saturated_hold sg13g2_o21ai_1 "u_egress.discarded\$_DFFE_PP_" [list A1 role:saturated A2 role:saturated_point B1 net:$clear_n] {}] \
  [list saturated_next sg13g2_inv_1 "u_egress.discarded\$_DFFE_PP_" {A role:saturated_hold} {}] \
  [list saturated_scan sg13g2_mux2_1 "u_egress.discarded\$_DFFE_PP_" {A0 role:saturated_next S scan_enable A1 scan_input} {}] \
  [list saturated sg13g2_dfrbpq_1 "u_egress.discarded\$_DFFE_PP_" {D role:saturated_scan CLK clock_leaf} {}] \
  [list saturated_delay sg13g2_buf_2 "u_egress.discarded\$_DFFE_PP_" {A role:saturated} {}] \
  [list saturated_shift sg13g2_buf_2 "u_egress.discarded\$_DFFE_PP_" {A role:saturated_delay} {}] \
  [list flag_bit sg13g2_a21oi_1 _205495_ [list A1 net:$end_select A2 role:saturated B1 split:$write_bit27] {}] \
  [list flag_bit_out sg13g2_inv_1 _205495_ {A role:flag_bit} $write_bit27] \
  [list revision_bit sg13g2_nor2_1 _189937_ [list A split:$write_bit32 B net:$end_select] {}] \
  [list revision_bit_out sg13g2_inv_1 _189937_ {A role:revision_bit} $write_bit32] \
]

# spares for every role
set spare [dict create]
set role_net [dict create]
foreach entry $patch {
  lassign $entry role master near pins takes
  set inst [take_spare $master [center [find_inst $near]]]
  dict set spare $role $inst
  if {$takes eq ""} {
    dict set role_net $role [new_net metal_$role]
  }
}

# the flag's clock leaf
# An ungated clk_core leaf keeps the flag clocked in reset and on every
# record and end record written. Only leaves of flops alone with room under
# the fanout limit of 8 are taken, and only those whose flops' arrival at
# the slow corner lies METAL_CLOCK_MARGIN inside the spread of every flop's
# arrival, so that the flag widens no skew. Of those, the nearest is taken.
read_extraction start
proc arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || $value <= 0.0 || $value > 1e6} {
    error "metal: no clock arrival at [[$iterm getInst] getName]"
  }
  return $value
}
set flag [dict get $spare saturated]
set tree {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [signal_pins $inst Output]
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [llength $outputs] == 1
              && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend pending [[lindex $outputs 0] getNet]
    }
  }
}
set leaves {}
set earliest 1e9
set latest -1e9
foreach net $tree {
  set sinks {}
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} {
      set flops_only 0
      continue
    }
    if {[string match "${prefix}*" [$inst getName]]} continue
    set at [arrival $iterm]
    set earliest [expr {min($earliest, $at)}]
    set latest [expr {max($latest, $at)}]
    lappend sinks [list $at [center $inst]]
  }
  if {$flops_only && [llength $sinks] && [string match $::env(METAL_CLOCK_LEAVES) [$net getName]]
      && [llength $sinks] < $::env(METAL_CLOCK_FANOUT)} {
    lappend leaves [list $net $sinks]
  }
}
set margin $::env(METAL_CLOCK_MARGIN)
set leaf ""
set leaf_distance 0
foreach candidate $leaves {
  lassign $candidate net sinks
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
  if {$mean < $earliest + $margin || $mean > $latest - $margin} continue
  set gap [tcl::mathfunc::min {*}[lmap sink $sinks { distance [center $flag] [lindex $sink 1] }]]
  if {$leaf eq "" || $gap < $leaf_distance} {
    set leaf $net
    set leaf_distance $gap
    set leaf_arrival $mean
  }
}
if {$leaf eq ""} {
  error "metal: no leaf of flops matching $::env(METAL_CLOCK_LEAVES) below $::env(METAL_CLOCK_FANOUT) sinks inside the spread"
}
puts [format "metal: flag clocked from %s, %d pins before, flops there at %.3f ns, every flop from %.3f to %.3f ns" \
  [$leaf getName] [llength [$leaf getITerms]] $leaf_arrival $earliest $latest]

# chains of the stitch step
set chain_length [dict create]
set chain_clock [dict create]
set stitch [open $::env(METAL_STITCH_REPORT)]
set stitch_lines [split [string trimright [read $stitch]] "\n"]
close $stitch
foreach line $stitch_lines {
  if {[regexp {^stitch: chain (\d+) on (\w+), (\d+) flops$} $line -> chain clock length]} {
    dict set chain_length $chain $length
    dict set chain_clock $chain $clock
  }
}
set shortest [tcl::mathfunc::min {*}[dict values [dict filter $chain_length script {chain length} {
  expr {[dict get $chain_clock $chain] eq "clk_core"}
}]]]

# chain of a scan flop, traced back through buffers, delay cells and
# inverters and the flops ahead of it to its scan_in port
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    } else {
      return [list cell $inst]
    }
  }
  return [list none ""]
}

proc chain_of {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind source
    if {$kind eq "port"} {
      if {[regexp "^$::env(SCAN_IN_PORT)\\\[(\\d+)\\\]$" $source -> chain]} {
        return $chain
      }
      return ""
    }
    if {$kind ne "flop"} {
      return ""
    }
    set inst $source
  }
  return ""
}

# The flag joins the nearest scan flop of a shortest clk_core chain, ahead
# of it: the mux takes that flop's scan input, and the flop takes the flag
# through two spare buffers. That flop sits behind a clock gate and is
# clocked up to 0.25 ns after the flag, which left 0.03 ns of hold at the
# fast corner with a direct wire.
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lappend candidates [list [distance [center $flag] [center $inst]] $inst]
}
set next ""
foreach candidate [lsort -integer -index 0 $candidates] {
  set inst [lindex $candidate 1]
  set chain [chain_of $inst]
  if {$chain ne "" && [dict get $chain_clock $chain] eq "clk_core" && [dict get $chain_length $chain] == $shortest} {
    set next $inst
    break
  }
}
if {$next eq ""} {
  error "metal: no flop of a clk_core chain of $shortest flops"
}
set scan_input [[$next findITerm SCD] getNet]
set scan_enable [[$next findITerm SCE] getNet]
puts "metal: flag ahead of [$next getName] on chain $chain ($shortest flops), scan input [$scan_input getName], scan enable [$scan_enable getName]"

# edits
# Spares are dont_touch so that no repair takes them; the patch lifts that
# for its own cells while it connects them, and sets it again.
global_route -start_incremental
dict for {role inst} $spare {
  $inst setDoNotTouch 0
}

foreach entry $patch {
  lassign $entry role master near pins takes
  set inst [dict get $spare $role]
  foreach {pin source} $pins {
    switch -glob -- $source {
      net:* { set net [find_net [string range $source 4 end]] }
      role:* { set net [dict get $role_net [string range $source 5 end]] }
      split:* {
        set name [string range $source 6 end]
        lassign [split_driver $name] net
        dict set role_net split:$name $net
      }
      scan_enable { set net $scan_enable }
      scan_input { set net $scan_input }
      clock_leaf { set net $leaf }
      default { error "metal: unknown source $source" }
    }
    connect $inst $pin $net
  }
  set driver [lindex [signal_pins $inst Output] 0]
  if {$takes ne ""} {
    set net [find_net $takes]
    dict set role_net $role $net
  } else {
    set net [dict get $role_net $role]
  }
  connect $inst [[$driver getMTerm] getName] $net
}
connect $next SCD [dict get $role_net saturated_shift]
dict for {role inst} $spare {
  $inst setDoNotTouch 1
}

set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "metal: [llength $patch] spares connected, $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
file delete -force $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# checks
check_antennas
if {![file exists $reports/drc.rpt]} {
  error "metal: the router wrote no violation report"
}
set report [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "metal: $violations router DRC violations"

# spares used
set used [open $reports/spares_used.tsv w]
puts $used "role\tinstance\tcell\tx_um\ty_um\tconnections"
foreach entry $patch {
  set role [lindex $entry 0]
  set inst [dict get $spare $role]
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
  }]
  puts $used [join [list $role [$inst getName] [[$inst getMaster] getName] {*}[microns [$inst getLocation]] [join $pins " "]] "\t"]
}
close $used

# chain lengths after the change
set chains [open $reports/scan_chains.txt w]
foreach line $stitch_lines {
  if {[regexp {^stitch: chain (\d+) on (\w+), (\d+) flops$} $line -> number clock length] && $number == $chain} {
    set line "stitch: chain $number on $clock, [expr {$length + 1}] flops"
  }
  puts $chains $line
}
close $chains

# timing on the extracted routes
read_extraction metal
file delete -force $reports/timing.txt
foreach corner $corners {
  foreach side {max min} {
    puts [format "metal: %s %s worst %.3f ns" $corner $side [worst_slack -scene $corner -$side]]
  }
}
set flag_name [[dict get $spare saturated] getName]
foreach side {max min} {
  report_checks -path_delay $side -through [get_pins $flag_name/Q] -group_path_count 3 -digits 3 \
    -format full_clock_expanded >> $reports/timing.txt
  report_checks -path_delay $side -to [get_pins $flag_name/D] -group_path_count 3 -digits 3 \
    -format full_clock_expanded >> $reports/timing.txt
}
report_checks -path_delay min -group_path_count 5 -digits 3 -format full_clock_expanded >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

write_db $::env(LAYOUT_OUTPUT)
write_def $output.def
write_verilog $output.v
puts "metal: written"
