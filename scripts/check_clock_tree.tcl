set clock clk_core
set max_insertion 3.0
set max_skew 0.6

set input $::env(LAYOUT_INPUT)
if {![file isfile $input] || ![file readable $input]} {
  error "clock tree: cannot read $input"
}
read_db $input
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
set mode $::env(CLOCK_TREE_MODE)
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# parasitics
# A routed database is extracted, and the figures of record come from it.
# The cut layers get the technology LEF's resistance back first, since the
# database holds a tenth of it. The extraction's nominal capacitance is
# scaled to the slow corner (1.12, resistance unchanged, as sign-off's slow
# corner parasitics have it), and the timer reads the result from a SPEF.
# Before routing the wires are estimated from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source [file join [file dirname [info script]] lef_via_resistance.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal [file rootname $::env(CLOCK_TREE_SPEF)]_nominal.spef
  write_spef $nominal
  exec $::env(PYTHON) scripts/scale_spef.py $nominal $::env(CLOCK_TREE_SPEF) \
    --capacitance $::env(CLOCK_TREE_C_SCALE) --resistance $::env(CLOCK_TREE_R_SCALE)
  file delete $nominal
  read_spef $::env(CLOCK_TREE_SPEF)
  puts "info  parasitics extracted from the routed wires, capacitance times $::env(CLOCK_TREE_C_SCALE), resistance times $::env(CLOCK_TREE_R_SCALE)"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  puts "info  parasitics estimated from placement, the design has no routed wires"
}

# sinks
# The network is traced from the port through buffers and inverters. A clock
# gate's clock pin is a branch point, and the trace goes on behind GCLK. The
# sinks that launch and capture data are the clock pins of flops and SRAMs,
# and skew is taken over them. Every other cell that the clock reaches must be
# a buffer, an inverter or a clock gate, or the check fails.
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock tree: no port $clock in $input"
}
set pending [list [$port getNet]]
set sinks [dict create flop {} macro {} gate {}]
set buffers 0
set diodes 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outputs [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }]
    if {[$master isBlock]} {
      dict lappend sinks macro $iterm
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "clock tree: $clock reaches [$inst getName]/[[$iterm getMTerm] getName], not a gate's clock pin"
      }
      dict lappend sinks gate $iterm
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[$master isSequential]} {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        error "clock tree: $clock reaches the data pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      dict lappend sinks flop $iterm
    } elseif {[llength $outputs] == 1 && [llength [lmap in [$inst getITerms] { expr {[$in isInputSignal] ? $in : [continue]} }]] == 1} {
      incr buffers
      if {[[lindex $outputs 0] getNet] ne "NULL"} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } else {
      error "clock tree: $clock passes [$inst getName] ([$master getName]), which is neither a buffer nor a clock gate"
    }
  }
}
if {!$buffers} {
  error "clock tree: $clock reaches its sinks through no buffer, so $input holds no tree"
}
puts "info  $buffers buffers and inverters, [llength [dict get $sinks gate]] clock gates and $diodes antenna diodes in the $clock tree"

# arrivals at the slow corner
# Late arrivals of the rising edge, with the SDC's derates. Clock gates are
# printed for information only.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value <= 0.0 || $value > 1e6} {
    error "clock tree: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set latest -1e9
set earliest 1e9
foreach kind {flop macro gate} {
  set kind_latest -1e9
  set kind_earliest 1e9
  foreach iterm [dict get $sinks $kind] {
    set pin [sta::db_to_sta_pin $iterm]
    set at [arrival $pin]
    if {$at > $kind_latest} {
      set kind_latest $at
      set latest_pin($kind) [get_full_name $pin]
    }
    if {$at < $kind_earliest} {
      set kind_earliest $at
      set earliest_pin($kind) [get_full_name $pin]
    }
  }
  set count [llength [dict get $sinks $kind]]
  if {!$count} {
    error "clock tree: $clock reaches no $kind"
  }
  puts [format "info  %-5s %6d pins, arrival %.3f to %.3f ns (%s to %s)" $kind $count \
    $kind_earliest $kind_latest $earliest_pin($kind) $latest_pin($kind)]
  if {$kind ne "gate"} {
    set latest [expr {max($latest, $kind_latest)}]
    set earliest [expr {min($earliest, $kind_earliest)}]
  }
}

# sram clock leads
# Each SRAM's clock pin against the mean arrival at the flops that capture
# its outputs.
foreach iterm [dict get $sinks macro] {
  set macro [$iterm getInst]
  set captures {}
  foreach out [$macro getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend captures [arrival [sta::db_to_sta_pin [[$load getInst] findITerm CLK]]]
      }
    }
  }
  if {![llength $captures]} {
    error "clock tree: no capture flop found for [$macro getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  set at [arrival [sta::db_to_sta_pin $iterm]]
  puts [format "info  sram %-40s clock %.3f ns, %.3f ns ahead of its %d capture flops" \
    [$macro getName] $at [expr {$mean - $at}] [llength $captures]]
}

# clock-gating checks
# The enable of every integrated clock gate is timed against the gate's own
# clock pin by the setup and hold arcs of its Liberty cell.
set gate_pins {}
foreach iterm [dict get $sinks gate] {
  lappend gate_pins [get_full_name [sta::db_to_sta_pin [[$iterm getInst] findITerm GATE]]]
}
set gate_pins [get_pins $gate_pins]
set gating {}
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -to $gate_pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "clock tree: no $kind check found on the clock gates' enables in $mode mode"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "info  clock gating %-5s worst slack %.3f ns at %s" $kind $slack $endpoint]
  lappend gating [list $kind $slack]
}

proc judge {ok text} {
  if {$ok} {
    puts "ok   $text"
    incr ::passed
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}
set passed 0
set failed 0
judge [expr {$latest <= $max_insertion}] \
  [format "%s insertion delay %.3f ns, limit %.1f ns" $clock $latest $max_insertion]
judge [expr {$latest - $earliest <= $max_skew}] \
  [format "%s skew %.3f ns over flop and SRAM clock pins, limit %.1f ns" $clock [expr {$latest - $earliest}] $max_skew]
foreach item $gating {
  lassign $item kind slack
  judge [expr {$slack >= 0.0}] [format "clock gating %s %s slack %.3f ns" $mode $kind $slack]
}
puts "$passed passed, $failed failed: clock tree check in $mode mode"
if {$failed} {
  error "clock tree: $failed of [expr {$passed + $failed}] checks failed"
}
