+define+FUNCTIONAL
rtl/tce_pkg.sv
rtl/tce.sv
rtl/tce_barrier.sv
rtl/tce_candidates.sv
rtl/tce_cdc_fifo.sv
rtl/tce_clock_gate.sv
rtl/tce_config.sv
rtl/tce_delay.sv
rtl/tce_egress.sv
rtl/tce_ingress.sv
rtl/tce_lane.sv
rtl/tce_rectify.sv
rtl/tce_reset_sync.sv
rtl/tce_resets.sv
rtl/tce_select.sv
rtl/tce_sram_dp_256x32.sv
rtl/tce_sram_sp_256x32.sv
rtl/tce_sram_sp_64x64.sv
rtl/tce_stream_rx.sv
rtl/tce_sync.sv
rtl/tce_triangulator.sv
rtl/tce_verify.sv
rtl/tce_window.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/models/sg13g2_slgcp_1.v
tb/models/sg13g2_mux2_1.v
