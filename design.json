{
  "top": "belper_fpe",
  "files": [
    "rtl/fpe_pkg.sv",
    "rtl/fpe_sched_table.sv",
    "rtl/fpe_rst_sync.sv",
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_sram_256x64.sv",
    "rtl/fpe_sram_256x32.sv",
    "rtl/fpe_pkt_dec.sv",
    "rtl/fpe_ingest.sv",
    "rtl/fpe_cov_mul.sv",
    "rtl/fpe_cov_column.sv",
    "rtl/fpe_cov_norm.sv",
    "rtl/fpe_cov.sv",
    "rtl/fpe_sched.sv",
    "rtl/fpe_mrf.sv",
    "rtl/fpe_cordic.sv",
    "rtl/fpe_lane.sv",
    "rtl/fpe_solver.sv",
    "rtl/fpe_root_cmac.sv",
    "rtl/fpe_root_divider.sv",
    "rtl/fpe_root.sv",
    "rtl/fpe_select.sv",
    "rtl/fpe_out.sv",
    "rtl/fpe_ctrl.sv",
    "rtl/belper_fpe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 6.25, "target_ns": 6.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "belper_fpe_tb",
    "files": ["tb/belper_fpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +overlap",
      "+test=config_mid",
      "+test=fullscale",
      "+test=phases",
      "+test=window",
      "+test=errors",
      "+test=near_anchor",
      "+test=reset_traffic",
      "+test=reset_alone",
      "+test=reset_readout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    {"instance": "u_raw0.u_mem", "name": "RM_IHPSG13_1P_256x64_c2_bm_bist", "source": "kit"},
    {"instance": "u_raw1.u_mem", "name": "RM_IHPSG13_1P_256x64_c2_bm_bist", "source": "kit"},
    {"instance": "u_raw2.u_mem", "name": "RM_IHPSG13_1P_256x64_c2_bm_bist", "source": "kit"},
    {"instance": "u_raw3.u_mem", "name": "RM_IHPSG13_1P_256x64_c2_bm_bist", "source": "kit"},
    {"instance": "u_prod0.u_mem", "name": "RM_IHPSG13_1P_256x32_c2_bm_bist", "source": "kit"},
    {"instance": "u_prod1.u_mem", "name": "RM_IHPSG13_1P_256x32_c2_bm_bist", "source": "kit"},
    {"instance": "u_prod2.u_mem", "name": "RM_IHPSG13_1P_256x32_c2_bm_bist", "source": "kit"},
    {"instance": "u_prod3.u_mem", "name": "RM_IHPSG13_1P_256x32_c2_bm_bist", "source": "kit"},
    {"instance": "u_cal0.u_mem", "name": "RM_IHPSG13_1P_256x32_c2_bm_bist", "source": "kit"},
    {"instance": "u_cal1.u_mem", "name": "RM_IHPSG13_1P_256x32_c2_bm_bist", "source": "kit"}
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/belper_fpe.sdc"]},
  "goal": {"figure": "solve_cycles_at_four_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
