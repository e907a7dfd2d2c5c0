foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# site and track grid
set site ""
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne ""} break
}
if {$site eq ""} {
  error "site $::env(PLACE_SITE) is in no library"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set pitch_x $::env(TRACK_PITCH_X)
set pitch_y $::env(TRACK_PITCH_Y)

# outline
# The core is a fixed number of rows and sites from the settings, so that a
# later netlist keeps the outline, rows, macro places and pins that the top's
# floorplan holds. Rows start on the row grid from the die corner, so the
# margin is rounded up to whole sites and rows.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-9) * $row_height}]
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set core_area [expr {$core_width * $core_height}]

puts "floorplan: cells [format %.0f $cell_area] um2, $macro_count macros [format %.0f $macro_area] um2"
puts "floorplan: margins [format %.2f $margin_x] x [format %.2f $margin_y] um, $rows rows of [format %.2f $row_height], $sites sites of [format %.2f $site_width]"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.0f $core_area] um2"
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, ratio [format %.4f [expr {$die_width / $die_height}]]"
puts "floorplan: starting utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
# Pitches follow the cells' own grid (0.48 across, 0.42 along a row) on every
# routing layer, not the layers' LEF pitches, to keep pin access on track.
foreach layer $::env(TRACK_LAYERS) {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1

write_db $::env(LAYOUT_OUTPUT)
