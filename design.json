{
  "top": "psi",
  "files": [
    "rtl/psi_pkg.sv",
    "rtl/psi_sync.sv",
    "rtl/psi_reset_sync.sv",
    "rtl/psi_clock_gate.sv",
    "rtl/psi_sram_512x64.sv",
    "rtl/psi_sram_256x64.sv",
    "rtl/psi_sram_256x48.sv",
    "rtl/psi_sample_in.sv",
    "rtl/psi_slice_config.sv",
    "rtl/psi_slice_qualifier.sv",
    "rtl/psi_slice_interpolator.sv",
    "rtl/psi_slice_peak.sv",
    "rtl/psi_slice_pulse.sv",
    "rtl/psi_slice_queue.sv",
    "rtl/psi_rule_slice.sv",
    "rtl/psi_record_builder.sv",
    "rtl/psi_record_buffer.sv",
    "rtl/psi_index_width_float.sv",
    "rtl/psi_index_builder.sv",
    "rtl/psi_index_memory.sv",
    "rtl/psi_segment_table.sv",
    "rtl/psi_query_engine.sv",
    "rtl/psi_async_fifo.sv",
    "rtl/psi_host_command.sv",
    "rtl/psi_host_response.sv",
    "rtl/psi_host_link.sv",
    "rtl/psi_control.sv",
    "rtl/psi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_host",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "spec": "doc/spec.rst",
  "model": "model/psi_model.py",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/psi_func.sdc"
    ]
  },
  "bench": {
    "top": "psi_tb",
    "files": [
      "tb/psi_tb_model.sv",
      "tb/psi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=qualifier",
      "+test=windows",
      "+test=backpressure",
      "+test=saturation",
      "+test=zoom",
      "+test=wrap",
      "+test=live",
      "+test=segments",
      "+test=resets",
      "+test=enable",
      "+test=arm",
      "+test=workload"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
