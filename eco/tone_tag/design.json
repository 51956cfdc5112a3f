{
  "top": "belper_fpe",
  "files": [
    "build/tone_tag/src/rtl/fpe_pkg.sv",
    "build/tone_tag/src/rtl/fpe_sched_table.sv",
    "build/tone_tag/src/rtl/fpe_rst_sync.sv",
    "build/tone_tag/src/rtl/fpe_clock_gate.sv",
    "build/tone_tag/src/rtl/fpe_sram_256x64.sv",
    "build/tone_tag/src/rtl/fpe_sram_256x32.sv",
    "build/tone_tag/src/rtl/fpe_pkt_dec.sv",
    "build/tone_tag/src/rtl/fpe_ingest.sv",
    "build/tone_tag/src/rtl/fpe_cov_mul.sv",
    "build/tone_tag/src/rtl/fpe_cov_column.sv",
    "build/tone_tag/src/rtl/fpe_cov_norm.sv",
    "build/tone_tag/src/rtl/fpe_cov.sv",
    "build/tone_tag/src/rtl/fpe_sched.sv",
    "build/tone_tag/src/rtl/fpe_mrf.sv",
    "build/tone_tag/src/rtl/fpe_cordic.sv",
    "build/tone_tag/src/rtl/fpe_lane.sv",
    "build/tone_tag/src/rtl/fpe_solver.sv",
    "build/tone_tag/src/rtl/fpe_root_cmac.sv",
    "build/tone_tag/src/rtl/fpe_root_divider.sv",
    "build/tone_tag/src/rtl/fpe_root.sv",
    "build/tone_tag/src/rtl/fpe_select.sv",
    "build/tone_tag/src/rtl/fpe_out.sv",
    "build/tone_tag/src/rtl/fpe_ctrl.sv",
    "build/tone_tag/src/rtl/belper_fpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "belper_fpe_tb",
    "files": [
      "build/tone_tag/src/tb/belper_fpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/tone_tag/src/tests/cases"
    ],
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
  "model": "build/tone_tag/src/model",
  "macros": [
    {
      "instance": "u_raw0.u_mem",
      "name": "RM_IHPSG13_1P_256x64_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_raw1.u_mem",
      "name": "RM_IHPSG13_1P_256x64_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_raw2.u_mem",
      "name": "RM_IHPSG13_1P_256x64_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_raw3.u_mem",
      "name": "RM_IHPSG13_1P_256x64_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_prod0.u_mem",
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_prod1.u_mem",
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_prod2.u_mem",
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_prod3.u_mem",
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_cal0.u_mem",
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist",
      "source": "kit"
    },
    {
      "instance": "u_cal1.u_mem",
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist",
      "source": "kit"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/belper_fpe.sdc"
    ]
  },
  "goal": {
    "figure": "solve_cycles_at_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
