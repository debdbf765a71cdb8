{
  "top": "crs_bank",
  "files": [
    "build/eco/crs_bank_eco/rtl/crs_pkg.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_band.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_engine.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_fifo.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_find_first.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_lowest.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_handles.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_precheck.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_release.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_trigger.sv",
    "build/eco/crs_bank_eco/rtl/crs_bank_walker.sv",
    "build/eco/crs_bank_eco/rtl/crs_clock_gate.sv",
    "build/eco/crs_bank_eco/rtl/crs_sram_256x128.sv",
    "build/eco/crs_bank_eco/rtl/crs_sram_256x32.sv",
    "build/eco/crs_bank_eco/rtl/crs_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crs_tb",
    "files": [
      "build/eco/crs_bank_eco/rtl/crs.sv",
      "build/eco/crs_bank_eco/rtl/crs_ack_merge.sv",
      "build/eco/crs_bank_eco/rtl/crs_ack_stage.sv",
      "build/eco/crs_bank_eco/rtl/crs_egress.sv",
      "build/eco/crs_bank_eco/rtl/crs_egress_lane.sv",
      "build/eco/crs_bank_eco/rtl/crs_egress_stage.sv",
      "build/eco/crs_bank_eco/rtl/crs_fifo.sv",
      "build/eco/crs_bank_eco/rtl/crs_ingress.sv",
      "build/eco/crs_bank_eco/rtl/crs_reg_front.sv",
      "build/eco/crs_bank_eco/rtl/crs_regfile.sv",
      "build/eco/crs_bank_eco/rtl/crs_reset_sync.sv",
      "build/eco/crs_bank_eco/rtl/crs_skid_buffer.sv",
      "build/eco/crs_bank_eco/rtl/crs_sync.sv",
      "build/eco/crs_bank_eco/rtl/crs_wheel.sv",
      "build/eco/crs_bank_eco/rtl/crs_wheel_dispatch.sv",
      "build/eco/crs_bank_eco/rtl/crs_wheel_front.sv",
      "build/eco/crs_bank_eco/rtl/crs_wheel_level.sv",
      "build/eco/crs_bank_eco/rtl/crs_wheel_row_stage.sv",
      "build/eco/crs_bank_eco/rtl/crs_wheel_tick.sv",
      "build/eco/crs_bank_eco/rtl/crs_xbar.sv",
      "build/eco/crs_bank_eco/rtl/crs_xbar_completion.sv",
      "build/eco/crs_bank_eco/rtl/crs_xbar_engine_link.sv",
      "build/eco/crs_bank_eco/rtl/crs_xbar_landing.sv",
      "build/eco/crs_bank_eco/rtl/crs_xbar_launch.sv",
      "build/eco/crs_bank_eco/rtl/crs_xbar_link_port.sv",
      "build/eco/crs_bank_eco/rtl/crs_xbar_reinsert_queue.sv",
      "build/eco/crs_bank_eco/rtl/crs_xbar_return_select.sv",
      "build/eco/crs_bank_eco/tb/models/crs_tb_probe_pkg.sv",
      "build/eco/crs_bank_eco/model/crs_model.sv",
      "build/eco/crs_bank_eco/tb/crs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.g_bank[0].u_bank",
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
  "model": "build/eco/crs_bank_eco/model/crs_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crs_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
