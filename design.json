{
  "top": "tce",
  "files": [
    "rtl/tce_pkg.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_sram_sp_256x32.sv",
    "rtl/tce_sram_dp_256x32.sv",
    "rtl/tce_sram_sp_64x64.sv",
    "rtl/tce_resets.sv",
    "rtl/tce_stream_rx.sv",
    "rtl/tce_barrier.sv",
    "rtl/tce_cdc_fifo.sv",
    "rtl/tce_delay.sv",
    "rtl/tce_config.sv",
    "rtl/tce_ingress.sv",
    "rtl/tce_rectify.sv",
    "rtl/tce_candidates.sv",
    "rtl/tce_lane.sv",
    "rtl/tce_window.sv",
    "rtl/tce_select.sv",
    "rtl/tce_verify.sv",
    "rtl/tce_triangulator.sv",
    "rtl/tce_egress.sv",
    "rtl/tce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_peak",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_peak_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "tb/tce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +core_phase=3",
      "+test=conflicts,tolerance +core_phase=4",
      "+test=boundaries +core_phase=5",
      "+test=config_mid +core_phase=6",
      "+test=backpressure,saturated +core_phase=7",
      "+test=malformed +core_phase=2",
      "+test=rectify +core_phase=1",
      "+test=reset_peak,saturated_abort,abort_mid_profile,abort_end_taken +core_phase=1",
      "+test=reset_core,saturated_reset,reset_core_long +core_phase=2",
      "+test=cut_packet,latency,latency_grid +core_phase=6",
      "+test=random +seed=1 +core_phase=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tce_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profiles_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
