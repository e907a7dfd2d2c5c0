set block [ord::get_db_block]

# scan flops and their clocks
# A flop's clock is the port found by going back from CLK through clock
# gates (their CLK pin) and buffers or inverters (their only input).
proc driving_port {net} {
  set start [$net getName]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "stitch: clock net $start has no driver"
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [signal_pins $inst Input]
      if {[llength $inputs] != 1} {
        error "stitch: clock net $start passes [$inst getName], which has [llength $inputs] inputs"
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  error "stitch: clock net $start is deeper than $depth cells"
}

proc q_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan"]
    $q connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $clock_of $name]} {
    dict set clock_of $name [driving_port $net]
  }
  dict lappend domains [dict get $clock_of $name] $inst
}

# synchronizer first stages
# Only the synchronizers (tce_sync, tce_reset_sync) name a register stage1,
# so the name alone marks a first stage. It may sit inside a chain but never
# at its end, because the scan output would then time a path from a
# metastable flop.
proc first_stage {flop} {
  regexp "\[./\]$::env(SYNC_FIRST_STAGE)(\\W|_reg|\$)" [$flop getName]
}

# chains by location
# Each clock's flops are cut into vertical strips of equal count, one chain a
# strip. A chain runs north through the west half of its strip and back south
# through the east half, so that both ends lie near the pins.
set chain 0
set chains {}
set first_stages 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "stitch: no scan flop runs on $clock"
  }
  set flops [lmap inst [dict get $domains $clock] { list {*}[centre $inst] $inst }]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set from [expr {$strip * $total / $count}]
    set to [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $from $to]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [lmap item [concat $north $south] { lindex $item 2 }]

    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_stage [lindex $order $last]]} {
      incr last -1
      incr first_stages
    }
    if {$last < 0} {
      error "stitch: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains $chain $clock $order
    incr chain
  }
  dict unset domains $clock
}
if {[dict size $domains]} {
  error "stitch: scan flops on [dict keys $domains] have no chain"
}

# stitching
# The RTL ties each scan output low, through a buffer or straight from a tie
# cell. Such a buffer is kept and fed from the chain's last flop. A tie cell
# is cut off the port, removed if it then drives nothing, and replaced by a
# buffer.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc is_tie {inst} {
  expr {![llength [signal_pins $inst Input]] && [llength [signal_pins $inst Output]] == 1}
}

proc drop_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# true when the net carries a tie cell's constant, through buffers
proc tied {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
      return 1
    }
    set inputs [signal_pins $inst Input]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc drive_scan_out {chain source last} {
  set name "$::env(SCAN_OUT_PORT)\[$chain\]"
  set net [port_net $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [signal_pins $inst Input]
    if {[llength $inputs] == 1 && [tied [[lindex $inputs 0] getNet]]} {
      [lindex $inputs 0] disconnect
      [lindex $inputs 0] connect $source
      return
    }
    if {![is_tie $inst]} {
      error "stitch: $name is driven by [$inst getName], not by a constant"
    }
    $driver disconnect
    drop_if_unused $inst
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "$::env(SCAN_OUT_PORT)_buffer_$chain"]
  lassign [centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
}

foreach {chain clock order} $chains {
  set previous [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
  foreach flop $order {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [q_net $flop]
  }
  drive_scan_out $chain $previous [lindex $order end]
  puts "stitch: chain $chain on $clock, [llength $order] flops"
}
set found 0
foreach {chain clock order} $chains {
  foreach flop $order {
    incr found [first_stage $flop]
  }
}
puts "stitch: [expr {[llength $chains] / 3}] chains, $found synchronizer first stages, $first_stages of them moved off a chain end"
