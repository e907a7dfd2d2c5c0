# clk_core
create_clock -name clk_core -period 6.25 [get_ports clk_core]
set_clock_uncertainty -setup 0.19 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_peak
create_clock -name clk_peak -period 10.0 [get_ports clk_peak]
set_clock_uncertainty -setup 0.30 [get_clocks clk_peak]
set_clock_uncertainty -hold 0.05 [get_clocks clk_peak]

# test controls
# scan_en is low in functional mode, so every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. constraints tce_shared.sdc]

# asynchronous resets
# rst_core_n and rst_peak_n are asynchronous at the pins and reach only the
# first stages of synchronizers, so they have a bound and no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_core_n rst_peak_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_peak_n}]

source /opt/signoff/sdc.tcl

# peak streams, revised budget
set peak [at_mean_arrival clk_peak]
set peak_inputs [get_ports {cam_*_tdata* cam_*_tuser* cam_*_tlast cam_*_tvalid}]
set_input_delay {*}$peak -max 5.0 $peak_inputs
set_input_delay {*}$peak -min 0.0 $peak_inputs
set_output_delay {*}$peak -max 5.0 [get_ports cam_*_tready]
set_output_delay {*}$peak -min 0.0 [get_ports cam_*_tready]

# point stream, revised budget
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.0 [get_ports pt_tready]
set_input_delay {*}$core -min 0.0 [get_ports pt_tready]
set_output_delay {*}$core -max 3.0 [get_ports {pt_tdata* pt_tlast pt_tvalid}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_tdata* pt_tlast pt_tvalid}]

# scan ports
# The scan ports carry no functional data and have no budget in this mode, so
# they get the bound of an asynchronous pin and no hold check. scan_en already
# steers every flop to its D input, which timing does not follow through the
# scan flop, and nothing samples scan_out outside shift.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 6.25 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
