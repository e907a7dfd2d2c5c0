# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.19 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_peak
create_clock -name clk_peak -period 40.0 [get_ports clk_peak]
set_clock_uncertainty -setup 0.30 [get_clocks clk_peak]
set_clock_uncertainty -hold 0.05 [get_clocks clk_peak]

# test controls
# scan_en is high in shift mode, so every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in shift mode, which opens the clock gates and hands the
# reset pins straight to the flops
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tce_shared.sdc]

source /opt/signoff/sdc.tcl

# tester timing, 40% of the period on every port
set peak [at_mean_arrival clk_peak]
set core [at_mean_arrival clk_core]
set scan_core_in {}
set scan_core_out {}
set scan_peak_in {}
set scan_peak_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  set side [expr {$chain < 14 ? "core" : "peak"}]
  lappend scan_${side}_in "scan_in\[$chain\]"
  lappend scan_${side}_out "scan_out\[$chain\]"
}

# peak side
set peak_inputs [get_ports [concat {cam_*_tdata* cam_*_tuser* cam_*_tlast cam_*_tvalid rst_peak_n} $scan_peak_in]]
set peak_outputs [get_ports [concat {cam_*_tready} $scan_peak_out]]
set_input_delay {*}$peak -max 16.0 $peak_inputs
set_input_delay {*}$peak -min 0.0 $peak_inputs
set_output_delay {*}$peak -max 16.0 $peak_outputs
set_output_delay {*}$peak -min 0.0 $peak_outputs

# core side
set core_inputs [get_ports [concat {pt_tready rst_core_n} $scan_core_in]]
set core_outputs [get_ports [concat {pt_tdata* pt_tlast pt_tvalid} $scan_core_out]]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
