source [file join [file dirname [info script]] open.tcl]
set reports $::env(LAYOUT_REPORTS)
set started [clock seconds]

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

# point output flops
# The flops behind the point output pins are held at the east end of their
# pin group, beside the free slots of the east quarter, so that a later move
# of these pins into that quarter finds them within reach.
set block [ord::get_db_block]
set flops {}
set group_end 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match "$::env(ECO_PORT_GROUP)*" [$bterm getName]]} continue
  set group_end [expr {max($group_end, [[$bterm getBBox] xMax])}]
  set net [$bterm getNet]
  set inst ""
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} break
    set net [[lindex [signal_pins $inst Input] 0] getNet]
  }
  if {$inst eq "" || [$inst findITerm CLK] eq "NULL"} {
    error "place: no flop drives [$bterm getName]"
  }
  lappend flops $inst
}
lassign $::env(ECO_FLOP_REGION) width height
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block eco_port_flops]
odb::dbBox_create $region [expr {$group_end - int($width * $dbu / 2)}] [$core yMin] \
  [expr {$group_end + int($width * $dbu / 2)}] [expr {[$core yMin] + int($height * $dbu)}]
$region setRegionType INCLUSIVE
foreach flop [lsort -unique $flops] {
  $region addInst $flop
}
puts "place: [llength [lsort -unique $flops]] point output flops held within $width x $height um at [expr {double($group_end) / $dbu}] um"

# sram read captures
# A capture flop is one whose D is driven straight from a macro output pin.
# Each is fixed in the first free row outside the halo, as near its pin's x
# as the rows allow, and its input net is kept from repair, so that nothing
# but a short wire lies between the read and the register.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[lindex $rows 0] getSpacing]
set row_x0 [$core xMin]
set row_y0 [$core yMin]
set row_orient [dict create]
foreach row $rows {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set capture_rows $::env(CAPTURE_ROWS)

set captures 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] {
      expr {$load ne $iterm && [$load isInputSignal] ? $load : [continue]}
    }]
    if {![llength $loads]} continue
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      error "place: [$macro getName]/[[$iterm getMTerm] getName] does not drive exactly one flop D pin"
    }
    set pin_box [$iterm getBBox]
    lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin] [$loads getInst] $net]
  }
  if {![llength $pins]} continue

  # rows on the pin side, nearest first
  set pin_y [lindex $pins 0 1]
  set row_list {}
  for {set k 0} {$k < $capture_rows} {incr k} {
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {$row_y0 + (([$box yMin] - $halo - $row_y0) / $row_height - 1 - $k) * $row_height}]
    } else {
      set y [expr {$row_y0 + (([$box yMax] + $halo - $row_y0 + $row_height - 1) / $row_height + $k) * $row_height}]
    }
    if {![dict exists $row_orient $y]} {
      error "place: no row at [expr {double($y) / $dbu}] um beside [$macro getName]"
    }
    lappend row_list $y
  }

  set row_end [lrepeat $capture_rows -1]
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x pin_y flop net
    set width [[$flop getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    set row -1
    for {set k 0} {$k < $capture_rows} {incr k} {
      if {$x >= [lindex $row_end $k]} {
        set row $k
        break
      }
    }
    if {$row < 0} {
      error "place: no room for the capture flop of [$macro getName] at [expr {double($pin_x) / $dbu}] um"
    }
    set y [lindex $row_list $row]
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    $net setDoNotTouch 1
    lset row_end $row [expr {$x + $width}]
    incr captures
  }
}
puts "place: $captures sram read capture flops fixed beside their macro pins"

# tie cells
# Every constant-low load gets a tie cell of its own. Timing-driven global
# placement otherwise buffered the shared tie net, and the scan outputs, which
# the RTL ties low, ended up 17 cells behind their tie cell.
repair_tie_fanout $::env(TIE_LOW_PORT) -separation 1

# spare cells
# Their flops have no scan input, so no chain takes them.
source [file join [file dirname [info script]] spares.tcl]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
puts "place: global placement done after [elapsed] s"

# The legalizer treats a partial blockage as a hard one and would empty the
# channels and the spine, so the blockages are removed once global placement
# has spread the cells by them.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# scan chains
source [file join [file dirname [info script]] stitch.tcl]

# port buffers
# Every input and output port meets a buffer, and a port path then times the
# same whatever logic lies behind the port.
buffer_ports

# repair and legalization
estimate_parasitics -placement
repair_design

# Setup repair keeps the netlist's logic and pin order. Rebuilt cones gained
# nothing here and make the equivalence proof of the placed netlist slower.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose
global_connect
puts "place: repair and legalization done after [elapsed] s"

# scan enable tree
set enable_loads 0
set enable_buffers 0
set pending [list [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enable_loads
    } elseif {[llength [signal_pins $inst Output]] == 1} {
      incr enable_buffers
      lappend pending [[lindex [signal_pins $inst Output] 0] getNet]
    }
  }
}
puts "place: $::env(SCAN_ENABLE_PORT) reaches $enable_loads scan flops through $enable_buffers buffers"

# timing at the slow corner
# The SDC carries the uncertainties and the 5% derates, and the clocks are
# still ideal.
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def
puts "place: written after [elapsed] s"

# congestion
# A global route of the placed design, not kept, shows whether the channel
# mouths and the spine have room.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
puts "place: global route done after [elapsed] s"
