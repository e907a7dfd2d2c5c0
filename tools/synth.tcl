set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set corner slow_1p08V_125C

set_thread_count $::env(SYNTH_THREADS)

# Views are those that sign-off times with: the flow platform's copy where it
# has one (cell Liberty and LEF, technology LEF, the 64x64 macro), else the
# kit's. The two differ in revision and timing tables.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc view {kind name kit_folder} {
  set copy $::platform/$kind/$name
  if {[file exists $copy]} { return $copy }
  return $::kit/$kit_folder/$kind/$name
}

# libraries, macros last
read_liberty [view lib sg13g2_stdcell_$corner.lib sg13g2_stdcell]
# the macros' timing is the kit's, since the platform's 64x64 copy gives
# A_DOUT a capacitance limit that reads as zero
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_lef [view lef sg13g2_tech.lef sg13g2_stdcell]
read_lef [view lef sg13g2_stdcell.lef sg13g2_stdcell]
foreach macro $::env(SYNTH_MACROS) {
  read_lef [view lef $macro.lef sg13g2_sram]
}

# cells left to later steps
# Scan flops are swapped in by the scan step, and delay cells belong to hold
# repair. The plain gating cell and sighold are not for this design.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers as written
# Every register of the RTL keeps its name and polarity, so that equivalence
# and the RTL comparison of sign-off pair registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Arrays are read as plain registers. The crossing queries of the constraints
# then see the FIFO storage, which an inferred memory would hide until it is
# mapped, and no register array falls under the memory limit.
read_rtl -arrays registers -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates and reset bypass multiplexers
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"
set bypasses [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *]
set_dont_touch $bypasses
puts "reset bypasses kept: [llength $bypasses]"

# inferred clock gates
# Register enables of eight bits or more become gating cells instead of a
# multiplexer at every flop. The cell's test enable is test_mode, so scan
# shift clocks every flop.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

# cell counts
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 registers 0 clock_gates 0 macros 0]
set areas [dict create cells 0.0 buffers 0.0 macros 0.0]
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
    dict set areas buffers [expr {[dict get $areas buffers] + $area}]
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {$master eq "sg13g2_slgcp_1"} {
    dict incr counts clock_gates
  } elseif {[dict exists $registers [get_full_name $cell]]} {
    dict incr counts registers
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set file [open $out/$top.counts w]
puts $file "figure\tvalue"
dict for {name value} $counts { puts $file "$name\t$value" }
puts $file "logic_cells\t$logic"
puts $file "cell_area_um2\t[format %.1f [dict get $areas cells]]"
puts $file "buffer_area_um2\t[format %.1f [dict get $areas buffers]]"
puts $file "macro_area_um2\t[format %.1f [dict get $areas macros]]"
puts $file "standard_area_um2\t[format %.1f [expr {[dict get $areas cells] - [dict get $areas macros]}]]"
close $file
