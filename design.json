{
  "top": "crs",
  "files": [
    "rtl/crs_pkg.sv",
    "rtl/crs.sv",
    "rtl/crs_ack_merge.sv",
    "rtl/crs_ack_stage.sv",
    "rtl/crs_bank.sv",
    "rtl/crs_bank_band.sv",
    "rtl/crs_bank_engine.sv",
    "rtl/crs_bank_fifo.sv",
    "rtl/crs_bank_find_first.sv",
    "rtl/crs_bank_lowest.sv",
    "rtl/crs_bank_handles.sv",
    "rtl/crs_bank_precheck.sv",
    "rtl/crs_bank_release.sv",
    "rtl/crs_bank_trigger.sv",
    "rtl/crs_bank_walker.sv",
    "rtl/crs_clock_gate.sv",
    "rtl/crs_egress.sv",
    "rtl/crs_egress_lane.sv",
    "rtl/crs_egress_stage.sv",
    "rtl/crs_fifo.sv",
    "rtl/crs_ingress.sv",
    "rtl/crs_reg_front.sv",
    "rtl/crs_regfile.sv",
    "rtl/crs_reset_sync.sv",
    "rtl/crs_skid_buffer.sv",
    "rtl/crs_sram_256x128.sv",
    "rtl/crs_sram_256x32.sv",
    "rtl/crs_sram_64x256.sv",
    "rtl/crs_sync.sv",
    "rtl/crs_wheel.sv",
    "rtl/crs_wheel_dispatch.sv",
    "rtl/crs_wheel_front.sv",
    "rtl/crs_wheel_level.sv",
    "rtl/crs_wheel_row_stage.sv",
    "rtl/crs_wheel_tick.sv",
    "rtl/crs_xbar.sv",
    "rtl/crs_xbar_completion.sv",
    "rtl/crs_xbar_engine_link.sv",
    "rtl/crs_xbar_landing.sv",
    "rtl/crs_xbar_launch.sv",
    "rtl/crs_xbar_link_port.sv",
    "rtl/crs_xbar_reinsert_queue.sv",
    "rtl/crs_xbar_return_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crs_tb",
    "files": [
      "tb/models/crs_tb_probe_pkg.sv",
      "model/crs_model.sv",
      "tb/crs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=latency",
      "+test=wheel",
      "+test=wrap",
      "+test=handles",
      "+test=resets",
      "+test=stress",
      "+test=credits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/crs_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "crs_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
