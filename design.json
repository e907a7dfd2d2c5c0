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
    "rtl/tce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "clk_peak", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_peak_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/tce_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/tce_func.sdc"]},
  "goal": {"figure": "bench_profiles_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
