{
  "top": "rqp_part",
  "files": [
    "rtl/rqp_pkg.sv",
    "rtl/rqp_absmax.sv",
    "rtl/rqp_bfp.sv",
    "rtl/rqp_clock_gate.sv",
    "rtl/rqp_coef_store.sv",
    "rtl/rqp_mac_lane.sv",
    "rtl/rqp_normalize.sv",
    "rtl/rqp_part.sv",
    "rtl/rqp_part_ctrl.sv",
    "rtl/rqp_port_in.sv",
    "rtl/rqp_quantize.sv",
    "rtl/rqp_sram_256x128.sv",
    "rtl/rqp_token_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rqp_tb",
    "files": [
      "rtl/rqp_act_in.sv",
      "rtl/rqp_apb_regs.sv",
      "rtl/rqp_coef_in.sv",
      "rtl/rqp_mbist.sv",
      "rtl/rqp_reset_sync.sv",
      "rtl/rqp_rob.sv",
      "rtl/rqp_scale.sv",
      "rtl/rqp_skid.sv",
      "rtl/rqp_sync.sv",
      "rtl/rqp_top.sv",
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
    "instance": "dut.u_part0",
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
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rqp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqp_part/config.mk",
    "sdc": [
      "constraints/rqp_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
