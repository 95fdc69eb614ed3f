{
  "top": "lane",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "binner_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/top/*.sv",
      "tb/binner_model.sv",
      "tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=classify",
      "+test=directed",
      "+test=timing",
      "+test=selftest",
      "+test=resets",
      "+test=reset_offsets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/binner_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "sdc/lane/func.sdc",
      "sdc/lane/shift.sdc",
      "sdc/lane/bist.sdc"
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
