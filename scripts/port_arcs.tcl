set model [expr {[info exists ::env(PORT_ARCS_MODEL)] && $::env(PORT_ARCS_MODEL) ne ""}]

# cell and SRAM views of the corner, slow unless PORT_ARCS_CORNER names another
set corner slow
if {[info exists ::env(PORT_ARCS_CORNER)] && $::env(PORT_ARCS_CORNER) ne ""} {
  set corner $::env(PORT_ARCS_CORNER)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
if {$model} {
  read_liberty $::env(PORT_ARCS_MODEL)
  read_verilog $::env(PORT_ARCS_WRAPPER)
  link_design $::env(PORT_ARCS_TOP)
} else {
  read_db $::env(LAYOUT_INPUT)
  read_spef $::env(PORT_ARCS_SPEF)
}

# the revision's constraints, then no budget at the ports
# Every data port is timed against its own clock at the block's pins, with no
# delay outside and no clock uncertainty, so that each figure is what a
# Liberty arc of the block stands for.
set ::clock_tree_built 1
read_sdc $::env(PORT_ARCS_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The SDC's derates act on the model's delay arcs as a top's would, and
# PORT_ARCS_UNDERATED=1 times the model without them.
if {$model && [info exists ::env(PORT_ARCS_UNDERATED)] && $::env(PORT_ARCS_UNDERATED)} {
  unset_timing_derate
}

set streams {
  clk_peak {cam_*_tdata* cam_*_tuser* cam_*_tlast cam_*_tvalid} {cam_*_tready}
  clk_core {pt_tready} {pt_tdata* pt_tlast pt_tvalid}
}
foreach {clock inputs outputs} $streams {
  set inputs [get_ports $inputs]
  set outputs [get_ports $outputs]
  unset_input_delay -clock [get_clocks $clock] $inputs
  unset_output_delay -clock [get_clocks $clock] $outputs
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
}

# worst path of one port on one side, and a time of it in ns
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc worst {side direction port} {
  set ends [sta::find_timing_paths $direction $port -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  return [lindex $ends 0]
}

set out [open $::env(PORT_ARCS_OUT) w]
foreach {clock inputs outputs} $streams {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $inputs] {
    set name [get_full_name $port]
    set late [worst max -from $port]
    set early [worst min -from $port]
    if {$late ne ""} {
      puts $out "$name\t$clock\tsetup\t[ns [expr {$period * 1e-9 - [$late slack]}]]"
    }
    if {$early ne ""} {
      puts $out "$name\t$clock\thold\t[ns [expr {-[$early slack]}]]"
    }
  }
  foreach port [get_ports $outputs] {
    set name [get_full_name $port]
    set late [worst max -to $port]
    set early [worst min -to $port]
    if {$late ne ""} {
      puts $out "$name\t$clock\tlatest output\t[ns [expr {$period * 1e-9 - [$late slack]}]]"
    }
    if {$early ne ""} {
      puts $out "$name\t$clock\tearliest output\t[ns [$early slack]]"
    }
  }
}
close $out
puts "port_arcs: written to $::env(PORT_ARCS_OUT)"
