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
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sinks
# The network is traced from the port through buffers and inverters. Clock
# gates are sinks and are traced on behind GCLK. Every other cell that the
# clock reaches must be a flop or a macro, or the check fails.
set block [ord::get_db_block]
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock tree: no port $clock in $input"
}
set pending [list [$port getNet]]
set sinks [dict create flop {} gate {} macro {}]
set buffers 0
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
    } else {
      error "clock tree: $clock passes [$inst getName] ([$master getName]), which is neither a buffer nor a clock gate"
    }
  }
}
if {!$buffers} {
  error "clock tree: $clock reaches its sinks through no buffer, so $input holds no tree"
}

# arrivals at the slow corner
# Late arrivals of the rising edge, with the SDC's derates, for every sink.
set latest -1e9
set earliest 1e9
set passed 0
set failed 0
foreach kind {flop gate macro} {
  set kind_latest -1e9
  set kind_earliest 1e9
  foreach iterm [dict get $sinks $kind] {
    set pin [sta::db_to_sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6} {
      error "clock tree: no clock arrival at [get_full_name $pin]"
    }
    if {$arrival > $kind_latest} {
      set kind_latest $arrival
      set latest_pin($kind) [get_full_name $pin]
    }
    if {$arrival < $kind_earliest} {
      set kind_earliest $arrival
      set earliest_pin($kind) [get_full_name $pin]
    }
  }
  set count [llength [dict get $sinks $kind]]
  if {!$count} {
    error "clock tree: $clock reaches no $kind"
  }
  puts [format "info %-5s %6d sinks, arrival %.3f to %.3f ns (%s to %s)" $kind $count \
    $kind_earliest $kind_latest $earliest_pin($kind) $latest_pin($kind)]
  set latest [expr {max($latest, $kind_latest)}]
  set earliest [expr {min($earliest, $kind_earliest)}]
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
judge [expr {$latest <= $max_insertion}] [format "%s insertion delay %.3f ns, limit %.1f ns" $clock $latest $max_insertion]
judge [expr {$latest - $earliest <= $max_skew}] [format "%s skew %.3f ns over all sinks, limit %.1f ns" $clock [expr {$latest - $earliest}] $max_skew]
puts "$passed passed, $failed failed: clock tree check"
if {$failed} {
  error "clock tree: $failed of [expr {$passed + $failed}] checks failed"
}
