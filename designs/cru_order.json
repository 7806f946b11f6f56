{
  "top": "cru_order",
  "files": [
    "rtl/cru_pkg.sv",
    "rtl/cru_clock_gate.sv",
    "rtl/cru_round_robin.sv",
    "rtl/cru_lane.sv",
    "rtl/cru_pending_match.sv",
    "rtl/cru_hazard_port.sv",
    "rtl/cru_free_queue.sv",
    "rtl/cru_bump_sequencer.sv",
    "rtl/cru_epoch.sv",
    "rtl/cru_bank_arbiter.sv",
    "rtl/cru_response_collect.sv",
    "rtl/cru_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cru_tb",
    "files": [
      "rtl/cru_sram_256x128.sv",
      "rtl/cru_sram_256x64.sv",
      "rtl/cru_version_bump.sv",
      "rtl/cru_miss_buffer.sv",
      "rtl/cru_writeback_buffer.sv",
      "rtl/cru_bank.sv",
      "rtl/cru_slice_axi.sv",
      "rtl/cru_slice.sv",
      "rtl/cru_sync.sv",
      "rtl/cru_reset.sv",
      "rtl/cru_apb_bridge.sv",
      "rtl/cru_event_counter.sv",
      "rtl/cru_config.sv",
      "rtl/cru_crossbar.sv",
      "rtl/cru.sv",
      "tb/models/asap7_icg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/cru_model_pkg.sv",
      "tb/cru_axi_memory.sv",
      "tb/cru_apb_driver.sv",
      "tb/cru_cluster_driver.sv",
      "tb/cru_free_driver.sv",
      "tb/cru_hazard_driver.sv",
      "tb/cru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_order",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=frees",
      "+test=hazards",
      "+test=apb",
      "+test=errors",
      "+test=resets",
      "+test=config",
      "+test=random",
      "+test=order",
      "+test=reset_domains",
      "+test=reset_start"
    ]
  },
  "spec": "doc/partitions.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cru_order/setup.tcl",
    "sdc": [
      "constraints/cru_order.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
