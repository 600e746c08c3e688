{
  "top": "yasp_chip",
  "files": [
    "rtl/yasp_clock_gate.sv",
    "rtl/yasp_clock_mux.sv",
    "rtl/yasp_clock_inv.sv",
    "rtl/yasp_sync.sv",
    "rtl/yasp_reset_sync.sv",
    "rtl/yasp_sram_512x64.sv",
    "rtl/yasp_sram_512x32.sv",
    "rtl/yasp_async_fifo.sv",
    "rtl/yasp_error_sync.sv",
    "rtl/yasp_adc_rx.sv",
    "rtl/yasp_pos_rx.sv",
    "rtl/yasp_sample_history.sv",
    "rtl/yasp_farrow_step.sv",
    "rtl/yasp_resampler.sv",
    "rtl/yasp_scan_buffer.sv",
    "rtl/yasp_spi_slave.sv",
    "rtl/yasp_regs_counter.sv",
    "rtl/yasp_regs.sv",
    "rtl/yasp_multiplier.sv",
    "rtl/yasp_accumulator.sv",
    "rtl/yasp_sine_table.sv",
    "rtl/yasp_divider.sv",
    "rtl/yasp_cordic.sv",
    "rtl/yasp_phase_gen.sv",
    "rtl/yasp_fit_lane.sv",
    "rtl/yasp_solver.sv",
    "rtl/yasp_fit_ctrl.sv",
    "rtl/yasp_fit.sv",
    "rtl/yasp_core.sv",
    "rtl/yasp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_dco_a",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc_dco_b",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pos_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "yasp_tb",
    "files": [
      "tb/yasp_tb_spi.sv",
      "tb/yasp_tb_adc_link.sv",
      "tb/yasp_tb_pos_link.sv",
      "tb/yasp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=frames",
      "+test=train",
      "+test=link_reset",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=fit_reset",
      "+test=spi",
      "+test=nearwrap",
      "+test=fifo_full",
      "+test=capture",
      "+test=write_latency"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yasp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/yasp_func.sdc"
    ]
  },
  "goal": {
    "figure": "result_latency_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}