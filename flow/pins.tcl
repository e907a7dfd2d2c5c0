read_db $::env(LAYOUT_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_width [expr {$die_x1 - $die_x0}]
set layer $::env(IO_PIN_LAYER)
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
set track [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]

# ports by group
# Bits of a bus stay in ascending order, and buses in the order of the
# netlist's port list.
proc base_of {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}
proc bit_of {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set bases {}
foreach name $ports {
  set base [base_of $name]
  if {$base ni $bases} {
    lappend bases $base
  }
}
proc in_order {names} {
  lsort -command {apply {{a b} {
    set order [expr {[lsearch $::bases [base_of $a]] - [lsearch $::bases [base_of $b]]}]
    if {$order != 0} { return $order }
    expr {[bit_of $a] - [bit_of $b]}
  }}} $names
}

set stream {}
set grouped {}
foreach prefix $::env(IO_STREAM_GROUPS) {
  set group [in_order [lsearch -all -inline -glob $ports ${prefix}*]]
  if {![llength $group]} {
    error "pins: no port starts with $prefix"
  }
  puts "pins: [llength $group] ports in group $prefix"
  lappend stream {*}$group
  lappend grouped {*}$group
}
set east {}
foreach base $::env(IO_EAST_PORTS) {
  set group [in_order [lmap name $ports { expr {[base_of $name] eq $base ? $name : [continue]} }]]
  if {![llength $group]} {
    error "pins: no port $base"
  }
  lappend east {*}$group
  lappend grouped {*}$group
}
set loose [lmap name $ports { expr {$name in $grouped ? [continue] : $name} }]
if {[llength $loose]} {
  error "pins: ports in no group: $loose"
}
if {[llength [lsort -unique $grouped]] != [llength $grouped]} {
  error "pins: a port is in two groups"
}

# scan ports in pairs, each chain's input beside its output
set pairs {}
foreach name $east {
  if {[base_of $name] eq $::env(SCAN_OUT_PORT)} continue
  lappend pairs $name
  if {[base_of $name] eq $::env(SCAN_IN_PORT)} {
    lappend pairs "$::env(SCAN_OUT_PORT)\[[bit_of $name]\]"
  }
}
set east $pairs

# places
# Stream pins spread over the west three quarters at a whole number of
# tracks. The east quarter is cut into slots of IO_SLOT_PITCH, its own pins
# take the eastern slots, and the western ones stay free for a later move of
# the point output.
set corner $::env(IO_CORNER_SPACE)
set quarter [expr {$die_x0 + 0.75 * $die_width}]
set pitch [expr {floor(($quarter - $die_x0 - $corner) / [llength $stream] / $track) * $track}]
set x [expr {$die_x0 + ceil(($corner + $pitch / 2.0) / $track) * $track}]
foreach name $stream {
  place_pin -pin_name $name -layer $layer -location [list $x $die_y0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
if {$x - $pitch >= $quarter} {
  error "pins: the stream pins run into the east quarter"
}
puts "pins: [llength $stream] stream pins at [format %.2f $pitch] um from the west corner"

set slot $::env(IO_SLOT_PITCH)
set first_slot [expr {ceil(($quarter - $die_x0 + $slot / 2.0) / $track) * $track + $die_x0}]
set slots [expr {int(floor(($die_x1 - $corner - $first_slot) / $slot)) + 1}]
set free [expr {$slots - [llength $east]}]
if {$free < $::env(IO_FREE_SLOTS)} {
  error "pins: the east quarter has $slots slots, [llength $east] pins and $free free, $::env(IO_FREE_SLOTS) wanted"
}
set x [expr {$first_slot + $free * $slot}]
foreach name $east {
  place_pin -pin_name $name -layer $layer -location [list $x $die_y0] -force_to_die_boundary
  set x [expr {$x + $slot}]
}
puts "pins: east quarter from [format %.2f $quarter] um, $slots slots of $slot um, [llength $east] pins, $free free"

write_db $::env(LAYOUT_OUTPUT)
