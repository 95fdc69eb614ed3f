{
  "top": "binner",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "binner_tb",
    "files": [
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
      "+test=reset_offsets",
      "+test=selftest_fault +port=0 +stuck0=store0,pool0,bank3 +stuck1=pool1,bank1,store1 +transition=bank2,store0,pool1 +coupling=store1,pool1,bank2 +alias=pool0,bank0,store0 +lost=bank1,store1,pool0",
      "+test=selftest_fault +port=1 +stuck0=store1,bank2,pool0 +stuck1=pool0,store0,bank3 +transition=bank0,pool1,store1 +alias=pool1,bank1,store0 +lost=store0,pool0,bank1 +lost_held=bank1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/binner_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/binner/config.mk",
    "sdc": [
      "sdc/binner/func.sdc",
      "sdc/binner/shift.sdc",
      "sdc/binner/bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tiles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
