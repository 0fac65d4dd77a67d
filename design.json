{
  "top": "bdof",
  "files": [
    "rtl/bdof_sync.sv",
    "rtl/bdof_reset_sync.sv",
    "rtl/bdof_clock_gate.sv",
    "rtl/bdof_sram_64x64.sv",
    "rtl/bdof_cmd.sv",
    "rtl/bdof_fill.sv",
    "rtl/bdof_seq.sv",
    "rtl/bdof_csr.sv",
    "rtl/bdof_csr_bridge.sv",
    "rtl/bdof_passthru.sv",
    "rtl/bdof_corr.sv",
    "rtl/bdof_solver.sv",
    "rtl/bdof_output_taps.sv",
    "rtl/bdof_output_filter.sv",
    "rtl/bdof_output_window.sv",
    "rtl/bdof_output_correct.sv",
    "rtl/bdof_output_reinterp.sv",
    "rtl/bdof_output.sv",
    "rtl/bdof_outbuf.sv",
    "rtl/bdof.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7042,
      "target_ns": 0.7042
    },
    {
      "port": "csr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdof_tb",
    "files": [
      "model/bdof_model_pkg.sv",
      "tb/bdof_stim_pkg.sv",
      "tb/bdof_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes +seed=1",
      "+test=motion_store +seed=1",
      "+test=regs +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_csr +seed=1",
      "+test=reset_pt +seed=1",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_sweep +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bdof_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bdof_impl.sdc",
      "constraints/bdof_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
