{
  "top": "rxb",
  "files": [
    "rtl/rxb_pkg.sv",
    "rtl/rxb_sync.sv",
    "rtl/rxb_reset_sync.sv",
    "rtl/rxb_clock_gate.sv",
    "rtl/rxb_clock_mux.sv",
    "rtl/rxb_sram_256x128.sv",
    "rtl/rxb_sram_64x28.sv",
    "rtl/rxb_descriptor_queue.sv",
    "rtl/rxb_write_stage.sv",
    "rtl/rxb_prefetch.sv",
    "rtl/rxb_intake.sv",
    "rtl/rxb_cell_buffer.sv",
    "rtl/rxb_allocator.sv",
    "rtl/rxb_crossbar.sv",
    "rtl/rxb_delivery.sv",
    "rtl/rxb_probe.sv",
    "rtl/rxb_config_port.sv",
    "rtl/rxb_status_port.sv",
    "rtl/rxb_regfile.sv",
    "rtl/rxb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_n",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_s",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_north_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_south_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxb_tb",
    "files": [
      "model/rxb_ref.sv",
      "tb/rxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=contention +seed=2",
      "+test=deadlock,max_length",
      "+test=one_cell,order,interleave",
      "+test=apb",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_config,reset_grant,reset_closing",
      "+test=stream_rate,mixed_latency,held_port"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxb_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Configurable Monitoring Infrastructure for NoC-Based Architectures"
    ]
  }
}