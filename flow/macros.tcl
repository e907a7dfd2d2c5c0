read_db $::env(LAYOUT_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc dbu {microns} {
  expr {int(round($microns * $::dbu))}
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Lowers a position to the site grid, which also puts it on the
# manufacturing grid.
proc on_sites {value} {
  expr {($value / $::site_width) * $::site_width}
}

# macros by query
# A macro is found by its master and the wrapper instance above it, with the
# hierarchy written as '.' (flat netlist) or '/' (linked hierarchy).
proc macros_of {master under} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {![regexp {[./]u_macro$} $name]} continue
    if {[regexp "(^|\[./\])[string map {. \\.} $under](\[./\]|\$)" $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc one_macro {master under} {
  set found [macros_of $master $under]
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master under $under, expected 1: [lmap inst $found {$inst getName}]"
  }
  return [lindex $found 0]
}

set all_macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
if {[llength $all_macros] != 13} {
  error "macros: the netlist holds [llength $all_macros] macros, the floorplan has places for 13"
}

set delays {}
foreach name $::env(DELAY_INSTANCES) {
  lappend delays [one_macro $::env(DELAY_MACRO) $name]
}
set grids {}
foreach name $::env(GRID_INSTANCES) {
  lappend grids [one_macro $::env(GRID_MACRO) $name]
}

# window banks
set window [macros_of $::env(WINDOW_MACRO) $::env(WINDOW_INSTANCE)]
if {[llength $window] != 8} {
  error "macros: [llength $window] window macros under $::env(WINDOW_INSTANCE), expected 8"
}
foreach inst $window {
  set name [$inst getName]
  if {![regexp $::env(WINDOW_BANK_REGEX) $name -> bank]} {
    error "macros: no bank number in $name"
  }
  set high [regexp $::env(WINDOW_HIGH_REGEX) $name]
  set low [regexp $::env(WINDOW_LOW_REGEX) $name]
  if {$high == $low} {
    error "macros: $name is not exactly one of high and low"
  }
  set half [expr {$high ? "high" : "low"}]
  if {[info exists bank_macro($bank,$half)]} {
    error "macros: bank $bank has two $half macros"
  }
  set bank_macro($bank,$half) $inst
}
foreach bank {0 1 2 3} {
  foreach half {high low} {
    if {![info exists bank_macro($bank,$half)]} {
      error "macros: bank $bank has no $half macro"
    }
  }
}

# sizes
proc size_of {inst} {
  set master [$inst getMaster]
  list [$master getWidth] [$master getHeight]
}
lassign [size_of $bank_macro(0,high)] window_width window_height
lassign [size_of [lindex $delays 0]] delay_width delay_height
lassign [size_of [lindex $grids 0]] grid_width grid_height
set halo [dbu $::env(MACRO_HALO)]
set spine [dbu $::env(WINDOW_SPINE)]
set channel [dbu $::env(WINDOW_CHANNEL)]
set bank_gap [dbu $::env(WINDOW_BANK_GAP)]
set strip_gap [dbu $::env(STRIP_GAP)]

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    error "macros: [$inst getName] landed at [$box xMin] [$box yMin] [$inst getOrient]"
  }
  lappend ::placed $inst
  odb::dbBox_create $inst $::halo $::halo $::halo $::halo
  puts "macros: [$inst getName] $orient at ([microns $x], [microns $y])"
}

set placed {}

# window
# Two columns beside the spine, centred on the core and flush with its north
# edge. Each bank is a high macro (R0, pins south) over its channel and a low
# macro (MX, pins north) under it, so that both face the channel.
set column_span [expr {2 * $window_width + $spine}]
if {$column_span > $core_x1 - $core_x0} {
  error "macros: the window needs [microns $column_span] um, the core is [microns [expr {$core_x1 - $core_x0}]] um wide"
}
set west_x [on_sites [expr {$core_x0 + ($core_x1 - $core_x0 - $column_span) / 2}]]
set east_x [expr {$west_x + $window_width + $spine}]
set columns [list $west_x {0 1} $east_x {2 3}]

foreach {x banks} $columns {
  set top $core_y1
  foreach bank [lreverse $banks] {
    set high_y [expr {$top - $window_height}]
    set low_y [expr {$high_y - $channel - $window_height}]
    place $bank_macro($bank,high) $x $high_y R0
    place $bank_macro($bank,low) $x $low_y MX
    set channel_box($bank) [list $x [expr {$low_y + $window_height}] [expr {$x + $window_width}] $high_y]
    set top [expr {$low_y - $bank_gap}]
  }
  set window_bottom [expr {$top + $bank_gap}]
}

# south strip
# Delay A, delay B and grid C in a row with their pins south, above the band
# that holds the receivers. Grids A and B sit on the delays, back to back with
# them and pins north. The strip stands off the west edge, because no wire
# crosses a macro north to south and a strip flush with the edge left the
# wires round delay A only the die margin.
set strip_y [expr {$core_y0 + int(ceil(double([dbu $::env(STRIP_BAND)]) / $row_height)) * $row_height}]
set x [on_sites [expr {$core_x0 + [dbu $::env(STRIP_WEST_GAP)]}]]
set gap_boxes {}
set strip [concat $delays [lindex $grids 2]]
foreach inst $strip {
  lassign [size_of $inst] width height
  place $inst $x $strip_y R0
  set strip_end [expr {$x + $width}]
  set x [on_sites [expr {$strip_end + $strip_gap + $site_width - 1}]]
}
if {$strip_end > $core_x1} {
  error "macros: the south strip ends at [microns $strip_end] um, beyond the core"
}
foreach left [lrange $strip 0 end-1] right [lrange $strip 1 end] {
  set height [expr {min([[$left getMaster] getHeight], [[$right getMaster] getHeight])}]
  lappend gap_boxes [list [[$left getBBox] xMax] $strip_y [[$right getBBox] xMin] [expr {$strip_y + $height}]]
}

# The grid stands STRIP_STACK_GAP above the delay, because the two macros'
# upright Metal4 supply pins would otherwise meet at the shared edge, VDD on
# VSS.
set stack_gap [dbu $::env(STRIP_STACK_GAP)]
foreach delay $delays grid [lrange $grids 0 1] {
  set x [on_sites [expr {[[$delay getBBox] xMin] + ($delay_width - $grid_width) / 2}]]
  place $grid $x [expr {$strip_y + $delay_height + $stack_gap}] MX
}

set strip_top [expr {$strip_y + $delay_height + $stack_gap + $grid_height}]
if {$strip_top + 2 * $halo > $window_bottom} {
  error "macros: the south strip reaches [microns $strip_top] um, into the window at [microns $window_bottom] um"
}
puts "macros: window [microns $column_span] um wide down to [microns $window_bottom] um, strip up to [microns $strip_top] um and east to [microns $strip_end] um"

# keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# partial blockages
# Channels, strip gaps and the spine keep room for their routes. None is
# hard, so nothing caps a channel mouth.
proc partial_blockage {box density} {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] \
    -max_density $density
  puts "macros: blockage at $density% over ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
}
# CHANNEL_DENSITY gives a cap for each bank in bank order, GAP_DENSITY one
# for each strip gap from the west.
if {[llength $::env(CHANNEL_DENSITY)] != 4 || [llength $::env(GAP_DENSITY)] != [llength $gap_boxes]} {
  error "macros: CHANNEL_DENSITY needs 4 caps and GAP_DENSITY [llength $gap_boxes]"
}
foreach bank {0 1 2 3} {
  partial_blockage $channel_box($bank) [lindex $::env(CHANNEL_DENSITY) $bank]
}
foreach box $gap_boxes density $::env(GAP_DENSITY) {
  partial_blockage $box $density
}
partial_blockage [list [expr {$west_x + $window_width}] $window_bottom $east_x $core_y1] $::env(SPINE_DENSITY)

foreach inst $all_macros {
  if {$inst ni $placed} {
    error "macros: [$inst getName] has no place in the floorplan"
  }
}

write_db $::env(LAYOUT_OUTPUT)
