{
  "top": "event_builder",
  "files": [
    "rtl/event_builder_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/gray_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/clock_controller.sv",
    "rtl/reset_control.sv",
    "rtl/ready_sync.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/timestamp_counter.sv",
    "rtl/ahb_regs.sv",
    "rtl/adc_port.sv",
    "rtl/channel_settings.sv",
    "rtl/baseline_restorer.sv",
    "rtl/fast_trigger.sv",
    "rtl/decimator.sv",
    "rtl/energy_filter.sv",
    "rtl/pileup_inspector.sv",
    "rtl/cfd_timing.sv",
    "rtl/hit_assembler.sv",
    "rtl/channel_fifo.sv",
    "rtl/channel.sv",
    "rtl/merge_unit.sv",
    "rtl/coincidence_unit.sv",
    "rtl/event_buffer.sv",
    "rtl/link_formatter.sv",
    "rtl/event_assembly.sv",
    "rtl/event_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_link",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "event_builder_tb",
    "files": [
      "model/event_model.sv",
      "tb/bench_pkg.sv",
      "tb/adc_source.sv",
      "tb/trigger_monitor.sv",
      "tb/link_receiver.sv",
      "tb/ahb_master.sv",
      "tb/event_builder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=backpressure",
      "+test=link_timeout",
      "+test=link_stall",
      "+test=ts_sync",
      "+test=coincidence",
      "+test=filters",
      "+test=pulses"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/event_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mrecords_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
