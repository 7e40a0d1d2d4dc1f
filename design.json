{
  "top": "rqp_top",
  "files": [
    "rtl/rqp_pkg.sv",
    "rtl/rqp_absmax.sv",
    "rtl/rqp_act_in.sv",
    "rtl/rqp_apb_regs.sv",
    "rtl/rqp_bfp.sv",
    "rtl/rqp_clock_gate.sv",
    "rtl/rqp_coef_in.sv",
    "rtl/rqp_coef_store.sv",
    "rtl/rqp_mac_lane.sv",
    "rtl/rqp_mbist.sv",
    "rtl/rqp_normalize.sv",
    "rtl/rqp_part.sv",
    "rtl/rqp_part_ctrl.sv",
    "rtl/rqp_port_in.sv",
    "rtl/rqp_quantize.sv",
    "rtl/rqp_reset_sync.sv",
    "rtl/rqp_rob.sv",
    "rtl/rqp_scale.sv",
    "rtl/rqp_skid.sv",
    "rtl/rqp_sram_256x128.sv",
    "rtl/rqp_sync.sv",
    "rtl/rqp_token_store.sv",
    "rtl/rqp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rqp_tb",
    "files": [
      "tb/rqp_apb_master.sv",
      "tb/rqp_array_model.sv",
      "tb/rqp_stream_source.sv",
      "tb/rqp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=1",
      "+test=special",
      "+test=resets +seed=2",
      "+test=apb",
      "+test=bist",
      "+test=stall +seed=3",
      "+test=single",
      "+test=order",
      "+test=zero"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rqp_model.py",
  "macros": [
    "fakeram_256x128",
    "rqp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/rqp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "token_cycles_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
